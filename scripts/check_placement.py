#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_placement.py  Placed partition against its floorplan and scan targets
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from collections import Counter, deque

from layout_files import LayoutError, Def, box_of, overlaps, read_lef, read_settings

LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
PASS_THROUGH = re.compile(r"^(BUF|INV|HB)")


def layer_rank(name):
    if name not in LAYERS:
        raise LayoutError(f"unknown layer {name}")
    return LAYERS.index(name)


class Checker:
    def __init__(self):
        self.failures = []
        self.lines = []

    def item(self, name, passed, detail):
        self.lines.append(f"{'pass' if passed else 'FAIL'}  {name:<24} {detail}")
        if not passed:
            self.failures.append(name)


def trace_forward(design, cells, connections, net, visited_nets):
    """Scan-in pins and output ports reached from a net through buffers and inverters."""
    reached_flops, reached_ports = [], []
    queue = deque([net])
    while queue:
        current = queue.popleft()
        if current in visited_nets:
            continue
        visited_nets.add(current)
        for owner, pin in design.nets.get(current, []):
            if owner == "PIN":
                if design.pins[pin].direction == "OUTPUT":
                    reached_ports.append(pin)
                continue
            cell = design.components[owner].cell
            direction = cells[cell].pins.get(pin, ("INPUT", "SIGNAL"))[0]
            if direction != "INPUT":
                continue
            if cell.startswith("SDFH") and pin == "SI":
                reached_flops.append(owner)
            elif PASS_THROUGH.match(cell) and pin == "A":
                output = connections.get((owner, "Y"))
                if output:
                    queue.append(output)
    return reached_flops, reached_ports


