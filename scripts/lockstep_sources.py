# RTL copy with prefixed module names

"""Copy an RTL tree with every design element and macro that it declares
renamed PREFIX + NAME, so that two trees compile together. Kit cells
(sg13g2_*), SRAM macros (RM_IHPSG13_*) and names that --keep matches keep
their names. OUTPUT/files.f lists the copied sources, and OUTPUT/headers.txt
holds each element's parameters and ports.

Usage: lockstep_sources.py SOURCE OUTPUT PREFIX [--keep PATTERN]...
"""

import argparse
import fnmatch
import os
import re
import shutil
import sys

HDL_SUFFIXES = (".sv", ".v", ".svh", ".vh")
LISTED_SUFFIXES = (".sv", ".v")
KEPT_CELLS = ["sg13g2_*", "RM_IHPSG13_*"]

ELEMENT_KEYWORDS = {"module", "macromodule", "interface", "program", "package", "primitive"}
ELEMENT_ENDS = {"endmodule", "endinterface", "endprogram", "endpackage", "endprimitive"}
REFUSED_KEYWORDS = {"bind", "config", "endconfig", "library", "checker", "class", "extern"}
HARMLESS_DIRECTIVES = {"resetall", "celldefine", "endcelldefine", "nounconnected_drive", "end_keywords", "else", "endif"}
LINE_DIRECTIVES = {"timescale", "default_nettype", "line", "unconnected_drive", "begin_keywords"}
CONDITIONAL_DIRECTIVES = {"ifdef", "ifndef", "elsif", "undef"}

# IEEE 1800-2017 keywords, Annex B
KEYWORDS = set("""
accept_on alias always always_comb always_ff always_latch and assert assign assume automatic
before begin bind bins binsof bit break buf bufif0 bufif1 byte case casex casez cell chandle
checker class clocking cmos config const constraint context continue cover covergroup coverpoint
cross deassign default defparam design disable dist do edge else end endcase endchecker endclass
endclocking endconfig endfunction endgenerate endgroup endinterface endmodule endpackage
endprimitive endprogram endproperty endspecify endsequence endtable endtask enum event eventually
expect export extends extern final first_match for force foreach forever fork forkjoin function
generate genvar global highz0 highz1 if iff ifnone ignore_bins illegal_bins implements implies
import incdir include initial inout input inside instance int integer interconnect interface
intersect join join_any join_none large let liblist library local localparam logic longint
macromodule matches medium modport module nand negedge nettype new nexttime nmos nor
noshowcancelled not notif0 notif1 null or output package packed parameter pmos posedge primitive
priority program property protected pull0 pull1 pulldown pullup pulsestyle_ondetect
pulsestyle_onevent pure rand randc randcase randsequence rcmos real realtime ref reg reject_on
release repeat restrict return rnmos rpmos rtran rtranif0 rtranif1 s_always s_eventually
s_nexttime s_until s_until_with scalared sequence shortint shortreal showcancelled signed small
soft solve specify specparam static string strong strong0 strong1 struct super supply0 supply1
sync_accept_on sync_reject_on table tagged task this throughout time timeprecision timeunit tran
tranif0 tranif1 tri tri0 tri1 triand trior trireg type typedef union unique unique0 unsigned
until until_with untyped use uwire var vectored virtual void wait wait_order wand weak weak0
weak1 while wildcard wire with within wor xnor xor
""".split())

# Keywords after which an identifier pair is a declaration, not an instance
NOT_INSTANCE_AFTER = {
    "function", "task", "automatic", "static", "virtual", "pure", "extern", "new", "return",
    "void", "local", "protected", "const", "input", "output", "inout", "ref", "typedef",
    "parameter", "localparam", "var", "type",
}


class RenameError(Exception):
    pass


class Token:
    __slots__ = ("kind", "text", "start", "end", "line")

    def __init__(self, kind, text, start, end, line):
        self.kind = kind
        self.text = text
        self.start = start
        self.end = end
        self.line = line


