#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# test_model.py  Hand-computed checks of the reference model
# -----------------------------------------------------------------------------

import random
import sys
import traceback
from pathlib import Path

import numpy as np

sys.path.insert(0, str(Path(__file__).resolve().parent))

from mci_model import (Box, Descriptor, FrameConfig, Node, Window,  # noqa: E402
                       band_box, cell_box, clamp_spread, pack_node,
                       pixel_position, plan_cell, run_frame, unpack_descriptor,
                       unpack_node, warp_node, weight_b)


def make_config(width, height, phase):
    return FrameConfig(width=width, height=height, phase=phase,
                       ref_a_base=0x000000, ref_a_stride=4 * width,
                       ref_b_base=0x100000, ref_b_stride=4 * width,
                       out_base=0x200000, out_stride=4 * width)


def uniform_nodes(width, height, vb=(0, 0), vf=(0, 0), conf=255):
    count = (width // 16 + 1) * (height // 16 + 1)
    word = pack_node(Node(vb[0], vb[1], vf[0], vf[1], conf))
    return [word] * count


def random_texels(width, height, seed):
    rng = np.random.default_rng(seed)
    return rng.integers(0, 1 << 32, size=(height, width), dtype=np.uint64).astype(np.uint32)


def texel(c0, c1=0, c2=0):
    return c0 | (c1 << 10) | (c2 << 20)


def cell_corners(i, j, phase, moved):
    """Warped corners of cell (i, j) with some nodes moved, per reference."""
    grid = {}
    for dj in (0, 1):
        for di in (0, 1):
            node = moved.get((i + di, j + dj), Node(0, 0, 0, 0, 255))
            grid[(di, dj)] = warp_node(i + di, j + dj, node, phase)
    order = ((0, 0), (1, 0), (0, 1), (1, 1))
    return tuple(tuple(grid[key][reference] for key in order) for reference in range(2))


# -----------------------------------------------------------------------------
# Node word and warp
# -----------------------------------------------------------------------------

def test_node_word():
    node = Node(vb_x=-8192, vb_y=8191, vf_x=-1, vf_y=5, conf=200)
    word = pack_node(node)
    assert word & 0x3FFF == 0x2000
    assert (word >> 14) & 0x3FFF == 0x1FFF
    assert (word >> 28) & 0x3FFF == 0x3FFF
    assert (word >> 56) == 200
    assert unpack_node(word) == node


def test_warp_floor():
    # (-1 * 1) >>> 4 is -1, not 0
    node = Node(-1, 1, 8191, -8192, 0)
    position_a, position_b = warp_node(3, 2, node, 1)
    assert position_a == (3 * 1024 - 1, 2 * 1024 + 0)
    assert position_b == (3 * 1024 + (8191 * 255 >> 4), 2 * 1024 + (-8192 * 255 >> 4))
    assert warp_node(0, 0, Node(8191, -8192, -8192, 8191, 0), 255)[0] == (130544, -130560)
    assert warp_node(0, 0, Node(0, 0, -8192, 8191, 0), 0)[1] == (-131072, 131056)


# -----------------------------------------------------------------------------
# Zero motion
# -----------------------------------------------------------------------------

def test_zero_motion_reproduces_reference_a():
    width, height = 128, 32
    ref_a = random_texels(width, height, 1)
    ref_b = random_texels(width, height, 2)
    assert np.any(ref_a >> 30)
    result = run_frame(make_config(width, height, 0), uniform_nodes(width, height),
                       ref_a, ref_b)
    assert np.array_equal(result.pixels, ref_a & 0x3FFFFFFF)
    assert result.clamp_count == 0
    assert result.band_count == 0
    assert len(result.descriptors) == (width // 16) * (height // 16)
    assert all(descriptor.weight_b == 0 for descriptor in result.descriptors)


# -----------------------------------------------------------------------------
# Texel and fraction
# -----------------------------------------------------------------------------

def test_known_texel_and_fraction():
    # vb = (6, -2) at PHASE 128 moves every node by (48, -16) in 1/64 pixel.
    # Pixel (5, 3) then has Q = (5888, 2816), so X = 5, fx = 12, Y = 2, fy = 12.
    width, height = 64, 16
    phase = 128
    corners = cell_corners(0, 0, phase, {(i, j): Node(6, -2, 0, 0, 255)
                                         for i in (0, 1) for j in (0, 1)})
    assert pixel_position(corners[0], 5, 3) == (5888, 2816)
    assert pixel_position(corners[0], 5, 0) == (5888, -256)

    ref_a = np.zeros((height, width), dtype=np.uint32)
    ref_b = np.zeros((height, width), dtype=np.uint32)
    ref_a[2, 5] = texel(100, 1023)
    ref_a[2, 6] = texel(200, 1023)
    ref_a[3, 5] = texel(300, 1023)
    ref_a[3, 6] = texel(405, 1023)
    ref_b[3, 5] = texel(51, 0, 7)

    # Row -1 clamps to row 0, so both footprint rows are row 0.
    ref_a[0, 5] = texel(10)
    ref_a[0, 6] = texel(31)

    nodes = uniform_nodes(width, height, vb=(6, -2))
    result = run_frame(make_config(width, height, phase), nodes, ref_a, ref_b)

    # c0: h0 = 100*4 + 200*12 = 2800, h1 = 300*4 + 405*12 = 6060,
    # bilA = (2800*4 + 6060*12 + 128) >> 8 = 328, weight 128,
    # out = (328*128 + 51*128 + 128) >> 8 = 190
    # c1: bilA = 1023, out = (1023*128 + 0*128 + 128) >> 8 = 512
    # c2: out = (0*128 + 7*128 + 128) >> 8 = 4
    assert result.descriptors[0].weight_b == 128
    assert result.pixels[3, 5] == texel(190, 512, 4)

    # Pixel (5, 0): h0 = h1 = 10*4 + 31*12 = 412,
    # bilA = (412*16 + 128) >> 8 = 26, out = (26*128 + 128) >> 8 = 13
    assert result.pixels[0, 5] == texel(13)


# -----------------------------------------------------------------------------
# Clamp rules
# -----------------------------------------------------------------------------

def test_frame_edge_clamp():
    # A and B both move 5 pixels and hold the same texels, so every output
    # pixel equals its reference texel at the clamped position.
    width, height = 64, 32
    texels = random_texels(width, height, 3)
    stripped = texels & 0x3FFFFFFF
    rows = np.arange(height)[:, None]
    columns = np.arange(width)[None, :]
    for motion, shift in ((-40, -5), (40, 5)):
        nodes = uniform_nodes(width, height, vb=(motion, motion), vf=(motion, motion))
        result = run_frame(make_config(width, height, 128), nodes, texels, texels)
        source_y = np.clip(rows + shift, 0, height - 1)
        source_x = np.clip(columns + shift, 0, width - 1)
        assert np.array_equal(result.pixels, stripped[source_y, source_x])

    # Top left cell box is clamped to x 0..11, y 0..11: one line column.
    nodes = uniform_nodes(width, height, vb=(-40, -40))
    result = run_frame(make_config(width, height, 128), nodes, texels, texels)
    assert result.descriptors[0].boxes[0] == Box(0, 11, 0, 11)
    assert result.lines[0][:12] == [y * 4 * width for y in range(12)]


def test_spread_clamp():
    # Offsets of 16 pixels are cut to 15 in x and 11 in y as well.
    corners = ((0, 0), (1024, 0), (0, 1024), (1024 + 130544, 1024))
    assert clamp_spread(corners) == ((0, 0), (960, 0), (0, 704), (960, 704))
    corners = ((100, 100), (1060, 804), (-861, -605), (1061, 805))
    assert clamp_spread(corners) == ((100, 100), (1060, 804), (-860, -604), (1060, 804))

    # A node moved 2040 pixels at PHASE 255 clamps both its cells, in A only
    width, height = 128, 16
    nodes = uniform_nodes(width, height)
    nodes[10] = pack_node(Node(8191, 0, 0, 0, 255))
    texels = random_texels(width, height, 4)
    result = run_frame(make_config(width, height, 255), nodes, texels, texels)
    assert result.clamp_count == 2
    assert result.band_count == 0
    fields = {descriptor.cell_x: descriptor.fields() for descriptor in result.descriptors}
    assert fields[0]["a_ux_x"] == 960
    assert fields[0]["a_ly_y"] == 704
    assert fields[0]["a_uy_x"] == 0
    assert fields[0]["a_lx_x"] == 960
    assert fields[0]["b_ux_x"] == 1024
    assert fields[0]["b_ly_y"] == 1024
    assert fields[1]["a_ly_x"] == 960
    assert fields[1]["a_base_x"] == 16 * 1024
    assert all(descriptor.boxes[0].fits() for descriptor in result.descriptors)


# -----------------------------------------------------------------------------
# Fit limits
# -----------------------------------------------------------------------------

def test_fit_limit_boxes():
    assert Box(0, 47, 0, 23).fits()
    assert not Box(0, 48, 0, 23).fits()
    assert Box(15, 47, 0, 23).fits()
    assert not Box(15, 48, 0, 23).fits()
    assert Box(16, 63, 0, 23).fits()
    assert not Box(0, 47, 0, 24).fits()
    assert Box(0, 47, 8, 31).fits()
    assert not Box(0, 47, 7, 31).fits()


def test_fit_limit_nodes():
    # At PHASE 128 a vector of q quarter pixels moves a node by q/8 pixels.
    # Cell (2, 1) of a 256 x 64 frame, one node moved per case. A node that
    # alone pushes the box past three line columns also does so in band 15 or
    # band 0, so those cells are clamped.
    width, height, phase = 256, 64, 128
    cases = (
        ((3, 2), Node(273, 0, 0, 0, 255), 0, "cell"),
        ((3, 2), Node(274, 0, 0, 0, 255), 0, "clamp"),
        ((2, 2), Node(0, 0, -136, 0, 255), 1, "cell"),
        ((2, 2), Node(0, 0, -137, 0, 255), 1, "clamp"),
        ((3, 2), Node(0, 68, 0, 0, 255), 0, "cell"),
        ((3, 2), Node(0, 69, 0, 0, 255), 0, "bands"),
        ((2, 1), Node(0, 0, 0, -64, 255), 1, "cell"),
        ((2, 1), Node(0, 0, 0, -65, 255), 1, "bands"),
        ((3, 1), Node(0, 0, 0, -59, 255), 1, "cell"),
        ((3, 1), Node(0, 0, 0, -60, 255), 1, "bands"),
        ((3, 2), Node(288, 0, 0, 0, 255), 0, "clamp"),
        ((3, 2), Node(0, 224, 0, 0, 255), 0, "clamp"),
    )
    for position, node, reference, kind in cases:
        corners = cell_corners(2, 1, phase, {position: node})
        plan = plan_cell(corners, width, height)
        assert plan.kind == kind, (position, node, plan.kind)
        inside = cell_box(corners[reference], width, height).fits()
        assert inside == (kind == "cell"), (position, node)

    # 274 gives x 32..80 (line columns 2 to 5) in the cell box and in band 15
    corners = cell_corners(2, 1, phase, {(3, 2): Node(274, 0, 0, 0, 255)})
    assert cell_box(corners[0], width, height) == Box(32, 80, 16, 32)
    assert band_box(corners[0], 15, width, height) == Box(32, 80, 31, 32)

    # 69 gives rows 16..40 in the cell box and at most 10 rows in a band
    corners = cell_corners(2, 1, phase, {(3, 2): Node(0, 69, 0, 0, 255)})
    assert cell_box(corners[0], width, height) == Box(32, 48, 16, 40)
    assert band_box(corners[0], 15, width, height) == Box(32, 48, 31, 40)


def test_exact_cell_box():
    # A pan of (-0.5, -0.5) pixels puts N00 of cell (2, 1) at (2016, 992).
    # The box is 17 texels from x 31 and spans line columns 1 and 2. A box
    # taken over the nodes would end at x 48, one texel and one column more.
    width, height, phase = 256, 64, 128
    pan = {(i, j): Node(-4, -4, 0, 0, 255) for i in (2, 3) for j in (1, 2)}
    corners = cell_corners(2, 1, phase, pan)
    assert corners[0][0] == (2016, 992)
    box = cell_box(corners[0], width, height)
    assert box == Box(31, 47, 15, 31)
    assert list(box.columns()) == [1, 2]
    window = Window()
    assert window.load(box) == [(x, y) for x in (2, 1) for y in range(15, 32)]

    # Every sub-pixel phase of a translation gives 17 texels and two columns
    for shift in range(-64, 64):
        corners = cell_corners(2, 1, phase, {(i, j): Node(shift, shift, 0, 0, 255)
                                             for i in (2, 3) for j in (1, 2)})
        box = cell_box(corners[0], width, height)
        assert box.x_hi - box.x_lo == 16 and box.y_hi - box.y_lo == 16, shift
        assert len(box.columns()) == 2, shift

    # A clamped cell in 1/64 pixel, N00 at (2048, 1024): offsets
    # (960, -704), (-960, 704) and (960, 704) after the clamp. The corner
    # pixels are at x 18368 to 47168 and y 5824 to 26944 in 1/1024 pixel.
    corners = ((2048, 1024), (3548, 124), (848, 1824), (5048, 4024))
    clamped = clamp_spread(corners)
    assert clamped == ((2048, 1024), (3008, 320), (1088, 1728), (3008, 1728))
    assert pixel_position(clamped, 15, 0) == (47168, 5824)
    assert pixel_position(clamped, 0, 15) == (18368, 26944)
    box = cell_box(clamped, width, height)
    assert box == Box(17, 47, 5, 27)
    assert box.fits()
    plan = plan_cell((corners, corners), width, height)
    assert plan.kind == "clamp"
    assert plan.segments[0][2] == [box, box]


def test_clamped_cell_always_fits():
    # The widest clamped spread at every N00 phase within one line column in
    # x and one texel in y, in 1/64 pixel. Spans stay at 30 texels in x
    # (three line columns at most) and 23 rows.
    width, height = 256, 256
    widest_x = 0
    widest_y = 0
    for base_x in range(4096, 5120):
        for base_y in range(4096, 4160, 7):
            n00 = (base_x, base_y)
            corners = (n00,
                       (base_x + 5000, base_y - 5000),
                       (base_x - 5000, base_y + 5000),
                       (base_x + 5000, base_y + 5000))
            box = cell_box(clamp_spread(corners), width, height)
            assert box.fits(), (n00, box)
            widest_x = max(widest_x, box.x_hi - box.x_lo)
            widest_y = max(widest_y, box.rows())
    assert widest_x == 30
    assert widest_y == 23


# -----------------------------------------------------------------------------
# Weight
# -----------------------------------------------------------------------------

def test_weight_formula():
    for phase in (0, 77, 128, 255):
        assert weight_b(phase, 0) == 128
    assert weight_b(0, 255) == 0
    assert weight_b(96, 255) == 96
    assert weight_b(128, 255) == 128
    assert weight_b(255, 255) == 254
    assert weight_b(77, 100) == 108

    # The cell takes the least confidence of its four nodes
    width, height = 64, 32
    nodes = uniform_nodes(width, height)
    nodes[6] = pack_node(Node(0, 0, 0, 0, 0))
    texels = random_texels(width, height, 5)
    result = run_frame(make_config(width, height, 255), nodes, texels, texels)
    weights = {(d.cell_x, d.cell_y): d.weight_b for d in result.descriptors}
    assert weights == {(0, 0): 128, (1, 0): 128, (2, 0): 254, (3, 0): 254,
                       (0, 1): 128, (1, 1): 128, (2, 1): 254, (3, 1): 254}


# -----------------------------------------------------------------------------
# Descriptor and window
# -----------------------------------------------------------------------------

def test_descriptor_layout():
    corners = (((-5, 7), (1019, 8), (-1, 1031), (1020, 1032)),
               ((10, 20), (1034, 20), (10, 1044), (1034, 1044)))
    descriptor = Descriptor(kind="cell", partition=0, cell_x=0, cell_y=0,
                            row_first=3, row_last=9, corners=corners, boxes=(),
                            weight_b=0xA5, fence_a=0xFFFF, fence_b=0x1234,
                            x_max=7679, y_max=4319)
    word = descriptor.pack()
    assert word & ((1 << 25) - 1) == (16 * -5) & ((1 << 25) - 1)
    assert (word >> 50) & 0xFFFFF == 1024
    assert (word >> 130) & 0xFFFFF == 1021
    assert (word >> 210) & ((1 << 25) - 1) == 160
    assert (word >> 420) & 0xFFFF == 0xFFFF
    assert (word >> 436) & 0xFFFF == 0x1234
    assert (word >> 452) & 0xFF == 0xA5
    assert (word >> 460) & 0xF == 3
    assert (word >> 464) & 0xF == 9
    assert (word >> 468) & 0x1FFF == 7679
    assert (word >> 481) & 0x1FFF == 4319
    assert word >> 494 == 0
    assert unpack_descriptor(word) == descriptor.fields()
    assert descriptor.flits()[7] == word >> 448


def test_prefetch_window():
    window = Window()
    assert window.load(Box(0, 40, 0, 17)) == [(x, y) for x in (2, 1, 0) for y in range(18)]
    assert window.load(Box(16, 63, 0, 17)) == [(3, y) for y in range(18)]
    assert window.load(Box(16, 63, 10, 27)) == [(x, y) for x in (3, 2, 1) for y in range(18, 28)]

    # Column 1 holds rows 0 to 27, so rows 28 to 31 are free and go first
    held = [*range(16, 28), *range(32, 40)]
    assert window.load(Box(16, 20, 16, 39)) == [(1, y) for y in (*range(28, 32), *held)]
    assert window.load(Box(64, 70, 0, 3)) == [(4, y) for y in range(4)]
    assert window.requested == 54 + 18 + 30 + 24 + 4
    assert window.entries == [(4, 0, 3), (1, 16, 39), (2, 0, 27), (3, 0, 27)]


def test_scalar_pixels():
    # Pixel by pixel, in plain integers, against the frame result
    width, height, phase = 64, 32, 200
    rng = random.Random(8)
    nodes = [pack_node(Node(rng.randint(-300, 300), rng.randint(-300, 300),
                            rng.randint(-300, 300), rng.randint(-300, 300),
                            rng.randint(0, 255)))
             for _ in range((width // 16 + 1) * (height // 16 + 1))]
    references = (random_texels(width, height, 9), random_texels(width, height, 10))
    result = run_frame(make_config(width, height, phase), nodes, *references)
    assert result.clamp_count + result.band_count > 0

    def component(reference, x, y, index):
        x = min(max(x, 0), width - 1)
        y = min(max(y, 0), height - 1)
        return (int(references[reference][y, x]) >> (10 * index)) & 0x3FF

    for descriptor in result.descriptors:
        for v in range(descriptor.row_first, descriptor.row_last + 1):
            for u in range(16):
                x = 16 * descriptor.cell_x + u
                y = 16 * descriptor.cell_y + v
                expected = 0
                for index in range(3):
                    bil = []
                    for reference in range(2):
                        q_x, q_y = pixel_position(descriptor.corners[reference], u, v)
                        column, fx = q_x >> 10, (q_x >> 6) & 15
                        row, fy = q_y >> 10, (q_y >> 6) & 15
                        h0 = (component(reference, column, row, index) * (16 - fx)
                              + component(reference, column + 1, row, index) * fx)
                        h1 = (component(reference, column, row + 1, index) * (16 - fx)
                              + component(reference, column + 1, row + 1, index) * fx)
                        bil.append((h0 * (16 - fy) + h1 * fy + 128) >> 8)
                    weight = descriptor.weight_b
                    out = (bil[0] * (256 - weight) + bil[1] * weight + 128) >> 8
                    expected |= out << (10 * index)
                assert int(result.pixels[y, x]) == expected, (x, y)


def test_window_row_change():
    # A partition leaves a cell row at line columns 16 and 17, rows 1 to 17,
    # and starts the next one at columns 0 and 1, rows 17 to 33. Each slot
    # holds rows 1 to 17, so rows 18 to 32 are requested before rows 17 and
    # 33, and column 1 before column 0.
    window = Window()
    window.load(Box(256, 272, 1, 17))
    assert window.entries[0] == (16, 1, 17)
    assert window.entries[1] == (17, 1, 17)
    order = [*range(18, 33), 17, 33]
    assert window.load(Box(0, 16, 17, 33)) == [(x, y) for x in (1, 0) for y in order]
    assert window.requested == 34 + 34
    assert window.entries[:2] == [(0, 17, 33), (1, 17, 33)]


def test_window_hull_limit():
    # A hull of 32 rows extends the column, one of 33 reloads the box rows.
    window = Window()
    assert window.load(Box(0, 15, 0, 17)) == [(0, y) for y in range(18)]
    assert window.load(Box(0, 15, 8, 31)) == [(0, y) for y in range(18, 32)]
    assert window.entries[0] == (0, 0, 31)
    assert window.load(Box(0, 15, 9, 32)) == [(0, y) for y in range(9, 33)]
    assert window.entries[0] == (0, 9, 32)


def test_footprints_resident():
    # Every footprint texel of every descriptor row is in the window once the
    # descriptor's lines are loaded.
    width, height, phase = 256, 48, 77
    rng = random.Random(7)
    nodes = [pack_node(Node(rng.randint(-64, 64), rng.randint(-64, 64),
                            rng.randint(-64, 64), rng.randint(-64, 64), 255))
             for _ in range((width // 16 + 1) * (height // 16 + 1))]
    texels = random_texels(width, height, 6)
    result = run_frame(make_config(width, height, phase), nodes, texels, texels)
    assert result.band_count > 0

    windows = {}
    for descriptor in result.descriptors:
        for reference in range(2):
            window = windows.setdefault((descriptor.partition, reference), Window())
            window.load(descriptor.boxes[reference])
            fence = (descriptor.fence_a, descriptor.fence_b)[reference]
            assert fence == window.requested
            for v in range(descriptor.row_first, descriptor.row_last + 1):
                for u in range(16):
                    q_x, q_y = pixel_position(descriptor.corners[reference], u, v)
                    for x in (q_x >> 10, (q_x >> 10) + 1):
                        for y in (q_y >> 10, (q_y >> 10) + 1):
                            x = min(max(x, 0), width - 1)
                            y = min(max(y, 0), height - 1)
                            entry = window.entries[(x // 16) % 4]
                            assert entry is not None and entry[0] == x // 16
                            assert entry[1] <= y <= entry[2]


# -----------------------------------------------------------------------------
# Runner
# -----------------------------------------------------------------------------

def main():
    tests = [(name, item) for name, item in globals().items()
             if name.startswith("test_") and callable(item)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failures += 1
            print(f"FAIL {name}")
            traceback.print_exc()
        else:
            print(f"PASS {name}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
