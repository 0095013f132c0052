#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# clock_network.py  Compare the clock networks of two revisions
# -----------------------------------------------------------------------------

import argparse
import sys

CELL_FIELDS = ["master", "x_nm", "y_nm", "orient", "driver", "sinks_below"]


class NetworkError(Exception):
    pass


def read_network(path):
    """Cells and sinks of a file that flow/mci_top/eco/clock_network.tcl wrote."""
    cells = {}
    sinks = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetworkError(f"{path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if fields[0] == "cell" and len(fields) == 2 + len(CELL_FIELDS):
            cells[fields[1]] = dict(zip(CELL_FIELDS, fields[2:]))
        elif fields[0] == "sink" and len(fields) == 3:
            sinks[fields[1]] = fields[2]
        else:
            raise NetworkError(f"{path}:{number}: unparsed line: {line}")
    if not cells or not sinks:
        raise NetworkError(f"{path}: no clock cells or no sinks")
    return cells, sinks


def compare(base, other):
    differences = []
    base_cells, base_sinks = base
    other_cells, other_sinks = other

    for name in sorted(base_cells.keys() | other_cells.keys()):
        if name not in other_cells:
            differences.append(f"cell {name}: removed ({base_cells[name]['master']})")
        elif name not in base_cells:
            differences.append(f"cell {name}: added ({other_cells[name]['master']})")
        else:
            for field in CELL_FIELDS:
                if base_cells[name][field] != other_cells[name][field]:
                    differences.append(f"cell {name}: {field} {base_cells[name][field]} -> {other_cells[name][field]}")

    for name in sorted(base_sinks.keys() | other_sinks.keys()):
        before = base_sinks.get(name, "none")
        after = other_sinks.get(name, "none")
        if before != after:
            differences.append(f"sink {name}: driver {before} -> {after}")
    return differences


def main():
    parser = argparse.ArgumentParser(description="Differences between two clock network listings")
    parser.add_argument("base", help="listing of the base revision")
    parser.add_argument("other", help="listing of the revision to compare")
    arguments = parser.parse_args()

    try:
        base = read_network(arguments.base)
        other = read_network(arguments.other)
    except NetworkError as error:
        print(f"clock_network: {error}")
        return 2

    differences = compare(base, other)
    for line in differences:
        print(line)
    print(f"clock_network: {len(base[0])} cells and {len(base[1])} sinks in the base, "
          f"{len(differences)} differences", file=sys.stderr)
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
