#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# instance_census.py  Instances of a routed DEF by kind
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter

from layout_files import LayoutError, Def

# Name prefixes that the flow's steps give the cells that they add; first
# match wins, and the rest of the own instances are synthesis's
KINDS = [
    ("hold",     r"^hold\d"),
    ("slew",     r"^load_slew\d"),
    ("length",   r"^max_length\d"),
    ("rebuffer", r"^(rebuffer|split)\d"),
    ("remap",    r"^remap\d"),
    ("tree",     r"^(clkbuf|clkload|clkinv|macro_clk)"),
    ("spares",   r"^spare_"),
    ("ports",    r"^(input|output|route_port_buffer|scan_enable_port|port_tie)"),
]
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def census(layout):
    counts = Counter()
    for name, component in layout.components.items():
        if PHYSICAL.match(component.cell):
            continue
        if component.cell.startswith(("fakeram", "mci_part")):
            counts["macros"] += 1
            continue
        counts["own"] += 1
        for kind, pattern in KINDS:
            if re.match(pattern, name):
                counts[kind] += 1
                break
        else:
            counts["synthesis"] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("defs", nargs="+", help="routed DEF files, one column each")
    arguments = parser.parse_args()

    columns = []
    try:
        for path in arguments.defs:
            counts = census(Def(path))
            if not counts["own"]:
                raise LayoutError(f"{path}: no own instances")
            columns.append(counts)
    except LayoutError as error:
        print(f"instance_census: {error}")
        return 2

    rows = [kind for kind, _ in KINDS] + ["synthesis", "own", "macros"]
    for row in rows:
        print(f"{row:<10}" + "".join(f"{counts[row]:>10}" for counts in columns))
    return 0


if __name__ == "__main__":
    sys.exit(main())
