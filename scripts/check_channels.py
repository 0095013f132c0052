#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_channels.py  Channel widths between the top's partitions
# -----------------------------------------------------------------------------

import argparse
import fnmatch
import sys

from layout_files import LayoutError, Def, box_of, overlaps, read_lef


def facing(first, second, axis):
    """Gap between two boxes whose spans overlap on the other axis, else None."""
    low, high = (1, 3) if axis == 0 else (0, 2)
    if min(first[high], second[high]) - max(first[low], second[low]) <= 0:
        return None
    start, end = (0, 2) if axis == 0 else (1, 3)
    left, right = (first, second) if first[start] <= second[start] else (second, first)
    return right[start] - left[end]


def lies_between(first, second, other, axis, gap):
    before = facing(first, other, axis)
    after = facing(other, second, axis)
    return before is not None and after is not None and 0 <= before < gap and 0 <= after < gap


def main():
    parser = argparse.ArgumentParser(description="Gaps between facing partitions of the top")
    parser.add_argument("--def", dest="def_path", required=True, help="top DEF, placed or routed")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files, the partition's abstract among them")
    parser.add_argument("--instances", default="u_part*", help="pattern of the partition instances")
    parser.add_argument("--count", type=int, default=4, help="partitions expected")
    parser.add_argument("--max", type=float, default=12.0, help="widest channel, um")
    arguments = parser.parse_args()

    try:
        design = Def(arguments.def_path)
        cells = read_lef(arguments.lef)
    except LayoutError as error:
        print(f"check_channels: {error}")
        return 2

    names = sorted(name for name in design.components if fnmatch.fnmatchcase(name, arguments.instances))
    if len(names) != arguments.count:
        print(f"check_channels: {len(names)} instances match {arguments.instances}, {arguments.count} expected")
        return 2
    boxes = {}
    for name in names:
        component = design.components[name]
        if component.cell not in cells or cells[component.cell].kind != "BLOCK":
            print(f"check_channels: no block LEF for {name} ({component.cell})")
            return 2
        if component.x is None:
            print(f"check_channels: {name} is not placed")
            return 2
        boxes[name] = box_of(component, cells[component.cell])

    # Channels between neighbours that face each other with nothing between
    channels = []
    for index, first in enumerate(names):
        for second in names[index + 1:]:
            for axis in (0, 1):
                gap = facing(boxes[first], boxes[second], axis)
                if gap is None:
                    continue
                others = [other for other in names if other not in (first, second)]
                if not any(lies_between(boxes[first], boxes[second], boxes[other], axis, gap) for other in others):
                    channels.append((first, second, "x" if axis == 0 else "y", gap))

    clashes = [f"{first}/{second}" for index, first in enumerate(names) for second in names[index + 1:]
               if overlaps(boxes[first], boxes[second])]
    if not channels:
        print("check_channels: no two partitions face each other")
        return 1

    print(f"{'between':<18} {'axis':<5} {'width':>8}")
    for first, second, axis, gap in channels:
        print(f"{first + ' ' + second:<18} {axis:<5} {gap:8.3f} um")
    widest = max(gap for _, _, _, gap in channels)
    narrowest = min(gap for _, _, _, gap in channels)
    if clashes or narrowest < 0:
        print(f"check_channels: FAIL, overlapping partitions: {' '.join(clashes) or 'none'}")
        return 1
    if widest > arguments.max:
        print(f"check_channels: FAIL, widest channel {widest:.3f} um is over {arguments.max:.0f} um")
        return 1
    print(f"check_channels: PASS, {len(channels)} channels of {narrowest:.3f} to {widest:.3f} um, "
          f"at most {arguments.max:.0f} um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
