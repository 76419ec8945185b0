# ECO design description

"""Write a level's design description for the patched sources, with every
source, bench and data path moved into the patched copy.

Usage: design_json.py SOURCE_DIR LEVEL OUTPUT
"""

import json
import os
import sys


def main():
    source_dir, level, output = sys.argv[1:4]
    with open(os.path.join(source_dir, "designs", f"{level}.json")) as handle:
        design = json.load(handle)

    # Move every path that the patch may change
    def moved(paths):
        return [os.path.join(source_dir, path) for path in paths]

    design["files"] = moved(design["files"])
    design["inc"] = moved(design["inc"])
    design["bench"]["files"] = moved(design["bench"]["files"])
    design["bench"]["inc"] = moved(design["bench"]["inc"])
    design["bench"]["data"] = moved(design["bench"]["data"])
    design["model"] = os.path.join(source_dir, design["model"])
    with open(output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco: wrote {output} from the sources in {source_dir}")


if __name__ == "__main__":
    main()
