import random

import pytest

from registers import FrameConfig
from transform import Vertex
from triangle import set_up, bin_test, window_count


def config(columns=16, rows=8, width_log2=4, height_log2=4, front_cw=0):
    return FrameConfig(front_cw, columns, rows, width_log2, height_log2,
                       0, 0, 0, 0, 0, 0, 0)


def vertex(x, y):
    return Vertex(x, y, False, False)


UNSNAPPABLE = Vertex(0, 0, True, False)
W_NOT_POSITIVE = Vertex(0, 0, True, True)


def bins(column):
    return [b for b in range(128) if column >> b & 1]


# cull rules

def test_front_facing_counterclockwise():
    result = set_up(config(), [vertex(0, 0), vertex(256, 0), vertex(0, 256)])
    assert result.kind == "normal"
    assert bins(result.column) == [0, 1, 16]
    assert result.footprint == (0, 1, 0, 1)
    assert result.windows == 1


def test_vertex_just_inside_first_bin():
    result = set_up(config(), [vertex(0, 0), vertex(255, 0), vertex(0, 255)])
    assert bins(result.column) == [0]


def test_back_facing_is_culled():
    result = set_up(config(), [vertex(0, 0), vertex(0, 256), vertex(256, 0)])
    assert (result.kind, result.reason, result.column) == ("culled", "back", 0)


def test_front_cw_swaps_v1_and_v2():
    clockwise = [vertex(0, 0), vertex(0, 256), vertex(256, 0)]
    result = set_up(config(front_cw=1), clockwise)
    assert bins(result.column) == [0, 1, 16]
    counterclockwise = [vertex(0, 0), vertex(256, 0), vertex(0, 256)]
    assert set_up(config(front_cw=1), counterclockwise).reason == "back"


@pytest.mark.parametrize("front_cw", [0, 1])
def test_zero_area_is_culled(front_cw):
    result = set_up(config(front_cw=front_cw),
                    [vertex(0, 0), vertex(100, 100), vertex(300, 300)])
    assert (result.kind, result.reason) == ("culled", "zero area")


def test_all_w_not_positive_is_culled_before_full():
    result = set_up(config(), [W_NOT_POSITIVE] * 3)
    assert (result.kind, result.column, result.windows) == ("culled", 0, 1)


def test_two_w_not_positive_is_full():
    result = set_up(config(), [W_NOT_POSITIVE, W_NOT_POSITIVE, vertex(0, 0)])
    assert result.kind == "full"
    assert result.column == (1 << 128) - 1
    assert result.windows == 1


def test_full_covers_the_grid_only():
    result = set_up(config(3, 5), [vertex(0, 0), UNSNAPPABLE, vertex(9, 9)])
    assert result.column == (1 << 15) - 1


# bounding box

def test_left_of_grid_is_culled():
    result = set_up(config(), [vertex(-300, 0), vertex(-1, 0), vertex(-1, 200)])
    assert (result.kind, result.reason) == ("culled", "outside")


def test_touching_column_zero_is_kept():
    result = set_up(config(), [vertex(-300, 0), vertex(0, 0), vertex(0, 200)])
    assert bins(result.column) == [0]


@pytest.mark.parametrize("bottom, kept", [(2047, True), (2048, False)])
def test_effective_height_limits_rows(bottom, kept):
    grid = config(16, 8)
    result = set_up(grid, [vertex(0, bottom), vertex(200, bottom), vertex(0, bottom + 300)])
    if kept:
        assert bins(result.column) == [7 * 16]
    else:
        assert result.reason == "outside"


def test_right_of_grid_is_culled():
    grid = config(3, 5, 8, 8)
    edge = 3 << 12
    assert set_up(grid, [vertex(edge, 0), vertex(edge + 9, 0), vertex(edge, 9)]).reason == "outside"
    assert bins(set_up(grid, [vertex(edge - 1, 0), vertex(edge + 9, 0), vertex(edge, 9)]).column) == [2]


def test_footprint_is_clamped():
    result = set_up(config(), [vertex(-1000, -1000), vertex(131071, -1000),
                               vertex(-1000, 131071)])
    assert result.footprint == (0, 15, 0, 7)
    assert result.column == (1 << 128) - 1
    assert result.windows == 16


# bin test

def test_edge_through_a_corner_hits():
    # edge V1 -> V2 has E = 0 at the lower-left corner of bin (1, 1)
    result = set_up(config(), [vertex(0, 0), vertex(512, 0), vertex(0, 512)])
    assert 17 in bins(result.column)


def test_edge_past_a_corner_misses():
    # one unit lower, E = -256 at that corner
    result = set_up(config(), [vertex(0, 0), vertex(512, 0), vertex(0, 511)])
    assert 17 not in bins(result.column)


def test_large_bins():
    result = set_up(config(4, 4, 8, 8), [vertex(4095, 4095), vertex(4096, 4095),
                                         vertex(4096, 4096)])
    assert bins(result.column) == [0, 1, 5]


@pytest.mark.parametrize("footprint, windows", [
    ((0, 0, 0, 0), 1),
    ((0, 3, 0, 1), 1),
    ((0, 4, 0, 1), 2),
    ((2, 6, 1, 3), 4),
    ((0, 15, 0, 7), 16),
])
def test_window_count(footprint, windows):
    assert window_count(footprint) == windows


def stepped_bin_test(grid, points, footprint):
    bw = 1 << (grid.bin_width_log2 + 4)
    bh = 1 << (grid.bin_height_log2 + 4)
    c0, c1, r0, r1 = footprint
    origin_x, origin_y = c0 * bw, r0 * bh
    edges = []
    for i in range(3):
        (xa, ya), (xb, yb) = points[i], points[(i + 1) % 3]
        a, b = ya - yb, xb - xa
        corner_x = origin_x + (bw - 1 if a > 0 else 0)
        corner_y = origin_y + (bh - 1 if b > 0 else 0)
        edges.append((a * (corner_x - xa) + b * (corner_y - ya), a * bw, b * bh))
    column = 0
    for r in range(r0, r1 + 1):
        for c in range(c0, c1 + 1):
            if all(e + (c - c0) * step_x + (r - r0) * step_y >= 0
                   for e, step_x, step_y in edges):
                column |= 1 << (r * grid.columns + c)
    return column


def test_origin_stepping_matches_definition():
    generator = random.Random(7)
    grid = config(16, 8, 5, 4)
    checked = 0
    while checked < 2000:
        points = [(generator.randrange(-2000, 9000), generator.randrange(-2000, 5000))
                  for _ in range(3)]
        result = set_up(grid, [vertex(*p) for p in points])
        if result.kind != "normal":
            continue
        assert stepped_bin_test(grid, points, result.footprint) == result.column
        checked += 1
