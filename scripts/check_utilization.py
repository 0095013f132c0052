#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_utilization.py  Partition utilization of a routed DEF
# -----------------------------------------------------------------------------

import argparse
import re
import sys

from layout_files import LayoutError, Def, read_lef

FILL = re.compile(r"^(FILLER|DECAP)")


def main():
    parser = argparse.ArgumentParser(description="Cells, taps and macros over the core, against the target")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the partition")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--target", type=float, default=54.0, help="percent")
    # The core is sized for the target at placement. The clock tree and hold
    # repair then add 2 to 3 points (2.4 on the routed partition, 483 um2),
    # so a routed figure within 3 points still fits a floorplan sized right.
    parser.add_argument("--tolerance", type=float, default=3.0, help="points either side")
    arguments = parser.parse_args()

    try:
        design = Def(arguments.def_path)
        cells = read_lef(arguments.lef)
    except LayoutError as error:
        print(f"check_utilization: {error}")
        return 2

    missing = sorted({component.cell for component in design.components.values()} - set(cells))
    if missing:
        print(f"check_utilization: cells without LEF: {' '.join(missing[:5])}")
        return 2
    if not design.rows:
        print(f"check_utilization: {arguments.def_path} has no rows")
        return 2
    unplaced = [name for name, component in design.components.items() if component.x is None]
    if unplaced:
        print(f"check_utilization: {len(unplaced)} components unplaced, first {unplaced[0]}")
        return 2

    # The core is the box of the rows, as the flow cut them from CORE_AREA
    core_x0 = min(row[0] for row in design.rows)
    core_y0 = min(row[1] for row in design.rows)
    core_x1 = max(row[0] + (row[2] - 1) * row[4] + cells["SITE:" + row[6]].width for row in design.rows)
    core_y1 = max(row[1] + cells["SITE:" + row[6]].height for row in design.rows)
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)

    areas = {"cells": 0.0, "taps": 0.0, "macros": 0.0}
    for component in design.components.values():
        macro = cells[component.cell]
        if FILL.match(component.cell):
            continue
        kind = "macros" if macro.kind == "BLOCK" else "taps" if component.cell.startswith("TAPCELL") else "cells"
        areas[kind] += macro.width * macro.height
    utilization = 100.0 * sum(areas.values()) / core_area

    print(f"core    {core_x1 - core_x0:9.2f} x {core_y1 - core_y0:.2f} um  {core_area:10.1f} um2")
    for kind, area in areas.items():
        print(f"{kind:<7} {area:24.1f} um2")
    low, high = arguments.target - arguments.tolerance, arguments.target + arguments.tolerance
    verdict = "PASS" if low <= utilization <= high else "FAIL"
    print(f"check_utilization: {verdict}, {utilization:.1f} % against {arguments.target:.0f} +- "
          f"{arguments.tolerance:.0f} points (fill and decap left out)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
