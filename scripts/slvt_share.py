#!/usr/bin/env python3
import argparse
import os
import re
import sys

LIMIT = 0.32
CELL = re.compile(r"^\s*-\s+\S+\s+(\w+)_ASAP7_75t_(L|R|SL)\b", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def main():
    build_dir = os.environ.get("BUILD_DIR", "build/sbe")
    parser = argparse.ArgumentParser(description="Share of SLVT cells in a placed or routed design.")
    parser.add_argument("--def", dest="def_file", default=os.path.join(build_dir, "6_final.def"))
    arguments = parser.parse_args()
    try:
        with open(arguments.def_file) as handle:
            text = handle.read()
    except OSError as error:
        print(f"FAIL input: {error}")
        return 1
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        print(f"FAIL input: {arguments.def_file} has no COMPONENTS")
        return 1
    cells = [(name, flavor) for name, flavor in CELL.findall(section.group(1)) if not PHYSICAL.match(name)]
    if not cells:
        print(f"FAIL input: no standard cells in {arguments.def_file}")
        return 1
    slvt = sum(1 for _, flavor in cells if flavor == "SL")
    share = slvt / len(cells)
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"{verdict} SLVT share: {slvt} of {len(cells)} cells, {100 * share:.1f} % (limit {100 * LIMIT:.0f} %)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
