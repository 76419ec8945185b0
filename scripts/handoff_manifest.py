# Hand-off manifest
import hashlib
import os
import subprocess
import sys


def git(*arguments):
    return subprocess.run(["git", *arguments], capture_output=True, text=True, check=True).stdout


def read_table(path):
    rows = []
    if os.path.isfile(path):
        with open(path) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
    return rows


def main():
    level, handoff_dir = sys.argv[1:3]
    work_dir = os.path.join(handoff_dir, "work")
    problems = []

    # Name the commit, and say so when the tree differs from it
    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line for line in git("status", "--porcelain", "--untracked-files=normal").splitlines()
                   if not line[3:].startswith("build")]
    except (OSError, subprocess.CalledProcessError) as error:
        print(f"handoff-manifest: FAIL no commit read: {error}")
        return 1
    state = f"{commit} (dirty, {len(changed)} files differ)" if changed else commit
    print(f"handoff-manifest: {level} at {state}")

    # Every file of the folder must have the command that wrote it
    commands = {}
    for row in read_table(os.path.join(work_dir, "commands.tsv")):
        if len(row) != 2:
            problems.append(f"unread line in commands.tsv: {row}")
            continue
        for name in row[0].split():
            commands[name] = row[1]
    present = sorted(name for name in os.listdir(handoff_dir) if os.path.isfile(os.path.join(handoff_dir, name)))
    present = [name for name in present if name != "MANIFEST.rst"]
    for name in present:
        if name not in commands:
            problems.append(f"{name} has no command")
    for name in commands:
        if name not in present:
            problems.append(f"{name} was not written")

    checks = read_table(os.path.join(work_dir, "checks.tsv"))
    for row in checks:
        if len(row) != 2 or not row[1].isdigit():
            problems.append(f"unread line in checks.tsv: {row}")

    # Write the manifest
    release = os.environ.get("RELEASE", "")
    title = f"Hand-off: {level}" + (f", release {release}" if release else "")
    layout = os.environ.get("RELEASE_LAYOUT", "")
    lines = [title, "=" * len(title), "",
             f"Written from commit ``{state}``, by ``make handoff`` in the project's root."
             + (f" {layout}" if layout else ""), "",
             ".. list-table::", "   :header-rows: 1", "",
             "   * - File", "     - Command", "     - SHA-256"]
    for name in present:
        with open(os.path.join(handoff_dir, name), "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()[:16]
        lines += [f"   * - ``{name}``", f"     - ``{commands.get(name, 'unknown')}``", f"     - ``{digest}``"]
    lines += ["", "Checks of this hand-off:", "",
              ".. list-table::", "   :header-rows: 1", "", "   * - Check", "     - Result"]
    for row in checks:
        if len(row) == 2:
            verdict = "PASS" if row[1] == "0" else f"FAIL (exit status {row[1]})"
            lines += [f"   * - {row[0]}", f"     - {verdict}"]
            print(f"handoff-manifest: {row[0]} {verdict}")
    if changed:
        lines += ["", "Files that differ from the commit:", ""] + [f"- ``{line[3:]}``" for line in changed]
    with open(os.path.join(handoff_dir, "MANIFEST.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"handoff-manifest: wrote {os.path.join(handoff_dir, 'MANIFEST.rst')}, {len(present)} files")

    for problem in problems:
        print(f"handoff-manifest: FAIL {problem}")
    failed = [row[0] for row in checks if len(row) == 2 and row[1] != "0"]
    if not checks:
        problems.append("no check was run")
        print("handoff-manifest: FAIL no check was run")
    if problems or failed:
        print(f"handoff: FAIL {level}, failing checks: {', '.join(failed) or 'none'}, {len(problems)} manifest problems")
        return 1
    print(f"handoff: PASS {level}, every check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
