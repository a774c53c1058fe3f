import math

from .constants import LENGTH_BITS, POS_FRAC, SCALED_BITS, SLOPE_BITS, SPACING_BITS
from .slab import to_signed

UNIT = 1 << POS_FRAC                    # |d| = 1 column per slice


def spacing_fields(spacing):
    mask = (1 << SPACING_BITS) - 1
    return spacing & mask, (spacing >> SPACING_BITS) & mask, (spacing >> (2 * SPACING_BITS)) & mask


def steep(dx, dy):
    """Steep ray flag of the packet's 14-bit slopes, set above one column per slice either way (-8192 included)."""
    return int(abs(to_signed(dx, SLOPE_BITS)) > UNIT or abs(to_signed(dy, SLOPE_BITS)) > UNIT)


def path_length(spacing, dx, dy):
    """Path length per slice in Q5.11 mm from the SPACING register and the ray's 14-bit slopes.

    None for a steep ray, whose scaled sum is not specified."""
    if steep(dx, dy):
        return None
    sx, sy, dz = spacing_fields(spacing)
    magnitude_x = abs(to_signed(dx, SLOPE_BITS))
    magnitude_y = abs(to_signed(dy, SLOPE_BITS))
    a = (sx * magnitude_x) >> POS_FRAC
    b = (sy * magnitude_y) >> POS_FRAC
    square = ((dz * dz) >> POS_FRAC) + ((a * a) >> POS_FRAC) + ((b * b) >> POS_FRAC)
    length = math.isqrt(square << 10)
    assert length < (1 << LENGTH_BITS)
    return length


def scale(total, length):
    scaled = (total * length) >> 11
    assert scaled < (1 << SCALED_BITS)
    return scaled
