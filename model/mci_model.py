# -----------------------------------------------------------------------------
# mci_model.py  Bit-exact reference model of Anser-MCI
# -----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

CELL_SIZE      = 16
PARTITIONS     = 4
LINE_TEXELS    = 16
LINE_BYTES     = 64
WINDOW_SLOTS   = 4
WINDOW_ROWS    = 32
FIT_COLUMNS    = 3
FIT_ROWS       = 24
SPREAD_X       = 960
SPREAD_Y       = 704
COMPONENT_MASK = 0x3FF
VECTOR_MIN     = -8192
VECTOR_MAX     = 8191


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def limit(value, low, high):
    return max(low, min(high, value))


# -----------------------------------------------------------------------------
# Node word
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Node:
    vb_x: int
    vb_y: int
    vf_x: int
    vf_y: int
    conf: int


def unpack_node(word):
    return Node(vb_x=to_signed(word, 14),
                vb_y=to_signed(word >> 14, 14),
                vf_x=to_signed(word >> 28, 14),
                vf_y=to_signed(word >> 42, 14),
                conf=(word >> 56) & 0xFF)


def pack_node(node):
    vectors = (node.vb_x, node.vb_y, node.vf_x, node.vf_y)
    for value in vectors:
        if not VECTOR_MIN <= value <= VECTOR_MAX:
            raise ValueError(f"vector component {value} out of 14-bit range")
    if not 0 <= node.conf <= 255:
        raise ValueError(f"confidence {node.conf} out of range")
    word = 0
    for index, value in enumerate(vectors):
        word |= (value & 0x3FFF) << (14 * index)
    return word | (node.conf << 56)


# -----------------------------------------------------------------------------
# Warp and weight
# -----------------------------------------------------------------------------

def warp_node(i, j, node, phase):
    """Node (i, j) warped into A and B, each (x, y) in 1/64 pixel."""
    a_x = 1024 * i + ((node.vb_x * phase) >> 4)
    a_y = 1024 * j + ((node.vb_y * phase) >> 4)
    b_x = 1024 * i + ((node.vf_x * (256 - phase)) >> 4)
    b_y = 1024 * j + ((node.vf_y * (256 - phase)) >> 4)
    return (a_x, a_y), (b_x, b_y)


def weight_b(phase, conf):
    return (phase * conf + 128 * (256 - conf)) >> 8


# -----------------------------------------------------------------------------
# Pixel positions
# -----------------------------------------------------------------------------

# Corners are (N00, N10, N01, N11), each (x, y) in 1/64 pixel. Positions Q are
# in 1/1024 pixel.

def triangle_steps(corners, upper):
    n00, n10, n01, n11 = corners
    if upper:
        step_u = (n10[0] - n00[0], n10[1] - n00[1])
        step_v = (n11[0] - n10[0], n11[1] - n10[1])
    else:
        step_u = (n11[0] - n01[0], n11[1] - n01[1])
        step_v = (n01[0] - n00[0], n01[1] - n00[1])
    return step_u, step_v


def pixel_position(corners, u, v):
    n00 = corners[0]
    step_u, step_v = triangle_steps(corners, u >= v)
    q_x = 16 * n00[0] + u * step_u[0] + v * step_v[0]
    q_y = 16 * n00[1] + u * step_u[1] + v * step_v[1]
    return q_x, q_y


def cell_positions(corners):
    """Q.x and Q.y of every pixel of a cell, as 16 x 16 arrays indexed [v, u]."""
    n00 = corners[0]
    u = np.arange(CELL_SIZE, dtype=np.int64)[None, :]
    v = np.arange(CELL_SIZE, dtype=np.int64)[:, None]
    upper = u >= v
    upper_u, upper_v = triangle_steps(corners, True)
    lower_u, lower_v = triangle_steps(corners, False)
    axes = []
    for k in range(2):
        q_upper = 16 * n00[k] + u * upper_u[k] + v * upper_v[k]
        q_lower = 16 * n00[k] + u * lower_u[k] + v * lower_v[k]
        axes.append(np.where(upper, q_upper, q_lower).astype(np.int64))
    return axes[0], axes[1]


# -----------------------------------------------------------------------------
# Boxes, fit and spread clamp
# -----------------------------------------------------------------------------