TOKEN_PATTERN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<string>"(?:\\.|[^"\\\n])*")
  | (?P<escaped>\\\S+)
  | (?P<directive>`[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<macro_text>`["`]|`\\`")
  | (?P<number>(?:\d[\d_]*\s*)?'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ?_]+|'[01xXzZ]|\d[\d_]*(?:\.\d[\d_]*)?(?:[eE][+-]?\d+)?)
  | (?P<system>\$[A-Za-z0-9_$]+)
  | (?P<identifier>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<scope>::)
  | (?P<cycle_delay>\#\#)
  | (?P<punctuation>.)
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    """Tokens of one file, comments and white space left out."""
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN_PATTERN.match(text, position)
        if match is None:
            raise RenameError(f"{path}:{line}: cannot read the text here")
        kind = match.lastgroup
        value = match.group()
        if kind == "comment" and value.startswith("/*") and not value.endswith("*/"):
            raise RenameError(f"{path}:{line}: unterminated comment")
        if kind not in ("space", "comment"):
            tokens.append(Token(kind, value, match.start(), match.end(), line))
        line += value.count("\n")
        position = match.end()
    return tokens


def define_spans(text, tokens):
    """For each `define token, the index of the first token after its logical line."""
    spans = {}
    for index, token in enumerate(tokens):
        if token.kind == "directive" and token.text == "`define":
            position = token.end
            while True:
                newline = text.find("\n", position)
                if newline < 0:
                    end = len(text)
                    break
                if text[newline - 1] == "\\" or text[max(0, newline - 2):newline] == "\\\r":
                    position = newline + 1
                    continue
                end = newline
                break
            after = index + 1
            while after < len(tokens) and tokens[after].start < end:
                after += 1
            spans[index] = after
    return spans


def kept(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def skip_group(tokens, index, opening, closing):
    """Index after the group that opens at tokens[index], or None."""
    if index >= len(tokens) or tokens[index].text != opening:
        return None
    depth = 0
    while index < len(tokens):
        if tokens[index].text == opening:
            depth += 1
        elif tokens[index].text == closing:
            depth -= 1
            if depth == 0:
                return index + 1
        index += 1
    return None


def text_at(tokens, index):
    return tokens[index].text if 0 <= index < len(tokens) else ""


def is_name(token):
    return token.kind == "escaped" or (token.kind == "identifier" and token.text not in KEYWORDS)


def instance_after(tokens, index):
    """Whether tokens[index] starts an instantiation: NAME [#(...)] INSTANCE [dims] (."""
    following = index + 1
    if text_at(tokens, following) == "#":
        following = skip_group(tokens, following + 1, "(", ")")
        if following is None:
            return False
        if following < len(tokens) and is_name(tokens[following]):
            return True
        return False
    if following >= len(tokens) or not is_name(tokens[following]):
        return False
    following += 1
    while text_at(tokens, following) == "[":
        following = skip_group(tokens, following, "[", "]")
        if following is None:
            return False
    return text_at(tokens, following) == "("


class Tree:
    def __init__(self, source, prefix, patterns):
        self.source = source
        self.prefix = prefix
        self.patterns = patterns
        self.files = {}
        self.elements = {}
        self.packages = set()
        self.interfaces = set()
        self.macros = set()
        self.external = {}
        self.headers = {}

    def read(self):
        for folder, _, names in sorted(os.walk(self.source)):
            for name in sorted(names):
                path = os.path.join(folder, name)
                if name.endswith(HDL_SUFFIXES):
                    with open(path, encoding="utf-8") as handle:
                        text = handle.read()
                    self.files[path] = (text, tokenize(text, path))
        if not self.files:
            raise RenameError(f"{self.source}: no HDL files")

    def collect(self):
        """Declared design elements and macros of every file."""
        for path, (_, tokens) in self.files.items():
            depth = 0
            for index, token in enumerate(tokens):
                if token.kind == "directive" and token.text == "`define":
                    if index + 1 >= len(tokens) or tokens[index + 1].kind != "identifier":
                        raise RenameError(f"{path}:{token.line}: `define without a plain name")
                    self.macros.add(tokens[index + 1].text)
                if token.kind != "identifier":
                    continue
                if token.text in ELEMENT_KEYWORDS and text_at(tokens, index - 1) not in ("virtual", "."):
                    name_index = index + 1
                    if text_at(tokens, name_index) in ("static", "automatic"):
                        name_index += 1
                    if name_index >= len(tokens) or tokens[name_index].kind not in ("identifier", "escaped"):
                        raise RenameError(f"{path}:{token.line}: {token.text} without a name")
                    name = tokens[name_index].text
                    if tokens[name_index].kind == "escaped":
                        raise RenameError(f"{path}:{token.line}: escaped name {name} is not renamed")
                    if depth > 0:
                        raise RenameError(f"{path}:{token.line}: nested declaration of {name}")
                    if name in self.elements:
                        first = self.elements[name]
                        raise RenameError(f"{path}:{token.line}: {name} is declared twice (first in {first})")
                    self.elements[name] = path
                    self.headers[name] = header_text(tokens, name_index + 1)
                    if token.text == "package":
                        self.packages.add(name)
                    if token.text == "interface":
                        self.interfaces.add(name)
                    depth += 1
                elif token.text in ELEMENT_ENDS:
                    depth -= 1
        if not self.elements:
            raise RenameError(f"{self.source}: no module declared")
        for name in self.elements:
            if kept(name, self.patterns):
                raise RenameError(f"{self.elements[name]}: {name} is declared in the tree but matches a kept cell name")

    def new_name(self, name):
        return self.prefix + name

    def rename(self, path, text, tokens, depth=0, included_from=()):
        """The renamed text of one file, which starts at nesting depth."""
        define_ends = sorted(define_spans(text, tokens).items())
        replacements = []
        in_import = False
        index = 0
        while index < len(tokens):
            token = tokens[index]
            where = f"{path}:{token.line}"
            inside_define = any(start < index < end for start, end in define_ends)
            if token.text == ";":
                in_import = False

            # Directives
            if token.kind == "directive":
                name = token.text[1:]
                if name == "define":
                    replacements.append((tokens[index + 1], self.new_name(tokens[index + 1].text)))
                    index += 2
                    continue
                if name in CONDITIONAL_DIRECTIVES:
                    target = tokens[index + 1] if index + 1 < len(tokens) else None
                    if target is None or target.kind != "identifier":
                        raise RenameError(f"{where}: `{name} without a macro name")
                    if target.text in self.macros:
                        replacements.append((target, self.new_name(target.text)))
                    index += 2
                    continue
                if name == "include":
                    replacements.append(self.include(path, tokens, index, depth, included_from))
                    index += 2
                    continue
                if name in LINE_DIRECTIVES:
                    index += 1
                    while index < len(tokens) and tokens[index].line == token.line:
                        index += 1
                    continue
                if name == "pragma":
                    raise RenameError(f"{where}: `pragma is not renamed")
                if name in ("undefineall",):
                    raise RenameError(f"{where}: `{name} would clear the other tree's macros")
                if name in HARMLESS_DIRECTIVES:
                    index += 1
                    continue
                if name in self.macros:
                    replacements.append((token, "`" + self.new_name(name)))
                else:
                    print(f"lockstep_sources: {where}: macro `{name} is not defined in the tree, left as it is")
                index += 1
                continue

            if token.kind == "escaped" and token.text[1:] in self.elements:
                raise RenameError(f"{where}: escaped name {token.text} is not renamed")
            if token.kind != "identifier":
                if depth == 0 and not inside_define and not in_import and token.text != ";":
                    raise RenameError(f"{where}: text outside a design element ({token.text}) would be shared by both trees")
                index += 1
                continue

            word = token.text
            before = text_at(tokens, index - 1)
            after = text_at(tokens, index + 1)

            if word in REFUSED_KEYWORDS:
                raise RenameError(f"{where}: {word} is not renamed")
            if word in ELEMENT_KEYWORDS and before not in ("virtual", "."):
                depth += 1
                index += 1
                continue
            if word in ELEMENT_ENDS:
                depth -= 1
                if after == ":" and text_at(tokens, index + 2) in self.elements:
                    replacements.append((tokens[index + 2], self.new_name(tokens[index + 2].text)))
                    index += 3
                    continue
                index += 1
                continue
            if depth == 0 and not inside_define:
                if word == "import":
                    in_import = True
                    index += 1
                    continue
                if not in_import:
                    raise RenameError(f"{where}: text outside a design element ({word}) would be shared by both trees")

            if word in KEYWORDS or before in (".", "::"):
                index += 1
                continue
            if before == ":" and text_at(tokens, index - 2) in ("begin", "fork", "end", "join", "join_any", "join_none"):
                index += 1
                continue

            declared = word in self.elements
            opener = text_at(tokens, index - 2) if before in ("static", "automatic") else before

            if declared and opener in ELEMENT_KEYWORDS and text_at(tokens, index - 2) != "virtual":
                replacements.append((token, self.new_name(word)))
            elif after == "::":
                if word in self.packages:
                    replacements.append((token, self.new_name(word)))
                elif declared:
                    raise RenameError(f"{where}: {word}:: names a design element that is not a package")
            elif declared and word in self.interfaces and (
                    before == "virtual" or after == "." or is_name_at(tokens, index + 1) or instance_after(tokens, index)):
                replacements.append((token, self.new_name(word)))
            elif before not in NOT_INSTANCE_AFTER and instance_after(tokens, index):
                if declared:
                    replacements.append((token, self.new_name(word)))
                elif kept(word, self.patterns):
                    self.external.setdefault(word, path)
                else:
                    raise RenameError(f"{where}: {word} is instantiated but neither declared in the tree nor a kept cell")
            elif declared and after == ".":
                raise RenameError(f"{where}: {word}. may be a reference through the module name")
            index += 1
        return apply(text, replacements)

    def include(self, path, tokens, index, depth, included_from):
        where = f"{path}:{tokens[index].line}"
        if index + 1 >= len(tokens) or tokens[index + 1].kind != "string":
            raise RenameError(f"{where}: only `include \"FILE\" is read")
        name = tokens[index + 1].text[1:-1]
        candidates = [os.path.join(os.path.dirname(path), name), os.path.join(self.source, name)]
        candidates += [os.path.join(folder, name) for folder, _, _ in sorted(os.walk(self.source))]
        found = next((os.path.normpath(c) for c in candidates if os.path.normpath(c) in self.files), None)
        if found is None:
            raise RenameError(f"{where}: included file {name} is not in the tree")
        if found in included_from:
            raise RenameError(f"{where}: {name} includes itself")
        text, included_tokens = self.files[found]
        body = self.rename(found, text, included_tokens, depth, included_from + (path,))
        holder = Token("include", "", tokens[index].start, tokens[index + 1].end, tokens[index].line)
        return holder, f"// {name}, renamed\n{body}\n"

    def write(self, output):
        written = []
        for path, (text, tokens) in self.files.items():
            if not path.endswith(LISTED_SUFFIXES):
                continue
            relative = os.path.relpath(path, self.source)
            target = os.path.join(output, relative)
            os.makedirs(os.path.dirname(target), exist_ok=True)
            renamed = self.rename(path, text, tokens)
            with open(target, "w", encoding="utf-8") as handle:
                handle.write(renamed)
            written.append((path, target))
        return written


def header_text(tokens, index):
    """Parameters and ports of a declaration, up to its semicolon."""
    words = []
    depth = 0
    while index < len(tokens):
        text = tokens[index].text
        if text == ";" and depth == 0:
            break
        if text in ("(", "[", "{"):
            depth += 1
        elif text in (")", "]", "}"):
            depth -= 1
        words.append(text)
        index += 1
    return " ".join(words)


def is_name_at(tokens, index):
    return 0 <= index < len(tokens) and is_name(tokens[index])


def apply(text, replacements):
    pieces = []
    position = 0
    for token, value in sorted(replacements, key=lambda item: item[0].start):
        pieces.append(text[position:token.start])
        pieces.append(value)
        position = token.end
    pieces.append(text[position:])
    return "".join(pieces)


def check_output(tree, written):
    """Every declared name in the copy carries the prefix."""
    for _, target in written:
        with open(target, encoding="utf-8") as handle:
            tokens = tokenize(handle.read(), target)
        for index, token in enumerate(tokens[:-1]):
            if token.text in ELEMENT_KEYWORDS and text_at(tokens, index - 1) not in ("virtual", "."):
                name_index = index + 2 if text_at(tokens, index + 1) in ("static", "automatic") else index + 1
                name = text_at(tokens, name_index)
                if not name.startswith(tree.prefix):
                    raise RenameError(f"{target}:{token.line}: {name} kept its name")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("source")
    parser.add_argument("output")
    parser.add_argument("prefix")
    parser.add_argument("--keep", action="append", default=[], metavar="PATTERN")
    arguments = parser.parse_args()

    if not re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", arguments.prefix):
        print(f"lockstep_sources: FAIL prefix {arguments.prefix} is not an identifier")
        return 1
    if os.path.exists(arguments.output) and os.listdir(arguments.output):
        print(f"lockstep_sources: FAIL {arguments.output} is not empty")
        return 1

    tree = Tree(os.path.normpath(arguments.source), arguments.prefix, KEPT_CELLS + arguments.keep)
    try:
        tree.read()
        tree.collect()
        written = tree.write(arguments.output)
        check_output(tree, written)
    except (RenameError, OSError, UnicodeDecodeError) as problem:
        print(f"lockstep_sources: FAIL {problem}")
        return 1

    # Copy other files as they are
    others = 0
    for folder, _, names in os.walk(tree.source):
        for name in names:
            if not name.endswith(HDL_SUFFIXES):
                target = os.path.join(arguments.output, os.path.relpath(os.path.join(folder, name), tree.source))
                os.makedirs(os.path.dirname(target), exist_ok=True)
                shutil.copy2(os.path.join(folder, name), target)
                others += 1

    # List packages first, since the files that import them must follow
    def order(item):
        source_path = item[0]
        return (0 if any(tree.elements[p] == source_path for p in tree.packages) else 1, item[1])

    listed = [target for _, target in sorted(written, key=order)]
    with open(os.path.join(arguments.output, "files.f"), "w", encoding="utf-8") as handle:
        handle.write("".join(line + "\n" for line in listed))

    # Record each header, so that two trees' ports can be compared
    with open(os.path.join(arguments.output, "headers.txt"), "w", encoding="utf-8") as handle:
        handle.write("".join(f"{name}: {tree.headers[name]}\n" for name in sorted(tree.headers)))

    print(f"lockstep_sources: {tree.source} -> {arguments.output}, prefix {tree.prefix}")
    print(f"lockstep_sources: {len(tree.elements)} design elements in {len(tree.files)} files, "
          f"{len(tree.macros)} macros, {others} other files copied")
    print(f"lockstep_sources: cells kept: {', '.join(sorted(tree.external)) or 'none'}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
