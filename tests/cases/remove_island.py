# Layout with one spare island taken out

"""Usage: remove_island.py DEF OUT_DEF"""

import re
import sys

NAME = re.compile(r"^spare_(i\d+)_")


def section(text, keyword):
    """Start of the records, end of the records, and the records."""
    header = text.index(f"\n{keyword} ") + 1
    body = text.index("\n", header) + 1
    end = text.index(f"END {keyword}", body)
    return header, body, end, text[body:end].split(";")


def name_of(record):
    words = record.split()
    return words[1] if len(words) > 1 and words[0] == "-" else None


def drop(text, keyword, prefix):
    header, body, end, records = section(text, keyword)
    kept = [record for record in records if not (name_of(record) or "").startswith(prefix)]
    count = sum(1 for record in kept if name_of(record))
    return text[:header] + f"{keyword} {count} ;\n" + ";".join(kept) + text[end:], len(records) - len(kept)


def main():
    source, target = sys.argv[1:3]
    text = open(source).read()
    records = section(text, "COMPONENTS")[3]
    islands = sorted({NAME.match(name).group(1) for name in map(name_of, records) if name and NAME.match(name)})
    if not islands:
        raise SystemExit("remove_island: FAIL the layout has no spare islands")
    island = islands[len(islands) // 2]
    text, removed = drop(text, "COMPONENTS", f"spare_{island}_")
    text, nets = drop(text, "NETS", f"spare_{island}_")
    open(target, "w").write(text)
    print(f"removed {island} {removed} cells {nets} nets")


if __name__ == "__main__":
    main()
