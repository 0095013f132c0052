#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# layout_picture.py  Floorplan picture of a routed level
# -----------------------------------------------------------------------------

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db
import klayout.lay as lay

from layout_files import LayoutError, Def, box_of, read_lef, read_settings

# =============================================================================
# Levels
# =============================================================================

# Macro kinds: pattern on the instance name, caption of the group, label of
# each macro and the count the floorplan must hold
TOP = {
    "macros": [
        (r"u_front\.u_node_store\.g_bank\\?\[(\d+)\\?\]\.", "node store", "{}", 4),
        (r"u_write\.g_bank\\?\[(\d+)\\?\]\.u_buffer\.", "write buffer", "{}", 4),
        (r"u_part(\d+)$", None, "u_part{}", 4),
    ],
    "units": [
        ("prefetch", ["u_front.g_prefetch"], 0x4e79a7),
        ("fill distribution", ["u_front.u_fill_dist"], 0x59a14f),
        ("dispatch", ["u_front.u_dispatch"], 0xb07aa1),
        ("setup", ["u_front.u_setup"], 0xf28e2b),
        ("node input, lines", ["u_front"], 0x76b7b2),
        ("write path", ["u_write"], 0xe15759),
        ("pass-through", ["u_pass"], 0x9c755f),
        ("control, APB", ["u_ctrl", "u_apb", "u_rst"], 0xedc948),
        ("ECO spares", ["spare_"], 0x000000),
        ("clock tree", ["clkbuf", "clockgate", "macro_clkbuf"], 0xff9da7),
    ],
    "pins": [
        ("node", ["node_"], 0x4e79a7),
        ("APB", ["apb_"], 0xb07aa1),
        ("fill", ["fill_"], 0x59a14f),
        ("write", ["wr_"], 0xe15759),
        ("fabric W/E", ["fab_w_", "fab_e_"], 0xf28e2b),
        ("scan", ["scan_"], 0x9c755f),
        ("clocks, resets", ["clk_", "rst_"], 0x000000),
    ],
    "regions": ["station_west", "station_east"],
    "band": True,
    "legend": "below",
}

PART = {
    "macros": [
        (r"u_cache_a\.u_bank(\d+)\.", None, "A{}", 8),
        (r"u_cache_b\.u_bank(\d+)\.", None, "B{}", 8),
    ],
    "units": [
        ("raster", ["u_raster"], 0x4e79a7),
        ("footprint", ["u_footprint"], 0x76b7b2),
        ("select", ["u_select"], 0xb07aa1),
        ("issue", ["u_issue"], 0xf28e2b),
        ("fill queue", ["u_fill_queue"], 0x59a14f),
        ("desc buffer", ["u_desc_buffer"], 0xedc948),
        ("blend", ["u_blend"], 0xe15759),
        ("clock tree", ["clkbuf", "clockgate", "macro_clkbuf"], 0xff9da7),
    ],
    "pins": [
        ("fill", ["fill_"], 0x59a14f),
        ("dispatch", ["disp_"], 0x4e79a7),
        ("result", ["res_"], 0xe15759),
        ("scan", ["scan_"], 0x9c755f),
        ("clocks, resets", ["clk_", "rst_"], 0x000000),
    ],
    "regions": [],
    "band": False,
    "legend": "right",
}

LEVELS = {"mci_top": TOP, "mci_part": PART}

OTHER_COLOR  = 0xbab0ac
PHYSICAL     = ("FILLER", "DECAP", "TAPCELL")
VOTE_FANOUT  = 16
LABEL_PX     = 13
LEGEND_PX    = 11
MARGIN_PX    = 16
PIN_PX       = 9
TILE_UM      = 1.0


class Style:
    def __init__(self, fill, frame=None, dither=0, width=1, line=0):
        self.fill = fill
        self.frame = fill if frame is None else frame
        self.dither = dither
        self.width = width
        self.line = line


# =============================================================================
# Reading
# =============================================================================