@dataclass(frozen=True)
class Box:
    x_lo: int
    x_hi: int
    y_lo: int
    y_hi: int

    def columns(self):
        return range(self.x_lo // LINE_TEXELS, self.x_hi // LINE_TEXELS + 1)

    def rows(self):
        return self.y_hi - self.y_lo + 1

    # The fit is judged on the box after the frame clamp, and a box of
    # y_hi - y_lo + 1 rows spans that many rows.
    def fits(self):
        column_span = self.x_hi // LINE_TEXELS - self.x_lo // LINE_TEXELS
        return column_span < FIT_COLUMNS and self.rows() <= FIT_ROWS


def span_box(points, shift, width, height):
    xs = [point[0] for point in points]
    ys = [point[1] for point in points]
    return Box(x_lo=limit(min(xs) >> shift, 0, width - 1),
               x_hi=limit((max(xs) >> shift) + 1, 0, width - 1),
               y_lo=limit(min(ys) >> shift, 0, height - 1),
               y_hi=limit((max(ys) >> shift) + 1, 0, height - 1))


def cell_box(corners, width, height):
    # Corner pixels (0, 0), (15, 0), (0, 15) and (15, 15), which are 16 N00
    # and N00 + 15 N for the other three nodes
    points = [pixel_position(corners, u, v) for u, v in ((0, 0), (15, 0), (0, 15), (15, 15))]
    return span_box(points, 10, width, height)


def band_box(corners, v, width, height):
    # Each pixel takes its own triangle. At v = 0 pixel u = 0 is on the
    # diagonal, where both triangles give the same position. Point
    # u = max(v - 1, 0) lies on the line through u = 0 and u = v, so it never
    # widens the box.
    points = [pixel_position(corners, u, v) for u in (0, max(v - 1, 0), v, 15)]
    return span_box(points, 10, width, height)


def clamp_spread(corners):
    n00 = corners[0]

    def pull(node):
        return (n00[0] + limit(node[0] - n00[0], -SPREAD_X, SPREAD_X),
                n00[1] + limit(node[1] - n00[1], -SPREAD_Y, SPREAD_Y))

    return (n00, pull(corners[1]), pull(corners[2]), pull(corners[3]))


@dataclass
class CellPlan:
    kind: str
    corners: tuple
    segments: list


def plan_cell(corners, width, height):
    """Choose cell, bands or clamp. corners holds one corner set per reference."""
    boxes = [cell_box(reference, width, height) for reference in corners]
    if all(box.fits() for box in boxes):
        return CellPlan("cell", corners, [(0, 15, boxes)])

    # Bands carry band boxes in both references, also in one whose cell box fits
    bands = []
    for v in range(CELL_SIZE):
        band_boxes = [band_box(reference, v, width, height) for reference in corners]
        bands.append((v, v, band_boxes))
    if all(box.fits() for _, _, band_boxes in bands for box in band_boxes):
        return CellPlan("bands", corners, bands)

    # A reference whose cell box already fits keeps its corners.
    clamped = tuple(reference if box.fits() else clamp_spread(reference)
                    for reference, box in zip(corners, boxes))
    boxes = [cell_box(reference, width, height) for reference in clamped]
    if not all(box.fits() for box in boxes):
        raise AssertionError("clamped cell does not fit")
    return CellPlan("clamp", clamped, [(0, 15, boxes)])


# -----------------------------------------------------------------------------
# Prefetch window
# -----------------------------------------------------------------------------

# One window per partition and reference. Each slot column keeps its line
# column tag and the resident row range. A box row range that keeps the hull
# within 32 rows extends the column, and any other one reloads the box rows.
# Columns are taken from the highest down. A reload requests first the rows
# whose slots the old entry does not hold, then the rest.
class Window:
    def __init__(self):
        self.entries = [None] * WINDOW_SLOTS
        self.requested = 0

    def load(self, box):
        lines = []
        for column in reversed(box.columns()):
            slot = column % WINDOW_SLOTS
            entry = self.entries[slot]
            if entry is not None and entry[0] == column:
                row_lo = min(entry[1], box.y_lo)
                row_hi = max(entry[2], box.y_hi)
                if row_hi - row_lo + 1 <= WINDOW_ROWS:
                    for y in range(row_lo, row_hi + 1):
                        if y < entry[1] or y > entry[2]:
                            lines.append((column, y))
                    self.entries[slot] = (column, row_lo, row_hi)
                    continue
            rows = range(box.y_lo, box.y_hi + 1)
            if entry is None:
                held = []
            else:
                resident = entry[2] - entry[1] + 1
                held = [y for y in rows if (y - entry[1]) % WINDOW_ROWS < resident]
            lines.extend((column, y) for y in rows if y not in held)
            lines.extend((column, y) for y in held)
            self.entries[slot] = (column, box.y_lo, box.y_hi)
        self.requested += len(lines)
        return lines


# -----------------------------------------------------------------------------
# Descriptor
# -----------------------------------------------------------------------------

# Name, low bit, width, signed
DESCRIPTOR_LAYOUT = (
    ("a_base_x",    0, 25, True),
    ("a_base_y",   25, 25, True),
    ("a_ux_x",     50, 20, True),
    ("a_ux_y",     70, 20, True),
    ("a_uy_x",     90, 20, True),
    ("a_uy_y",    110, 20, True),
    ("a_lx_x",    130, 20, True),
    ("a_lx_y",    150, 20, True),
    ("a_ly_x",    170, 20, True),
    ("a_ly_y",    190, 20, True),
    ("b_base_x",  210, 25, True),
    ("b_base_y",  235, 25, True),
    ("b_ux_x",    260, 20, True),
    ("b_ux_y",    280, 20, True),
    ("b_uy_x",    300, 20, True),
    ("b_uy_y",    320, 20, True),
    ("b_lx_x",    340, 20, True),
    ("b_lx_y",    360, 20, True),
    ("b_ly_x",    380, 20, True),
    ("b_ly_y",    400, 20, True),
    ("fence_a",   420, 16, False),
    ("fence_b",   436, 16, False),
    ("weight_b",  452,  8, False),
    ("row_first", 460,  4, False),
    ("row_last",  464,  4, False),
    ("x_max",     468, 13, False),
    ("y_max",     481, 13, False),
)


@dataclass
class Descriptor:
    kind: str
    partition: int
    cell_x: int
    cell_y: int
    row_first: int
    row_last: int
    corners: tuple
    boxes: tuple
    weight_b: int
    fence_a: int
    fence_b: int
    x_max: int
    y_max: int

    def fields(self):
        values = {}
        for prefix, corners in zip("ab", self.corners):
            n00, n10, n01, n11 = corners
            values[prefix + "_base_x"] = 16 * n00[0]
            values[prefix + "_base_y"] = 16 * n00[1]
            values[prefix + "_ux_x"] = n10[0] - n00[0]
            values[prefix + "_ux_y"] = n10[1] - n00[1]
            values[prefix + "_uy_x"] = n11[0] - n10[0]
            values[prefix + "_uy_y"] = n11[1] - n10[1]
            values[prefix + "_lx_x"] = n11[0] - n01[0]
            values[prefix + "_lx_y"] = n11[1] - n01[1]
            values[prefix + "_ly_x"] = n01[0] - n00[0]
            values[prefix + "_ly_y"] = n01[1] - n00[1]
        values["fence_a"] = self.fence_a
        values["fence_b"] = self.fence_b
        values["weight_b"] = self.weight_b
        values["row_first"] = self.row_first
        values["row_last"] = self.row_last
        values["x_max"] = self.x_max
        values["y_max"] = self.y_max
        return values

    def pack(self):
        values = self.fields()
        word = 0
        for name, low, bits, signed in DESCRIPTOR_LAYOUT:
            value = values[name]
            if signed:
                in_range = -(1 << (bits - 1)) <= value < (1 << (bits - 1))
            else:
                in_range = 0 <= value < (1 << bits)
            if not in_range:
                raise ValueError(f"{name} = {value} does not fit {bits} bits")
            word |= (value & ((1 << bits) - 1)) << low
        return word

    def flits(self):
        word = self.pack()
        return [(word >> (64 * k)) & ((1 << 64) - 1) for k in range(8)]


def unpack_descriptor(word):
    values = {}
    for name, low, bits, signed in DESCRIPTOR_LAYOUT:
        value = (word >> low) & ((1 << bits) - 1)
        values[name] = to_signed(value, bits) if signed else value
    return values


# -----------------------------------------------------------------------------
# Bilinear and temporal blend
# -----------------------------------------------------------------------------

def bilinear(texels, q_x, q_y):
    """Per component bilinear result of positions q_x, q_y (1/1024 pixel)."""
    height, width = texels.shape
    q_x = np.asarray(q_x, dtype=np.int64)
    q_y = np.asarray(q_y, dtype=np.int64)
    column = q_x >> 10
    row = q_y >> 10
    fx = (q_x >> 6) & 15
    fy = (q_y >> 6) & 15
    x0 = np.clip(column, 0, width - 1)
    x1 = np.clip(column + 1, 0, width - 1)
    y0 = np.clip(row, 0, height - 1)
    y1 = np.clip(row + 1, 0, height - 1)
    wide = texels.astype(np.int64)
    results = []
    for shift in (0, 10, 20):
        component = (wide >> shift) & COMPONENT_MASK
        h0 = component[y0, x0] * (16 - fx) + component[y0, x1] * fx
        h1 = component[y1, x0] * (16 - fx) + component[y1, x1] * fx
        results.append((h0 * (16 - fy) + h1 * fy + 128) >> 8)
    return results


def temporal_blend(bil_a, bil_b, weight):
    weight = np.asarray(weight, dtype=np.int64)
    pixel = np.zeros(np.shape(bil_a[0]), dtype=np.int64)
    for index, (value_a, value_b) in enumerate(zip(bil_a, bil_b)):
        out = (value_a * (256 - weight) + value_b * weight + 128) >> 8
        pixel |= out << (10 * index)
    return pixel.astype(np.uint32)


# -----------------------------------------------------------------------------
# Frame
# -----------------------------------------------------------------------------

@dataclass
class FrameConfig:
    width: int
    height: int
    phase: int
    ref_a_base: int
    ref_a_stride: int
    ref_b_base: int
    ref_b_stride: int
    out_base: int
    out_stride: int


@dataclass
class FrameResult:
    pixels: np.ndarray
    clamp_count: int
    band_count: int
    descriptors: list
    lines: list


def run_frame(config, node_words, ref_a, ref_b):
    """Model one frame. node_words is in stream order, references are [y, x]."""
    width = config.width
    height = config.height
    phase = config.phase
    if width % 64 or height % 16 or not 0 <= phase <= 255:
        raise ValueError("frame size or phase outside the supported values")
    cell_columns = width // CELL_SIZE
    cell_rows = height // CELL_SIZE
    if len(node_words) != (cell_columns + 1) * (cell_rows + 1):
        raise ValueError("node count does not match the frame size")
    if ref_a.shape != (height, width) or ref_b.shape != (height, width):
        raise ValueError("reference frame shape does not match the frame size")

    # Node warp
    nodes = [[None] * (cell_columns + 1) for _ in range(cell_rows + 1)]
    for index, word in enumerate(node_words):
        j, i = divmod(index, cell_columns + 1)
        node = unpack_node(word)
        nodes[j][i] = (warp_node(i, j, node, phase), node.conf)

    bases = ((config.ref_a_base, config.ref_a_stride),
             (config.ref_b_base, config.ref_b_stride))
    windows = [[Window(), Window()] for _ in range(PARTITIONS)]
    lines = [[] for _ in range(2 * PARTITIONS)]
    positions = np.zeros((2, 2, height, width), dtype=np.int64)
    weights = np.zeros((height, width), dtype=np.int64)
    descriptors = []
    clamp_count = 0
    band_count = 0

    # Setup order is (column offset, partition) within a cell row, with the
    # partition running fastest.
    share = cell_columns // PARTITIONS
    for cell_y in range(cell_rows):
        for offset in range(share):
            for partition in range(PARTITIONS):
                cell_x = partition * share + offset
                corner_nodes = (nodes[cell_y][cell_x],
                                nodes[cell_y][cell_x + 1],
                                nodes[cell_y + 1][cell_x],
                                nodes[cell_y + 1][cell_x + 1])
                corners = tuple(tuple(entry[0][reference] for entry in corner_nodes)
                                for reference in range(2))
                conf = min(entry[1] for entry in corner_nodes)
                weight = weight_b(phase, conf)

                # A cell clamped in both references counts once
                plan = plan_cell(corners, width, height)
                if plan.kind == "bands":
                    band_count += 1
                elif plan.kind == "clamp":
                    clamp_count += 1

                # Line requests and fences
                for row_first, row_last, boxes in plan.segments:
                    fences = []
                    for reference in range(2):
                        window = windows[partition][reference]
                        base, stride = bases[reference]
                        arid = 2 * partition + reference
                        for column, y in window.load(boxes[reference]):
                            lines[arid].append(base + y * stride + LINE_BYTES * column)
                        fences.append(window.requested & 0xFFFF)

                    descriptors.append(Descriptor(
                        kind=plan.kind, partition=partition, cell_x=cell_x, cell_y=cell_y,
                        row_first=row_first, row_last=row_last,
                        corners=plan.corners, boxes=tuple(boxes),
                        weight_b=weight, fence_a=fences[0], fence_b=fences[1],
                        x_max=width - 1, y_max=height - 1))

                # Pixel positions of the cell
                top = CELL_SIZE * cell_y
                left = CELL_SIZE * cell_x
                rows = slice(top, top + CELL_SIZE)
                columns = slice(left, left + CELL_SIZE)
                for reference in range(2):
                    q_x, q_y = cell_positions(plan.corners[reference])
                    positions[reference, 0, rows, columns] = q_x
                    positions[reference, 1, rows, columns] = q_y
                weights[rows, columns] = weight

    bil_a = bilinear(ref_a, positions[0, 0], positions[0, 1])
    bil_b = bilinear(ref_b, positions[1, 0], positions[1, 1])
    pixels = temporal_blend(bil_a, bil_b, weights)
    return FrameResult(pixels=pixels, clamp_count=clamp_count,
                       band_count=band_count, descriptors=descriptors,
                       lines=lines)