def clock_root(design, cells, connections, drivers, net):
    """Input port behind a clock net, through buffers, inverters and clock gates."""
    for _ in range(64):
        for owner, pin in design.nets.get(net, []):
            if owner == "PIN" and design.pins[pin].direction == "INPUT":
                return pin
        driver = drivers.get(net)
        if driver is None:
            return None
        cell = design.components[driver].cell
        if cell.startswith("ICG"):
            net = connections.get((driver, "CLK"))
        elif PASS_THROUGH.match(cell):
            net = connections.get((driver, "A"))
        else:
            return None
        if net is None:
            return None
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="flow config.mk of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--utilization", type=float, default=54.0, help="target, percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed distance, points")
    arguments = parser.parse_args()

    try:
        design = Def(arguments.def_path)
        cells = read_lef(arguments.lef)
        settings = read_settings(arguments.config)
    except LayoutError as error:
        print(f"check_placement: {error}")
        return 2

    missing = sorted({component.cell for component in design.components.values()} - set(cells))
    missing += sorted({"SITE:" + row[6] for row in design.rows} - set(cells))
    if missing:
        print(f"check_placement: cells without LEF: {' '.join(missing[:5])}")
        return 2
    for key in ("CORE_AREA", "MAX_ROUTING_LAYER", "MACRO_ROWS_HALO_X", "MACRO_ROWS_HALO_Y",
                "IO_PLACER_V", "MCI_SCAN_CHAINS", "MCI_BANKS_A", "MCI_BANKS_B", "MCI_BANK_CHANNEL"):
        if key not in settings:
            print(f"check_placement: {arguments.config} does not set {key}")
            return 2

    check = Checker()
    unplaced = [name for name, component in design.components.items() if component.x is None]
    check.item("placed", not unplaced, f"{len(unplaced)} components unplaced")
    if unplaced:
        print("\n".join(check.lines))
        return 1

    # Utilization of cells, taps and macros over the core
    core = [float(value) for value in settings["CORE_AREA"].split()]
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    used = sum(cells[component.cell].width * cells[component.cell].height
               for component in design.components.values()
               if not re.match(r"^(FILLER|DECAP)", component.cell))
    utilization = 100.0 * used / core_area
    check.item("utilization", abs(utilization - arguments.utilization) <= arguments.tolerance,
               f"{utilization:.1f} % of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core, "
               f"target {arguments.utilization:.0f} +- {arguments.tolerance:.0f}")

    # Macros: orientation, inside the core, no overlap, keep-outs
    macros = {name: component for name, component in design.components.items()
              if cells[component.cell].kind == "BLOCK"}
    boxes = {name: box_of(component, cells[component.cell]) for name, component in macros.items()}
    bad_orient = [f"{name} {component.orient}" for name, component in macros.items()
                  if component.orient not in ("N", "FN")]
    check.item("macro_orientation", not bad_orient and macros,
               f"{len(macros)} macros, not N or FN: {' '.join(bad_orient) or 'none'}")

    outside = [name for name, box in boxes.items()
               if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6]
    names = sorted(boxes)
    clashes = [f"{first}/{second}" for index, first in enumerate(names) for second in names[index + 1:]
               if overlaps(boxes[first], boxes[second])]
    check.item("macro_legal", not outside and not clashes,
               f"outside the core: {' '.join(outside) or 'none'}; overlapping: {' '.join(clashes) or 'none'}")

    halo_x, halo_y = float(settings["MACRO_ROWS_HALO_X"]), float(settings["MACRO_ROWS_HALO_Y"])
    keep_outs = {name: (box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y)
                 for name, box in boxes.items()}
    row_hits = []
    for x, y, count_x, count_y, step_x, step_y, site in design.rows:
        site_height = cells.get("SITE:" + site, None)
        if site_height is None:
            print(f"check_placement: no LEF SITE {site}")
            return 2
        row_box = (x, y, x + count_x * step_x, y + site_height.height)
        row_hits += [name for name, keep_out in keep_outs.items() if overlaps(row_box, keep_out)]
    cell_hits = []
    for name, component in design.components.items():
        if name in macros:
            continue
        box = box_of(component, cells[component.cell])
        cell_hits += [f"{name} in {macro}" for macro, keep_out in keep_outs.items() if overlaps(box, keep_out)]
    check.item("macro_keep_out", not row_hits and not cell_hits,
               f"{halo_x:g} x {halo_y:g} um round each macro: {len(set(row_hits))} macros with rows inside, "
               f"{len(cell_hits)} cells inside" + (f" ({cell_hits[0]})" if cell_hits else ""))

    # Banks: four columns, reference A west, B east, each pair FN beside N across the channel
    columns = {}
    for name, component in macros.items():
        columns.setdefault(round(boxes[name][0], 2), []).append(name)
    ordered = [columns[x] for x in sorted(columns)]
    problems = []
    if len(ordered) != 4 or any(len(column) != 4 for column in ordered):
        problems.append(f"columns of {[len(column) for column in ordered]} macros")
    else:
        for index, column in enumerate(ordered):
            pattern = settings["MCI_BANKS_A"] if index < 2 else settings["MCI_BANKS_B"]
            expected = "FN" if index % 2 == 0 else "N"
            regex = re.compile("^" + re.escape(pattern).replace(r"\*", ".*") + "$")
            for name in column:
                plain = name.replace("\\", "")
                if not regex.match(plain):
                    problems.append(f"{plain} in column {index}")
                if macros[name].orient != expected:
                    problems.append(f"{plain} {macros[name].orient} in column {index}")
        channel = float(settings["MCI_BANK_CHANNEL"])
        for west, east in ((0, 1), (2, 3)):
            gap = boxes[ordered[east][0]][0] - boxes[ordered[west][0]][2]
            if abs(gap - channel) > 0.5:
                problems.append(f"channel {gap:.2f} um between columns {west} and {east}")
    check.item("bank_columns", not problems, "; ".join(problems[:4]) or
               f"A west, B east, FN beside N, channels of {settings['MCI_BANK_CHANNEL']} um")

    # Pins: signal pins on the north edge on the pin layer, supply pins on the top layer
    top = design.die[3]
    pin_layer = settings["IO_PLACER_V"]
    off_north, wrong_layer, supply_layers = [], [], set()
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND"):
            supply_layers.add(pin.layer)
            continue
        if pin.box is None:
            off_north.append(f"{pin.name} unplaced")
            continue
        if abs(pin.y + pin.box[3] - top) > 1e-3:
            off_north.append(pin.name)
        if pin.layer != pin_layer:
            wrong_layer.append(f"{pin.name} {pin.layer}")
    check.item("pin_sides", not off_north and not wrong_layer,
               f"off the north edge: {' '.join(off_north[:5]) or 'none'}; "
               f"not on {pin_layer}: {' '.join(wrong_layer[:5]) or 'none'}")
    check.item("supply_pins", supply_layers == {"M6"}, f"supply pins on {' '.join(sorted(filter(None, supply_layers))) or 'nothing'}")

    # Routing layers: settings and what the DEF holds
    top_layer = layer_rank("M6")
    used_layers = {pin.layer for pin in design.pins.values() if pin.layer} | design.special_layers | design.wire_layers
    high = sorted(layer for layer in used_layers if layer.startswith("M") and layer_rank(layer) > top_layer)
    check.item("routing_layers", layer_rank(settings["MAX_ROUTING_LAYER"]) <= top_layer and not high,
               f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']}; above M6 in the DEF: {' '.join(high) or 'none'}")

    # Scan chains, traced from scan_in to scan_out through buffers
    connections = design.net_of()
    drivers = {}
    for net, members in design.nets.items():
        for owner, pin in members:
            if owner != "PIN" and cells[design.components[owner].cell].pins.get(pin, ("INPUT",))[0] == "OUTPUT":
                drivers[net] = owner
    flops = {name for name, component in design.components.items() if component.cell.startswith("SDFH")}
    plain = [name for name, component in design.components.items() if re.match(r"^DFF[HL]Q", component.cell)]
    check.item("scan_flops", not plain and flops, f"{len(flops)} scan flops, {len(plain)} flops left unscanned")

    chains = [entry.split(":") for entry in settings["MCI_SCAN_CHAINS"].split()]
    on_chains = set()
    details = []
    chain_problems = []
    for clock, index in chains:
        start = connections.get(("PIN", f"scan_in[{index}]"))
        if start is None:
            chain_problems.append(f"scan_in[{index}] missing")
            continue
        visited_nets = set()
        members = []
        net = start
        ended = False
        while True:
            reached, ports = trace_forward(design, cells, connections, net, visited_nets)
            if len(reached) > 1:
                chain_problems.append(f"chain {index} forks after {len(members)} flops")
                break
            if reached:
                flop = reached[0]
                if flop in on_chains or flop in members:
                    chain_problems.append(f"chain {index} revisits {flop}")
                    break
                members.append(flop)
                net = connections.get((flop, "QN"))
                if net is None:
                    chain_problems.append(f"chain {index} stops at {flop}")
                    break
                continue
            ended = f"scan_out[{index}]" in ports
            if not ended:
                chain_problems.append(f"chain {index} ends after {len(members)} flops without scan_out[{index}]")
            break
        on_chains.update(members)
        roots = Counter(clock_root(design, cells, connections, drivers, connections.get((flop, "CLK")))
                        for flop in members)
        if set(roots) != {clock}:
            chain_problems.append(f"chain {index} clocked by {dict(roots)}, not {clock} alone")
        details.append(f"{index}:{len(members)}")
    off_chain = len(flops - on_chains)
    check.item("scan_chains", not chain_problems and not off_chain and len(details) == len(chains),
               f"flops per chain {' '.join(details)}; {off_chain} scan flops on no chain"
               + (f"; {'; '.join(chain_problems[:3])}" if chain_problems else ""))

    print("\n".join(check.lines))
    if check.failures:
        print(f"check_placement: FAIL ({', '.join(check.failures)})")
        return 1
    print("check_placement: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
