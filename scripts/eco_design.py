#!/usr/bin/env python3
"""Point the design description of a patched copy at the copy's own sources.

    eco_design.py SOURCE_DIR

SOURCE_DIR holds the patched rtl/, tb/ and design.json. Every listed source that
exists in the copy is renamed into it, and every other path stays as it is.
"""

import json
import os
import sys


def into_copy(paths, source_dir):
    return [os.path.join(source_dir, path) if os.path.isfile(os.path.join(source_dir, path)) else path
            for path in paths]


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    source_dir = sys.argv[1]
    path = os.path.join(source_dir, "design.json")
    with open(path) as handle:
        design = json.load(handle)
    design["files"] = into_copy(design["files"], source_dir)
    bench = design.get("bench") or {}
    for key in ("files", "inc"):
        if bench.get(key):
            bench[key] = into_copy(bench[key], source_dir)
    missing = [name for name in design["files"] + bench.get("files", []) if not os.path.isfile(name)]
    if missing:
        sys.exit(f"{path}: sources not found: {' '.join(missing)}")
    with open(path, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