def read_extras(path, dbu):
    """Regions and blockages, which the checks' reader leaves out."""
    regions, blockages = {}, []
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if section is None:
                if text.startswith(("REGIONS ", "BLOCKAGES ")):
                    section = text.split()[0]
                elif text.startswith(("SPECIALNETS ", "NETS ")):
                    break
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement += " " + text
            if not text.endswith(";"):
                continue
            boxes = [tuple(int(value) / dbu for value in found)
                     for found in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)]
            words = statement.split()
            if section == "REGIONS":
                regions[words[1]] = boxes
            elif words[1] == "LAYER":
                blockages.append(("LAYER", words[2], boxes))
            else:
                blockages.append((words[1], None, boxes))
            statement = ""
    return regions, blockages


def core_of(design, cells):
    west = south = float("inf")
    east = north = float("-inf")
    for x, y, count_x, count_y, step_x, step_y, site in design.rows:
        size = cells.get("SITE:" + site)
        if size is None:
            raise LayoutError(f"site {site} of the rows is in no LEF")
        west, south = min(west, x), min(south, y)
        east = max(east, x + (count_x - 1) * step_x + size.width)
        north = max(north, y + (count_y - 1) * step_y + size.height)
    if west == float("inf"):
        raise LayoutError("the DEF has no rows, so no core area")
    return west, south, east, north


def band_of(blockages, core, config):
    """The ECO band, as an M6 obstruction in the DEF or from the flow's settings."""
    boxes = [box for kind, layer, found in blockages if kind == "LAYER" and layer == "M6" for box in found]
    if boxes:
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes)), "DEF"
    if not config:
        raise LayoutError("no M6 obstruction in the DEF and no --config to derive the ECO band from")
    settings = read_settings(config)
    try:
        west = core[0] + float(settings["MCI_WRITE_BANKS_X"])
        height = float(settings["MCI_ECO_BAND_HEIGHT"])
    except (KeyError, ValueError) as error:
        raise LayoutError(f"{config}: no usable {error} for the ECO band")
    return (west, core[3] - height, core[2], core[3]), config


# =============================================================================
# Cells by unit
# =============================================================================

def unit_of(name, units):
    for index, (label, prefixes, color) in enumerate(units):
        if any(name.startswith(prefix) for prefix in prefixes):
            return index
    return None


def label_cells(design, cells, units):
    """Unit of every logic cell; unnamed cells take the majority of their nets."""
    labels = {}
    for component in design.components.values():
        macro = cells[component.cell]
        if macro.kind != "CORE" or component.x is None or component.cell.startswith(PHYSICAL):
            continue
        labels[component.name] = unit_of(component.name, units)

    # Repair buffers and the flattened logic carry no hierarchy in their names
    nets = [[name for name, pin in connections if name in labels]
            for connections in design.nets.values() if len(connections) <= VOTE_FANOUT]
    nets = [members for members in nets if len(members) > 1]
    for _ in range(30):
        votes = {}
        for members in nets:
            known = Counter(labels[name] for name in members if labels[name] is not None)
            if not known:
                continue
            for name in members:
                if labels[name] is None:
                    votes.setdefault(name, Counter()).update(known)
        if not votes:
            break
        for name, counts in votes.items():
            labels[name] = counts.most_common(1)[0][0]
    return labels


def tiles(design, cells, labels, units, die, tile):
    """{(unit, dense): Region} of tiles coloured by their largest unit."""
    area = {}
    for name, unit in labels.items():
        component = design.components[name]
        box = box_of(component, cells[component.cell])
        key = (int((box[0] + box[2]) / 2 / tile), int((box[1] + box[3]) / 2 / tile))
        shares = area.setdefault(key, Counter())
        shares[len(units) if unit is None else unit] += (box[2] - box[0]) * (box[3] - box[1])

    regions = {}
    for (column, row), shares in area.items():
        used = sum(shares.values()) / (tile * tile)
        if used < 0.1:
            continue
        unit = shares.most_common(1)[0][0]
        region = regions.setdefault((unit, used >= 0.4), db.Region())
        region.insert(db.Box(*(round(value * 1000) for value in
                               (column * tile, row * tile, (column + 1) * tile, (row + 1) * tile))))
    for region in regions.values():
        region.merge()
    return regions


# =============================================================================
# Drawing
# =============================================================================

