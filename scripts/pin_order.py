#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# pin_order.py  Pin order files of mci_top, base and ECO
# -----------------------------------------------------------------------------

import argparse
import difflib
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
RTL = ROOT / "rtl" / "top" / "mci_top.sv"
CONFIG = ROOT / "flow" / "mci_top" / "config.mk"
BASE_FILE = ROOT / "flow" / "mci_top" / "pin_order.txt"
ECO_FILE = ROOT / "flow" / "mci_top" / "eco" / "pin_order.txt"

# Frozen partition outline (Floorplan, Top)
PARTITION_HEIGHT = 176.58

PORT = re.compile(r"^\s*(input|output|inout)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*$")
SETTING = re.compile(r"^\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$")


class OrderError(Exception):
    pass


def read_ports(path):
    """Scalar ports and bus bits in declaration order, from the module header."""
    ports = []
    in_header = False
    for line in path.read_text().splitlines():
        if line.startswith("module mci_top"):
            in_header = True
            continue
        if not in_header:
            continue
        if line.strip().startswith(");"):
            break
        text = line.split("//")[0]
        if not text.strip():
            continue
        match = PORT.match(text)
        if not match:
            raise OrderError(f"{path.name}: unparsed port line: {line.strip()}")
        direction, _, high, low, name = match.groups()
        if high is None:
            ports.append((name, direction))
        else:
            step = 1 if int(high) >= int(low) else -1
            for bit in range(int(low), int(high) + step, step):
                ports.append((f"{name}[{bit}]", direction))
    if not ports:
        raise OrderError(f"{path.name}: no module header for mci_top")
    return ports


def read_settings(path, names):
    settings = {}
    for line in path.read_text().splitlines():
        match = SETTING.match(line)
        if match and match.group(1) in names:
            settings[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in settings]
    if missing:
        raise OrderError(f"{path.name}: no setting for {' '.join(missing)}")
    return settings


class Floorplan:
    def __init__(self, config):
        values = read_settings(config, ["DIE_AREA", "CORE_AREA", "MCI_CORRIDOR_HEIGHT", "MCI_PART_GAP",
                                        "MCI_ECO_BAND_HEIGHT", "MCI_WRITE_BANKS_X"])
        die = [float(value) for value in values["DIE_AREA"].split()]
        core = [float(value) for value in values["CORE_AREA"].split()]
        self.width = die[2]
        self.height = die[3]
        self.core_west = core[0]
        self.core_south = core[1]
        self.core_north = core[3]
        self.third = self.width / 3
        self.corridor_top = self.core_south + float(values["MCI_CORRIDOR_HEIGHT"])
        self.strip_south = self.corridor_top + float(values["MCI_PART_GAP"]) + PARTITION_HEIGHT
        self.band_south = self.core_north - float(values["MCI_ECO_BAND_HEIGHT"])
        self.write_banks = self.core_west + float(values["MCI_WRITE_BANKS_X"])


def group(ports, *patterns):
    """Ports that match any pattern, in declaration order; each port once."""
    chosen = [name for name, _ in ports if any(re.fullmatch(pattern, name) for pattern in patterns)]
    if not chosen:
        raise OrderError(f"no port matches {' '.join(patterns)}")
    return chosen


