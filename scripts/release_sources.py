#!/usr/bin/env python3
# Release source checksums

"""Record or check the checksums of a release's sources.

Usage:
  release_sources.py record RECORD RELEASE=FOLDER ...
  release_sources.py check RECORD RELEASE=FOLDER ...

The sources of a release are its RTL, testbench, model, design
descriptions and bench data (rtl/, tb/, model/, designs/ and the .hex
files of tests/cases/) under the folder that holds them.
"""

import hashlib
import os
import sys

SOURCE_FOLDERS = ("rtl", "tb", "model", "designs")


def source_files(folder):
    files = []
    for top in SOURCE_FOLDERS:
        root = os.path.join(folder, top)
        if not os.path.isdir(root):
            raise SystemExit(f"release-sources: FAIL {root} is missing")
        for path, _, names in os.walk(root):
            for name in names:
                if name.endswith(".pyc"):
                    continue
                files.append(os.path.relpath(os.path.join(path, name), folder))
    cases = os.path.join(folder, "tests", "cases")
    if not os.path.isdir(cases):
        raise SystemExit(f"release-sources: FAIL {cases} is missing")
    files += [os.path.join("tests", "cases", name) for name in os.listdir(cases) if name.endswith(".hex")]
    return sorted(files)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


def checksums(pairs):
    table = {}
    for pair in pairs:
        if "=" not in pair:
            raise SystemExit(f"release-sources: FAIL argument {pair} is not RELEASE=FOLDER")
        release, folder = pair.split("=", 1)
        for name in source_files(folder):
            table[f"{release}/{name}"] = digest(os.path.join(folder, name))
    return table


def read_record(path):
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 2 or len(fields[0]) != 64:
                raise SystemExit(f"release-sources: FAIL {path}:{number} cannot be read")
            table[fields[1]] = fields[0]
    return table


def main():
    if len(sys.argv) < 4 or sys.argv[1] not in ("record", "check"):
        raise SystemExit(__doc__)
    mode, record, pairs = sys.argv[1], sys.argv[2], sys.argv[3:]
    table = checksums(pairs)

    # Write the record
    if mode == "record":
        with open(record, "w") as handle:
            handle.write("# Checksums of the released sources, written by scripts/release_sources.py\n")
            for name in sorted(table):
                handle.write(f"{table[name]}  {name}\n")
        print(f"release-sources: recorded {len(table)} files in {record}")
        return

    # Compare with the record, release by release
    recorded = read_record(record)
    releases = [pair.split("=", 1)[0] for pair in pairs]
    failed = 0
    for release in releases:
        expected = {name: value for name, value in recorded.items() if name.startswith(release + "/")}
        found = {name: value for name, value in table.items() if name.startswith(release + "/")}
        if not expected:
            print(f"release-sources: FAIL release {release} has no record")
            failed += 1
            continue
        bad = 0
        for name in sorted(set(expected) | set(found)):
            if name not in found:
                print(f"release-sources: FAIL {name} is missing")
            elif name not in expected:
                print(f"release-sources: FAIL {name} is not in the record")
            elif found[name] != expected[name]:
                print(f"release-sources: FAIL {name} changed")
            else:
                continue
            bad += 1
        state = "PASS" if bad == 0 else "FAIL"
        print(f"release-sources: {state} release {release}, {len(found)} files, {bad} differ")
        failed += bad
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
