#!/usr/bin/env python3
"""Share of SLVT cells among a level's standard cells, from its netlist or DEF."""

import argparse
import collections
import pathlib
import re
import sys

LIMIT = 0.28
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")

# taps, fillers and decaps hold no logic and leak next to nothing, so they are counted apart and
# left out of the share, which makes it the larger
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def netlist_cells(path, module):
    text = path.read_text()
    found = re.search(rf"^module\s+{re.escape(module)}\s*\((.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
    if not found:
        raise ValueError(f"no module {module} in {path}")
    cells = []
    for instance in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", found.group(1), re.MULTILINE):
        if instance.group(1) not in ("input", "output", "inout", "wire", "assign"):
            cells.append(instance.group(1))
    return cells


def def_cells(path):
    text = path.read_text()
    found = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not found:
        raise ValueError(f"no COMPONENTS section in {path}")
    cells = re.findall(r"^\s*-\s+\S+\s+(\S+)", found.group(2), re.MULTILINE)
    if len(cells) != int(found.group(1)):
        raise ValueError(f"{path} declares {found.group(1)} components and lists {len(cells)}")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="module of the level")
    parser.add_argument("design", type=pathlib.Path, help="gate netlist (.v) or placed DEF (.def)")
    options = parser.parse_args()

    try:
        if not options.design.is_file():
            raise ValueError(f"{options.design} is missing")
        if options.design.suffix == ".def":
            masters = def_cells(options.design)
        else:
            masters = netlist_cells(options.design, options.level)
    except ValueError as failure:
        print(f"threshold voltage {options.level}: FAIL: {failure}")
        sys.exit(1)

    flavours = collections.Counter()
    physical = 0
    others = collections.Counter()
    for master in masters:
        found = KIT_CELL.match(master)
        if not found:
            others[master] += 1
        elif PHYSICAL.match(found.group(1)):
            physical += 1
        else:
            flavours[FLAVOURS[found.group(2)]] += 1
    cells = sum(flavours.values())
    print(f"threshold voltage {options.level}: {options.design}")
    if not cells:
        print(f"threshold voltage {options.level}: FAIL: no standard cell found")
        sys.exit(1)
    for flavour in FLAVOURS.values():
        print(f"  {flavour:4} {flavours[flavour]:7} cells, {100 * flavours[flavour] / cells:5.1f}%")
    print(f"  {cells} standard cells counted; {physical} taps, fillers and decaps and "
          f"{sum(others.values())} macros and blocks ({', '.join(sorted(others))}) left out")
    share = flavours["SLVT"] / cells
    verdict = "PASS" if share <= LIMIT else "FAIL"
    print(f"threshold voltage {options.level}: {verdict}, SLVT {100 * share:.1f}% against {100 * LIMIT:.0f}%")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