class Picture:
    def __init__(self, scale):
        self.scale = scale
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.cell = self.layout.create_cell("picture")
        self.styles = []
        self.font = db.TextGenerator.default_generator()

    def layer(self, style):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append(style)
        return index

    def box(self, layer, box):
        self.cell.shapes(layer).insert(db.DBox(*box))

    def text(self, layer, back, words, x, y, pixels, anchor="center"):
        """Text of the given cap height in pixels, on a white box when back is set."""
        height = pixels * self.scale / 0.7
        region = self.font.text(words.upper(), self.layout.dbu, height)
        extent = region.bbox()
        if anchor == "center":
            dx, dy = x * 1000 - extent.center().x, y * 1000 - extent.center().y
        else:
            dx, dy = x * 1000 - extent.left, y * 1000 - extent.center().y
        region.move(round(dx), round(dy))
        if back is not None:
            pad = round(3 * self.scale * 1000)
            self.cell.shapes(back).insert(region.bbox().enlarged(pad, pad))
        self.cell.shapes(layer).insert(region)
        return region.bbox().width() / 1000

    def measure(self, words, pixels):
        return self.font.text(words.upper(), self.layout.dbu, pixels * self.scale / 0.7).bbox().width() / 1000

    def save(self, path, view_box, width, height):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("drawing-workers", "1")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        for number, style in enumerate(self.styles, 1):
            node = lay.LayerPropertiesNode()
            node.source = f"{number}/0@1"
            node.fill_color = style.fill
            node.frame_color = style.frame
            node.dither_pattern = style.dither
            node.width = style.width
            node.line_style = style.line
            view.insert_layer(view.end_layers(), node)
        view.save_image_with_options(path, width, height, 1, 2, 0, db.DBox(*view_box), False)


def pin_side(pin, die):
    distances = [pin.x - die[0], pin.y - die[1], die[2] - pin.x, die[3] - pin.y]
    return distances.index(min(distances))


def pin_bar(pin, die, length, thickness):
    side = pin_side(pin, die)
    if side == 0:
        return (die[0] - length, pin.y - thickness, die[0], pin.y + thickness)
    if side == 1:
        return (pin.x - thickness, die[1] - length, pin.x + thickness, die[1])
    if side == 2:
        return (die[2], pin.y - thickness, die[2] + length, pin.y + thickness)
    return (pin.x - thickness, die[3], pin.x + thickness, die[3] + length)


