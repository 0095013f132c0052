# -----------------------------------------------------------------------------
# layout_files.py  Minimal DEF and LEF readers for the checks
# -----------------------------------------------------------------------------

import gzip
import re


class LayoutError(Exception):
    pass


def _text(path):
    try:
        if str(path).endswith(".gz"):
            with gzip.open(path, "rt") as handle:
                return handle.read()
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        raise LayoutError(f"cannot read {path}: {error}")


def _section(text, name):
    match = re.search(rf"^\s*{name}\s+\d+\s*;(.*?)^\s*END\s+{name}\b", text, re.S | re.M)
    return match.group(1) if match else None


def _statements(body):
    return [part.strip() for part in body.split(";") if part.strip()]


class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}


def read_lef(paths):
    """{cell: Macro} with class, size and pin directions; sites go under SITE:name."""
    cells = {}
    for path in paths:
        text = _text(path)
        for block in re.finditer(r"^SITE\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(2))
            if size:
                site = Macro(block.group(1))
                site.kind = "SITE"
                site.width, site.height = float(size.group(1)), float(size.group(2))
                cells["SITE:" + site.name] = site
        for block in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1\b", text, re.S | re.M):
            macro = Macro(block.group(1))
            body = block.group(2)
            kind = re.search(r"^\s*CLASS\s+([^;]+);", body, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            if not kind or not size:
                raise LayoutError(f"{path}: {macro.name} has no CLASS or SIZE")
            macro.kind = kind.group(1).split()[0]
            macro.width = float(size.group(1))
            macro.height = float(size.group(2))
            for pin in re.finditer(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\b", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                macro.pins[pin.group(1)] = ((direction.group(1) if direction else "INPUT"),
                                            (use.group(1) if use else "SIGNAL"))
            cells[macro.name] = macro
    if not cells:
        raise LayoutError("no MACRO found in the LEF files")
    return cells


class Component:
    def __init__(self, name, cell, status, x, y, orient):
        self.name = name
        self.cell = cell
        self.status = status
        self.x = x
        self.y = y
        self.orient = orient


class Pin:
    def __init__(self, name):
        self.name = name
        self.net = None
        self.direction = "INPUT"
        self.use = "SIGNAL"
        self.layer = None
        self.box = None
        self.x = None
        self.y = None


class Def:
    """Die, rows, components, pins and net connections of a DEF, in microns."""

    def __init__(self, path):
        text = _text(path)
        units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
        die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
        if not units or not die:
            raise LayoutError(f"{path}: no UNITS or DIEAREA, not a DEF")
        self.dbu = int(units.group(1))
        self.die = tuple(int(value) / self.dbu for value in die.groups())
        self.design = (re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M) or [None, ""])[1]

        self.rows = []
        for row in re.finditer(r"^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\w+)\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                               text, re.M):
            site, x, y, orient, count_x, count_y, step_x, step_y = row.groups()
            self.rows.append((int(x) / self.dbu, int(y) / self.dbu, int(count_x), int(count_y),
                              int(step_x) / self.dbu, int(step_y) / self.dbu, site))

        self.components = {}
        body = _section(text, "COMPONENTS")
        if body is None:
            raise LayoutError(f"{path}: no COMPONENTS section")
        for statement in _statements(body):
            match = re.match(r"-\s+(\S+)\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise LayoutError(f"{path}: unreadable component: {statement[:80]}")
            name, cell, rest = match.groups()
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if place:
                status, x, y, orient = place.groups()
                component = Component(name, cell, status, int(x) / self.dbu, int(y) / self.dbu, orient)
            else:
                component = Component(name, cell, "UNPLACED", None, None, None)
            self.components[name] = component

        self.pins = {}
        body = _section(text, "PINS")
        if body is None:
            raise LayoutError(f"{path}: no PINS section")
        for statement in _statements(body):
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise LayoutError(f"{path}: unreadable pin: {statement[:80]}")
            pin = Pin(match.group(1))
            rest = match.group(2)
            for key, attribute in (("NET", "net"), ("DIRECTION", "direction"), ("USE", "use")):
                found = re.search(rf"\+\s+{key}\s+(\S+)", rest)
                if found:
                    setattr(pin, attribute, found.group(1))
            layer = re.search(r"\+\s+LAYER\s+(\S+)(?:\s+MASK\s+\d+)?\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            place = re.search(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", rest)
            if layer and place:
                pin.layer = layer.group(1)
                pin.box = tuple(int(value) / self.dbu for value in layer.groups()[1:])
                pin.x = int(place.group(1)) / self.dbu
                pin.y = int(place.group(2)) / self.dbu
            self.pins[pin.name] = pin

        self.nets = {}
        body = _section(text, "NETS")
        if body is None:
            raise LayoutError(f"{path}: no NETS section")
        for statement in _statements(body):
            match = re.match(r"-\s+(\S+)(.*)", statement, re.S)
            if not match:
                raise LayoutError(f"{path}: unreadable net: {statement[:80]}")
            name, rest = match.groups()
            rest = rest.split("+")[0]
            self.nets[name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest)

        special = _section(text, "SPECIALNETS") or ""
        self.special_layers = set(re.findall(r"(?:\+\s+(?:ROUTED|FIXED|SHIELD\s+\S+)|\bNEW)\s+(M\d+|V\d+)", special))
        self.wire_layers = set(re.findall(r"(?:\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)|\bNEW)\s+(M\d+)", _section(text, "NETS") or ""))

    def net_of(self):
        """{(component or PIN, pin): net}."""
        table = {}
        for net, connections in self.nets.items():
            for connection in connections:
                table[connection] = net
        return table


def box_of(component, macro):
    """Lower-left and upper-right of a placed component."""
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component.x, component.y, component.x + width, component.y + height)


def overlaps(first, second, margin=1e-6):
    return (first[0] < second[2] - margin and second[0] < first[2] - margin and
            first[1] < second[3] - margin and second[1] < first[3] - margin)


def read_settings(path):
    """The 'export NAME = value' lines of a flow config, joined over backslashes."""
    settings = {}
    text = re.sub(r"\\\n", " ", _text(path))
    for line in text.splitlines():
        match = re.match(r"^\s*(?:override\s+)?(?:export\s+)?([A-Z][A-Z0-9_]*)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings
