#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_flush_bad.py  Netlist copy with two scan inputs swapped
# -----------------------------------------------------------------------------

# Deliberate test bug: the last flop of a chain and the flop that feeds it
# swap their SI nets. The feeding flop then loops on itself and the chain
# is one flop short, so the flush must fail on that chain alone.

import argparse
import re
import sys

INSTANCE = re.compile(r"^(\s*)([A-Za-z]\w*)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def main():
    parser = argparse.ArgumentParser(description="Swap the SI nets of two adjacent chain flops")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="stitch report, for the chain's last flop")
    parser.add_argument("--chain", type=int, default=0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    text = open(arguments.netlist).read()
    last = None
    for line in open(arguments.chains):
        fields = line.split()
        if len(fields) >= 6 and fields[0] == str(arguments.chain) and fields[4] == "..":
            last = fields[5].replace("\\", "")
    if last is None:
        print(f"scan_flush_bad: chain {arguments.chain} not in {arguments.chains}")
        return 2

    # Instances, their pins and the driver of each net
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name = match.group(2), match.group(3).lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(4))}
        cells[name] = (cell, pins, match)
        for pin in ("QN", "Y"):
            if pin in pins:
                drivers[pins[pin]] = name
    if last not in cells:
        print(f"scan_flush_bad: no instance {last} in {arguments.netlist}")
        return 2

    # The feeding flop, back through repair buffers
    net = cells[last][1]["SI"]
    before = drivers.get(net)
    while before is not None and PASS_THROUGH.match(cells[before][0]):
        before = drivers.get(cells[before][1]["A"])
    if before is None or not cells[before][0].startswith("SDFH"):
        print(f"scan_flush_bad: no scan flop feeds {last}")
        return 2

    swaps = {last: cells[before][1]["SI"], before: cells[last][1]["SI"]}
    pieces = []
    position = 0
    for name in sorted(swaps, key=lambda key: cells[key][2].start()):
        match = cells[name][2]
        pins = match.group(4)
        old = re.search(r"\.SI\(\s*(\\\S+\s|[^()\s]+)\s*\)", pins)
        replaced = pins[:old.start()] + f".SI({swaps[name]} )" + pins[old.end():]
        pieces.append(text[position:match.start(4)])
        pieces.append(replaced)
        position = match.end(4)
    pieces.append(text[position:])

    with open(arguments.out, "w") as handle:
        handle.write("".join(pieces))
    print(f"scan_flush_bad: chain {arguments.chain}, SI of {last} and {before} swapped in {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