def draw(args):
    cells = read_lef(args.lef)
    design = Def(args.def_path)
    level = LEVELS.get(design.design)
    if level is None:
        raise LayoutError(f"{args.def_path}: no picture settings for design {design.design}")
    missing = sorted({component.cell for component in design.components.values()} - set(cells))
    if missing:
        raise LayoutError(f"cells missing from the LEF files: {' '.join(missing[:5])}")
    regions, blockages = read_extras(args.def_path, design.dbu)
    die = design.die
    core = core_of(design, cells)

    # Macros by kind
    macros = {index: [] for index in range(len(level["macros"]))}
    for component in design.components.values():
        if cells[component.cell].kind != "BLOCK":
            continue
        for index, (pattern, caption, label, count) in enumerate(level["macros"]):
            found = re.match(pattern, component.name)
            if found:
                macros[index].append((label.format(found.group(1)), box_of(component, cells[component.cell]),
                                      component.cell in LEVELS))
                break
        else:
            raise LayoutError(f"macro {component.name} matches no kind of the {design.design} picture")
    for index, (pattern, caption, label, count) in enumerate(level["macros"]):
        if len(macros[index]) != count:
            raise LayoutError(f"{len(macros[index])} macros match {pattern}, the floorplan holds {count}")
    for name in level["regions"]:
        if name not in regions:
            raise LayoutError(f"region {name} is missing from the DEF")
    band = None
    if level["band"]:
        band, source = band_of(blockages, core, args.config)
        print(f"ECO band from {source}: x {band[0]:.2f} to {band[2]:.2f} um, y {band[1]:.2f} to {band[3]:.2f} um")

    # Picture size
    width_um, height_um = die[2] - die[0], die[3] - die[1]
    if level["legend"] == "below":
        scale = width_um / (args.width - 2 * MARGIN_PX)
        legend_x, legend_y = die[0], die[1] - (MARGIN_PX + 8) * scale
    else:
        scale = height_um / (args.height - 2 * MARGIN_PX)
        legend_x, legend_y = die[2] + (MARGIN_PX + 14) * scale, die[3]
    picture = Picture(scale)

    # Layers, bottom first
    blocked  = picture.layer(Style(0xb0b0b0, dither=9))
    fenced   = picture.layer(Style(0x7f7f7f, dither=5))
    units = level["units"] + [("buffers, other", [], OTHER_COLOR)]
    unit_layers = {}
    for index, (label, prefixes, color) in enumerate(units):
        unit_layers[(index, True)] = picture.layer(Style(color))
        unit_layers[(index, False)] = picture.layer(Style(color, dither=2))
    outline  = picture.layer(Style(0xffffff, frame=0x000000, dither=1, width=1))
    block    = picture.layer(Style(0xe4e4e4, frame=0x303030, width=2))
    sram     = picture.layer(Style(0xffffff, frame=0x000000, width=2))
    fence    = picture.layer(Style(0x303030, dither=1, width=2, line=2))
    eco      = picture.layer(Style(0xd62728, dither=1, width=3))
    pin_layers = [picture.layer(Style(color)) for label, prefixes, color in level["pins"]]
    back     = picture.layer(Style(0xffffff))
    ink      = picture.layer(Style(0x000000))

    # Die, blockages and fences
    picture.box(outline, die)
    for kind, layer, found in blockages:
        if kind == "PLACEMENT":
            for box in found:
                picture.box(blocked, box)
    for name, found in regions.items():
        for box in found:
            picture.box(fenced, box)
            picture.box(fence, box)

    # Cells, on tiles of whole pixels
    tile = max(1, round(TILE_UM / scale)) * scale
    labels = label_cells(design, cells, level["units"])
    for (unit, dense), region in tiles(design, cells, labels, level["units"], die, tile).items():
        picture.cell.shapes(unit_layers[(unit, dense)]).insert(region)
    counts = Counter(len(units) - 1 if unit is None else unit for unit in labels.values())

    # Macros and their names
    for index, (pattern, caption, label, count) in enumerate(level["macros"]):
        group = macros[index]
        for name, box, partition in group:
            picture.box(block if partition else sram, box)
            size = LABEL_PX * (1.6 if partition else 1.0)
            picture.text(ink, None, name, (box[0] + box[2]) / 2, (box[1] + box[3]) / 2, size)
        if caption:
            west = min(box[0] for name, box, partition in group)
            east = max(box[2] for name, box, partition in group)
            south = min(box[1] for name, box, partition in group)
            picture.text(ink, back, f"{caption} {group[0][0]}-{group[-1][0]}",
                         (west + east) / 2, south - (LABEL_PX * 0.5 + 6) * scale, LABEL_PX)

    # Fence, corridor and band names
    for name, found in regions.items():
        box = found[0]
        picture.text(ink, back, name.replace("_", " "), (box[0] + box[2]) / 2,
                     (box[1] + box[3]) / 2, LEGEND_PX)
    soft = [box for kind, layer, found in blockages if kind == "PLACEMENT" for box in found]
    if level["band"] and soft:
        widest = max(soft, key=lambda box: box[0])
        picture.text(ink, back, "pass-through corridor", (widest[0] + widest[2]) / 2,
                     (widest[1] + widest[3]) / 2, LEGEND_PX)
    if band:
        picture.box(eco, band)
        picture.text(ink, back, "ECO band, M6", (band[0] + band[2]) / 2 + width_um * 0.18,
                     (band[1] + band[3]) / 2, LABEL_PX)

    # Pins by interface
    length, thickness = PIN_PX * scale, 0.6 * scale
    pin_counts = Counter()
    for pin in design.pins.values():
        if pin.use in ("POWER", "GROUND") or pin.x is None:
            continue
        kind = unit_of(pin.name, level["pins"])
        if kind is None:
            raise LayoutError(f"pin {pin.name} belongs to no interface of the picture")
        picture.box(pin_layers[kind], pin_bar(pin, die, length, thickness))
        pin_counts[kind] += 1

    # Legend
    row = 17 * scale
    swatch = 11 * scale
    gap = 24 * scale

    def heading(x, y, words):
        picture.text(ink, None, words, x, y, LEGEND_PX, anchor="left")

    def entry(x, y, layer, words):
        picture.box(layer, (x, y - swatch / 2, x + swatch, y + swatch / 2))
        picture.text(ink, None, words, x + swatch + 6 * scale, y, LEGEND_PX * 0.9, anchor="left")

    def column(rows):
        return swatch + 6 * scale + max(picture.measure(words, LEGEND_PX * 0.9) for layer, words in rows)

    title = f"{design.design}  {width_um:.2f} x {height_um:.2f} um"
    unit_rows = [(unit_layers[(index, True)], f"{label} ({counts[index]})")
                 for index, (label, prefixes, color) in enumerate(units)]
    pin_rows = [(pin_layers[index], f"{label} ({pin_counts[index]})")
                for index, (label, prefixes, color) in enumerate(level["pins"])]
    plan_rows = [(sram, "SRAM macro")]
    if level["band"]:
        plan_rows += [(block, "partition"), (fence, "fence region"), (blocked, "soft blockage"), (eco, "ECO band")]
    else:
        plan_rows += [(blocked, "soft blockage")]
    plan_rows += [(unit_layers[(0, False)], "sparse tile")]

    if level["legend"] == "below":
        heading(legend_x, legend_y, title)
        top = legend_y - 1.6 * row
        half = (len(unit_rows) + 1) // 2
        width = column(unit_rows)
        heading(legend_x, top, "cells by unit")
        for index, (layer, words) in enumerate(unit_rows):
            entry(legend_x + (index // half) * (width + gap), top - (1.2 + index % half) * row, layer, words)
        x = legend_x + 2 * (width + gap) + gap
        for words, rows in (("pins", pin_rows), ("floorplan", plan_rows)):
            heading(x, top, words)
            for index, (layer, label) in enumerate(rows):
                entry(x, top - (1.2 + index) * row, layer, label)
            x += column(rows) + 2 * gap
        bottom = top - (1.2 + max(half, len(pin_rows), len(plan_rows))) * row
        view_box = (die[0] - MARGIN_PX * scale, bottom - MARGIN_PX * scale,
                    die[0] - MARGIN_PX * scale + args.width * scale, die[3] + MARGIN_PX * scale)
    else:
        heading(legend_x, legend_y, design.design)
        heading(legend_x, legend_y - row, f"{width_um:.2f} x {height_um:.2f} um")
        y = legend_y - 2.8 * row
        for words, rows in (("cells by unit", unit_rows), ("pins", pin_rows), ("floorplan", plan_rows)):
            heading(legend_x, y, words)
            for index, (layer, label) in enumerate(rows):
                entry(legend_x, y - (1.2 + index) * row, layer, label)
            y -= (len(rows) + 2.6) * row
        right = legend_x + max(column(rows) for rows in (unit_rows, pin_rows, plan_rows)) + MARGIN_PX * scale
        view_box = (die[0] - MARGIN_PX * scale, die[1] - MARGIN_PX * scale,
                    right, die[3] + MARGIN_PX * scale)
    pixels_x = round((view_box[2] - view_box[0]) / scale)
    pixels_y = round((view_box[3] - view_box[1]) / scale)
    picture.save(args.out, view_box, pixels_x, pixels_y)
    if not os.path.isfile(args.out):
        raise LayoutError(f"no picture written to {args.out}")
    named = sum(1 for name in labels if unit_of(name, level["units"]) is not None)
    print(f"{args.out}: {pixels_x} x {pixels_y} px, {len(labels)} cells, {named} by name, "
          f"{counts[len(units) - 1]} left unassigned, {sum(pin_counts.values())} pins")


# =============================================================================
# Main
# =============================================================================

def main():
    parser = argparse.ArgumentParser(description="Floorplan picture of a routed level from its DEF and LEFs")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--config", help="flow settings, for an ECO band that is not in the DEF")
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=1000, help="picture width, legend below")
    parser.add_argument("--height", type=int, default=1000, help="picture height, legend to the right")
    args = parser.parse_args()
    try:
        draw(args)
    except LayoutError as error:
        print(f"layout_picture: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
