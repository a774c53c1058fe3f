import math

import pytest

from model.path_scale import path_length, scale

ONE = 1 << 12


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


def test_slope_above_one_is_rejected():
    with pytest.raises(ValueError):
        path_length(spacing(1, 1, 1), ONE + 1, 0)


def test_scale():
    assert scale(1000, 2048) == 1000
    assert scale(0xFFFFFF, path_length(spacing(15.99, 15.99, 15.99), slope(1), slope(-1))) < 1 << 32