def segments(ports, plan, eco):
    """Edge segments as (edge, low, high, layers, names), names low to high."""
    write = group(ports, r"wr_\w+(\[\d+\])?")
    fill = group(ports, r"fill_\w+(\[\d+\])?")
    core_clock = group(ports, "clk_core", "rst_core_n")
    node = group(ports, r"node_\w+(\[\d+\])?")
    apb = group(ports, "clk_apb", "rst_apb_n", r"apb_\w+(\[\d+\])?")
    scan = group(ports, r"scan_\w+(\[\d+\])?")
    entry = group(ports, "clk_fab", r"fab_w_\w+(\[\d+\])?")
    exit_ = group(ports, r"fab_e_\w+(\[\d+\])?")

    horizontal = ("M4", "M6")
    result = []

    # North edge
    if not eco:
        result.append(("north", plan.write_banks - 2.0, plan.third - 2.0, ("M5",), write))
    result.append(("north", plan.width / 2 - 1.0, plan.width / 2 + 1.0, ("M5",), core_clock))
    # Fill pins stay over the capture registers, where the pin placer put them
    result.append(("north", 215.0, 394.0, ("M5",), fill))

    # West edge
    result.append(("west", 1.0, plan.corridor_top + 4.0, horizontal, entry))
    result.append(("west", plan.strip_south - 40.0, plan.strip_south - 2.0, horizontal, scan))
    result.append(("west", plan.strip_south, 262.0, horizontal, apb))
    result.append(("west", 262.0, plan.height - 2.0, horizontal, node))

    # East edge
    result.append(("east", 1.0, plan.corridor_top + 4.0, horizontal, exit_))
    if eco:
        # The write channel comes in on M6 over the freed band, one pin a
        # free track, so that no wire of it leaves the band
        result.append(("east", plan.band_south + 0.5, plan.core_north - 0.5, ("M6",), write))
    return result


def render(ports, plan, eco):
    placed = {}
    rows = []
    by_edge = {}
    for edge, low, high, layers, names in segments(ports, plan, eco):
        by_edge.setdefault(edge, []).append((low, high, layers, names))
    for edge in ("north", "east", "south", "west"):
        order = 0
        for low, high, layers, names in sorted(by_edge.get(edge, []), key=lambda item: item[0]):
            for index, name in enumerate(names):
                if name in placed:
                    raise OrderError(f"{name} falls in two segments")
                placed[name] = edge
                layer = layers[index % len(layers)]
                rows.append(f"{name:<20s} {edge:<6s} {order:>5d}  {layer:<5s} {low:8.2f} {high:8.2f}")
                order += 1
    missing = [name for name, _ in ports if name not in placed]
    if missing:
        raise OrderError(f"ports without a segment: {' '.join(missing[:8])}")

    title = "ECO" if eco else "base"
    lines = [
        f"# pin_order.txt  Pin order of mci_top, {title}",
        "# Generated by scripts/pin_order.py from rtl/top/mci_top.sv and",
        "# flow/mci_top/config.mk; regenerate with make pin-order, never edit.",
        "#",
        "# Order runs west to east on the north and south edges and south to",
        "# north on the east and west edges. Pins of one segment spread evenly",
        "# over its span, from_um to to_um.",
        "#",
        f"# {'port':<18s} {'edge':<6s} {'order':>5s}  {'layer':<5s} {'from_um':>8s} {'to_um':>8s}",
    ]
    return "\n".join(lines + rows) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Write or compare the pin order files of mci_top")
    parser.add_argument("--check", action="store_true", help="compare the files with the generator's output")
    parser.add_argument("--base", type=Path, default=BASE_FILE)
    parser.add_argument("--eco", type=Path, default=ECO_FILE)
    arguments = parser.parse_args()

    try:
        ports = read_ports(RTL)
        plan = Floorplan(CONFIG)
        texts = {arguments.base: render(ports, plan, False), arguments.eco: render(ports, plan, True)}
    except (OrderError, OSError, ValueError) as error:
        print(f"pin_order: {error}")
        return 2

    if not arguments.check:
        for path, text in texts.items():
            path.parent.mkdir(parents=True, exist_ok=True)
            path.write_text(text)
            print(f"pin_order: wrote {path} ({text.count(chr(10)) - 9} ports)")
        return 0

    status = 0
    for path, text in texts.items():
        if not path.is_file():
            print(f"pin_order: {path} is missing")
            status = 1
            continue
        committed = path.read_text()
        if committed != text:
            print(f"pin_order: {path} differs from the generator's output")
            sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                       str(path), "generated", n=0))
            status = 1
        else:
            print(f"pin_order: {path} matches")
    return status


if __name__ == "__main__":
    sys.exit(main())
