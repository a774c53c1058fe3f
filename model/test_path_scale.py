import math

from model.path_scale import path_length, scale, steep

ONE = 1 << 12
LIMIT_SLOPES = (-8192, -4097, -4096, -1, 0, 4095, 4096, 4097, 8191)
LIMIT_FLAGS = (1, 1, 0, 0, 0, 0, 0, 1, 1)


def spacing(sx_mm, sy_mm, dz_mm):
    return round(sx_mm * ONE) | round(sy_mm * ONE) << 16 | round(dz_mm * ONE) << 32


def slope(value):
    return round(value * ONE) & 0x3FFF


def test_non_cubic_spacing_against_float():
    pixels_and_slices = spacing(1.0, 1.0, 2.5)
    assert abs(path_length(pixels_and_slices, slope(1.0), 0) / 2048 - 2.6926) < 0.001
    for dx in range(-16, 17):
        for dy in range(-16, 17):
            exact = math.sqrt(2.5 ** 2 + (1.0 * dx / 16) ** 2 + (1.0 * dy / 16) ** 2)
            got = path_length(pixels_and_slices, slope(dx / 16), slope(dy / 16)) / 2048
            assert abs(got - exact) < 0.002


def test_unequal_pixel_spacings():
    config = spacing(0.75, 1.25, 3.0)
    for dx, dy in ((0.5, -0.25), (-1.0, 1.0), (0.125, 0.875)):
        exact = math.sqrt(3.0 ** 2 + (0.75 * dx) ** 2 + (1.25 * dy) ** 2)
        assert abs(path_length(config, slope(dx), slope(dy)) / 2048 - exact) < 0.002


def test_square_root_is_exact_floor():
    config = spacing(1.0, 1.0, 1.0)
    assert path_length(config, 0, 0) == 2048
    for dx in range(0, ONE + 1, 37):
        length = path_length(config, dx, 0)
        a = dx
        square = (ONE * ONE >> 12) + (a * a >> 12)
        assert length * length <= square << 10 < (length + 1) ** 2


def test_steep_flag_one_slope_at_a_time():
    for value, flag in zip(LIMIT_SLOPES, LIMIT_FLAGS):
        assert steep(value & 0x3FFF, 0) == flag, value
        assert steep(0, value & 0x3FFF) == flag, value


def test_steep_flag_both_slopes():
    for dx, flag_x in zip(LIMIT_SLOPES, LIMIT_FLAGS):
        for dy, flag_y in zip(LIMIT_SLOPES, LIMIT_FLAGS):
            assert steep(dx & 0x3FFF, dy & 0x3FFF) == (flag_x | flag_y), (dx, dy)


def test_steep_flag_reads_fourteen_bits():
    assert steep(0x2000, 0) == 1
    assert steep(0x1FFF, 0x3000) == 1
    assert steep(0x3000, 0x1000) == 0
    assert steep(0x3FFF | 1 << 14, 0) == 0


def test_steep_ray_has_no_length():
    config = spacing(1, 1, 1)
    assert path_length(config, ONE + 1, 0) is None
    assert path_length(config, 0, (-ONE - 1) & 0x3FFF) is None
    assert path_length(config, 0x2000, 0) is None
    assert path_length(config, ONE, (-ONE) & 0x3FFF) == math.isqrt((3 * ONE) << 10)


def test_scale():
    assert scale(1000, 2048) == 1000
    assert scale(0xFFFFFF, path_length(spacing(15.99, 15.99, 15.99), slope(1), slope(-1))) < 1 << 32
