#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# vt_share.py  Threshold flavour shares of a placed DEF or netlist
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

from layout_files import LayoutError, Def

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
CELL = re.compile(r"_ASAP7_75t_(L|R|SL|SRAM)$")


def cells_of_netlist(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")
    if not re.search(r"^\s*module\s+\w+", text, re.M):
        raise LayoutError(f"{path}: no module, not a netlist")
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="placed DEF, or a gate netlist (.v)")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share, percent")
    arguments = parser.parse_args()

    try:
        if arguments.layout.endswith(".v"):
            masters = cells_of_netlist(arguments.layout)
        else:
            masters = [component.cell for component in Def(arguments.layout).components.values()]
    except LayoutError as error:
        print(f"vt_share: {error}")
        return 2

    counts = Counter()
    for master in masters:
        match = CELL.search(master)
        if not match or PHYSICAL.match(master):
            continue
        counts[FLAVOURS.get(match.group(1), match.group(1))] += 1
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: no kit cells found in {arguments.layout}")
        return 2

    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        if counts[flavour]:
            print(f"{flavour:<5} {counts[flavour]:>7}  {100.0 * counts[flavour] / total:5.1f} %")
    share = 100.0 * counts["SLVT"] / total
    print(f"cells {total:>7}  (taps, fill and decap left out)")
    if share > arguments.max_slvt:
        print(f"vt_share: FAIL, SLVT {share:.1f} % is over {arguments.max_slvt:.0f} %")
        return 1
    print(f"vt_share: PASS, SLVT {share:.1f} % of at most {arguments.max_slvt:.0f} %")
    return 0


if __name__ == "__main__":
    sys.exit(main())
