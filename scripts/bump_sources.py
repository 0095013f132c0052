#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# bump_sources.py  Modelled bump sites as the top's [power] sources
# -----------------------------------------------------------------------------
"""Write the [power] sources of signoff/mci_top.common.toml from the top's DEF.

The bumps are modelled on a checkerboard: a pad every 20 um in both
directions, VDD and VSS alternating, so that each rail has a pad every 40 um
along rows and columns and the nearest pads of the two rails stand 28 um
apart. The lattice is centred on the die, and every pad lies fully inside it.
A pad is 16 um square and joins the M9 straps of its own rail that lie
wholly under it. Each such strap gets three source points, 6 um apart along
the strap, at the pad's centre row.

    bump_sources.py --def build/mci_top/mci_top.def

prints the two TOML arrays. A partition has no bumps: with --partition
SEGMENT its sources are the centres of its M6 supply straps cut to SEGMENT
um, the points at which the top's analysis draws the partition's current
from the top's grid. With --check TOML it compares them with the
arrays in that file and exits 1 where they differ.
"""

import argparse
import math
import re
import sys

STRAP = r"(?:ROUTED|NEW)\s+{layer}\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+" \
        r"\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"


def fail(message):
    print(f"bump_sources: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path, layer="M9", upright=True):
    """Die box in um and the straps of each supply net on one layer, upright
    ones as (x0, x1, y0, y1) and lying ones as (y0, y1, x0, x1)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    section = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        fail(f"{path} has no units, die area or special nets")
    dbu = int(units.group(1))
    box = [int(v) / dbu for v in die.groups()]
    straps = {}
    net = None
    for line in section.group(0).splitlines():
        head = re.match(r"\s*-\s+(\S+)", line)
        if head:
            net = head.group(1)
        for width, x0, y0, x1, y1 in re.findall(STRAP.format(layer=layer), line):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            if not upright:
                x0, y0, x1, y1 = y0, x0, y1, x1
            if x0 != x1:
                continue
            half = int(width) / dbu / 2
            x = int(x0) / dbu
            straps.setdefault(net, set()).add((round(x - half, 4), round(x + half, 4),
                                               min(int(y0), int(y1)) / dbu,
                                               max(int(y0), int(y1)) / dbu))
    for name in ("VDD", "VSS"):
        if not straps.get(name):
            fail(f"{path} has no {'upright' if upright else 'lying'} {layer} straps on {name}")
    return box, straps


def lattice(low, high, pitch, pad):
    """Centres a pitch apart, centred in [low, high], each pad inside."""
    room = (high - low) - pad
    count = int(room // pitch) + 1
    start = low + pad / 2 + (room - (count - 1) * pitch) / 2
    return [round(start + i * pitch, 3) for i in range(count)]


def sources(box, straps, pitch, pad, spacing):
    xs = lattice(box[0], box[2], pitch, pad)
    ys = lattice(box[1], box[3], pitch, pad)
    points = {"VDD": [], "VSS": []}
    for row, y in enumerate(ys):
        for column, x in enumerate(xs):
            net = "VDD" if (row + column) % 2 == 0 else "VSS"
            under = sorted(s for s in straps[net]
                           if s[0] >= x - pad / 2 and s[1] <= x + pad / 2
                           and s[2] <= y - spacing and s[3] >= y + spacing)
            if not under:
                fail(f"the {net} pad at ({x}, {y}) covers no whole {net} strap")
            for left, right, _, _ in under:
                centre = round((left + right) / 2, 3)
                for step in (-spacing, 0.0, spacing):
                    points[net].append((centre, round(y + step, 3)))
    return points


def feeds(straps, segment):
    """A partition's feed points: the centre of each segment of its lying
    supply straps, cut as its abstract cuts them, where the top's drop
    analysis draws the partition's current."""
    points = {"VDD": [], "VSS": []}
    for net in points:
        for low, high, start, end in sorted(straps[net]):
            y = round((low + high) / 2, 4)
            length = end - start
            count = max(1, math.ceil(round(length / segment, 6)))
            for i in range(count):
                points[net].append((round(start + length * (i + 0.5) / count, 4), y))
    return points


def toml(points, layer="M9"):
    lines = []
    for net in ("VDD", "VSS"):
        lines.append(f"sources.{net} = [")
        items = [f'["{layer}", {x:g}, {y:g}]' for x, y in points[net]]
        for i in range(0, len(items), 3):
            tail = "," if i + 3 < len(items) else ""
            lines.append("  " + ", ".join(items[i:i + 3]) + tail)
        lines.append("]")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pitch", type=float, default=20.0, help="pad pitch, both rails, um")
    parser.add_argument("--pad", type=float, default=16.0, help="pad side, um")
    parser.add_argument("--spacing", type=float, default=6.0, help="source points along a strap, um")
    parser.add_argument("--check", help="TOML file whose sources must match")
    parser.add_argument("--partition", type=float, metavar="SEGMENT",
                        help="a partition's DEF: feed points at the centres of its M6 supply "
                             "straps cut to SEGMENT um, as its abstract cuts them")
    args = parser.parse_args()

    if args.partition:
        box, straps = read_def(args.def_file, "M6", upright=False)
        text = toml(feeds(straps, args.partition), "M6")
    else:
        box, straps = read_def(args.def_file)
        text = toml(sources(box, straps, args.pitch, args.pad, args.spacing))
    if not args.check:
        sys.stdout.write(text)
        return
    try:
        committed = open(args.check).read()
    except OSError as error:
        fail(f"cannot read {args.check}: {error}")
    block = re.search(r"^sources\.VDD = \[.*?^\]\nsources\.VSS = \[.*?^\]\n", committed, re.M | re.S)
    if not block:
        fail(f"{args.check} has no sources.VDD and sources.VSS arrays")
    if block.group(0) != text:
        fail(f"the sources in {args.check} differ from the bumps over {args.def_file}")
    count = text.count('["M')
    print(f"bump_sources: {args.check} matches {args.def_file} ({count} source points)")


if __name__ == "__main__":
    main()
