import struct

import pytest

from transform import (decode, reciprocal, round_half_even, snap_axis, transform,
                       signed18)

ONE = 0x3F800000
THREE = 0x40400000


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def axis(x, w, scale, bias=0):
    return snap_axis(decode(x), decode(w), scale, bias)


# reciprocal

def test_reciprocal_of_power_of_two_is_top_of_range():
    assert reciprocal(1 << 23) == 1 << 24


def test_reciprocal_truncates():
    # 2^47 / 12582912 = 11184810.67
    assert reciprocal(0xC00000) == 11184810


def test_reciprocal_of_largest_significand_is_two_to_23():
    # 2^47 / (2^24 - 1) = 8388608.50000003, so R reaches 2^23 itself
    assert reciprocal(0xFFFFFF) == 1 << 23
    assert reciprocal(0xFFFFFE) == (1 << 23) + 1


# quotient

def test_quotient_truncation_at_unit_ratio():
    # x = w = 3: Q = floor(12582912 * 11184810 / 2^24) = floor(8388607.5)
    result = axis(THREE, THREE, 16)
    assert result.reciprocal == 11184810
    assert result.quotient == 8388607
    assert result.scaled == 134217712
    assert result.shift == -23
    assert result.magnitude == 16


def test_truncations_decide_a_near_tie():
    # x = 0x3F80A3D8 (1.0050001), w = 3, S = 100: exact x/w*S = 33.5000038 but
    # Q = floor(8430552 * 11184810 / 2^24) = 5620367, Z / 2^24 = 33.4999979
    result = axis(0x3F80A3D8, THREE, 100)
    assert result.quotient == 5620367
    assert result.scaled == 562036700
    assert result.shift == -24
    assert result.magnitude == 33


# alignment and rounding

@pytest.mark.parametrize("x, scale, magnitude, offset", [
    (2.5, 1, 2, 2),
    (-2.5, 1, 2, -2),
    (3.5, 1, 4, 4),
    (-3.5, 1, 4, -4),
    (0.5, 1, 0, 0),
    (-0.5, 1, 0, 0),
    (1.5, 1, 2, 2),
    (-1.5, 1, 2, -2),
    (2.5, -1, 2, -2),
    (-2.5, -1, 2, 2),
    (1.25, 2, 2, 2),
    (1.75, 2, 4, 4),
])
def test_ties_round_to_even_on_the_magnitude(x, scale, magnitude, offset):
    result = axis(bits(x), ONE, scale)
    assert result.magnitude == magnitude
    assert result.offset == offset


def test_rounding_above_and_below_a_tie():
    assert round_half_even(0b10100, 3) == 2
    assert round_half_even(0b10101, 3) == 3
    assert round_half_even(0b11011, 3) == 3
    assert round_half_even(0b11100, 3) == 4


def test_tiny_ratio_rounds_to_zero():
    result = axis(bits(1e-30), bits(1e30), 131071)
    assert result.magnitude == 0
    assert result.position == 0


def test_positive_shift_multiplies():
    # x = 2^23 with w = 1 and S = 1 gives d = 0 and M = 2^23, out of range
    result = axis(bits(8388608.0), ONE, 1)
    assert result.shift == 0
    assert result.magnitude == 1 << 23
    assert not result.in_range


# range edges

@pytest.mark.parametrize("x, bias, position, in_range", [
    (0x45FFFF80, 0, 131071, True),          # 8191.9375
    (0x46000000, 0, 131072, False),         # 8192
    (0xC6000000, 0, -131072, True),         # -8192
    (0xC6000040, 0, -131073, False),        # -8192.0625
    (0x467FFFC0, -131072, 131071, True),    # 16383.9375, M = 2^18 - 1
    (0x46800000, -131072, 131072, False),   # 16384, M = 2^18
    (0xC67FFFC0, 131071, -131072, True),    # -16383.9375
    (0xC6800000, 131071, -131073, False),   # -16384
])
def test_range_edges(x, bias, position, in_range):
    result = axis(x, ONE, 16, bias)
    assert result.position == position
    assert result.in_range == in_range


def test_scale_zero_gives_bias_even_for_a_huge_ratio():
    result = axis(bits(1e30), bits(1e-30), 0, 77)
    assert result.magnitude == 0
    assert result.position == 77
    assert result.in_range


def test_signed18():
    assert signed18(0x1FFFF) == 131071
    assert signed18(0x20000) == -131072
    assert signed18(0x3FFFF) == -1
    assert signed18(0xFFFC0001) == 1


# vertex flags

@pytest.mark.parametrize("w, w_not_positive", [
    (0x00000000, True),     # +0
    (0x80000000, True),     # -0
    (0x00000001, True),     # smallest subnormal
    (0x807FFFFF, True),     # negative subnormal
    (0xBF800000, True),     # -1
    (0xFF800000, True),     # -inf
    (0x7F800000, False),    # +inf
    (0x7FC00000, False),    # NaN
    (0xFFC00000, False),    # NaN with the sign set
])
def test_w_flags(w, w_not_positive):
    vertex = transform(ONE, ONE, w, 16, 16, 0, 0)
    assert vertex.unsnappable
    assert vertex.w_not_positive == w_not_positive
    assert (vertex.x, vertex.y) == (0, 0)


def test_smallest_normal_w_is_positive():
    vertex = transform(0, 0, 0x00800000, 16, 16, 5, 6)
    assert not vertex.unsnappable
    assert not vertex.w_not_positive
    assert (vertex.x, vertex.y) == (5, 6)


@pytest.mark.parametrize("x, y", [
    (0x7F800000, ONE),
    (ONE, 0xFF800000),
    (0x7FC00000, ONE),
    (ONE, 0x7F800001),
])
def test_special_x_or_y_is_unsnappable(x, y):
    vertex = transform(x, y, ONE, 16, 16, 0, 0)
    assert vertex.unsnappable
    assert not vertex.w_not_positive


def test_subnormal_x_is_zero():
    # x = 2^-127 over w = 2^-126 would be 0.5, but the subnormal is taken as 0
    vertex = transform(0x00400000, 0x80400000, 0x00800000, 1000, 1000, 3, 4)
    assert not vertex.unsnappable
    assert (vertex.x, vertex.y) == (3, 4)


def test_out_of_range_x_clears_y():
    vertex = transform(0x46000000, ONE, ONE, 16, 16, 0, 0)
    assert vertex.unsnappable
    assert not vertex.w_not_positive
    assert (vertex.x, vertex.y) == (0, 0)


def test_perspective_vertex():
    # x = 0.5, y = -0.25, w = 2 on a 1024 x 512 pixel viewport
    vertex = transform(bits(0.5), bits(-0.25), bits(2.0), 8192, 4096, 8192, 4096)
    assert (vertex.x, vertex.y) == (8192 + 2048, 4096 - 512)
