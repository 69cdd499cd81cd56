from dataclasses import dataclass

SNAP_MIN = -(1 << 17)
SNAP_MAX = (1 << 17) - 1
MAGNITUDE_LIMIT = 1 << 18


@dataclass(frozen=True)
class Float32:
    sign: int
    exponent: int
    fraction: int

    @property
    def zero(self):
        # subnormals are taken as zero of their sign
        return self.exponent == 0

    @property
    def special(self):
        return self.exponent == 255

    @property
    def nan(self):
        return self.exponent == 255 and self.fraction != 0

    @property
    def significand(self):
        return 0 if self.zero else (1 << 23) | self.fraction


def decode(bits):
    return Float32((bits >> 31) & 1, (bits >> 23) & 0xFF, bits & 0x7FFFFF)


def signed18(value):
    value &= (1 << 18) - 1
    return value - (1 << 18) if value & (1 << 17) else value


def reciprocal(w_significand):
    return (1 << 47) // w_significand


def round_half_even(value, shift):
    quotient = value >> shift
    remainder = value & ((1 << shift) - 1)
    half = 1 << (shift - 1)
    if remainder > half or (remainder == half and quotient & 1):
        quotient += 1
    return quotient


@dataclass(frozen=True)
class AxisResult:
    reciprocal: int
    quotient: int
    scaled: int
    shift: int
    magnitude: int
    offset: int
    position: int
    in_range: bool


def snap_axis(a, w, scale, bias):
    # a is finite, w is finite, positive and normal
    r = reciprocal(w.significand)
    if a.zero or scale == 0:
        q = z = d = m = 0
    else:
        q = (a.significand * r) >> 24
        z = q * abs(scale)
        d = a.exponent - w.exponent - 23
        m = z << d if d >= 0 else round_half_even(z, -d)

    negative = a.sign ^ (1 if scale < 0 else 0)
    offset = -m if negative else m
    position = offset + bias
    in_range = m < MAGNITUDE_LIMIT and SNAP_MIN <= position <= SNAP_MAX
    return AxisResult(r, q, z, d, m, offset, position, in_range)


@dataclass(frozen=True)
class Vertex:
    x: int
    y: int
    unsnappable: bool
    w_not_positive: bool


def transform(x_bits, y_bits, w_bits, scale_x, scale_y, bias_x, bias_y):
    x = decode(x_bits)
    y = decode(y_bits)
    w = decode(w_bits)

    w_not_positive = not w.nan and (w.sign == 1 or w.zero)
    if w_not_positive or x.special or y.special or w.special:
        return Vertex(0, 0, True, w_not_positive)

    snap_x = snap_axis(x, w, scale_x, bias_x)
    snap_y = snap_axis(y, w, scale_y, bias_y)
    if not (snap_x.in_range and snap_y.in_range):
        return Vertex(0, 0, True, False)
    return Vertex(snap_x.position, snap_y.position, False, False)
