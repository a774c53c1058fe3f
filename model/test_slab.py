import random

import pytest

from model.brick import slab_word
from model.constants import SUM_MAX
from model.slab import Ray, Table, lerp, sample_position, slab_samples, slab_step, to_signed

ONE = 1 << 12


def uniform_words(value):
    word = slab_word([value] * 5, 0)
    return lambda x, y: word


def ramp_table():
    table = Table()
    for segment in range(16):
        table.write(2 * segment, 1000 * segment)
        table.write(2 * segment + 1, 0xFFFF)
    return table


def test_lerp_stays_within_ends():
    rng = random.Random(1)
    for _ in range(20000):
        a, b, weight = rng.randrange(4096), rng.randrange(4096), rng.randrange(256)
        value = lerp(a, b, weight)
        assert min(a, b) <= value <= max(a, b)
    assert lerp(1234, 4000, 0) == 1234


def test_lerp_rounds_toward_minus_infinity():
    assert lerp(0, 4095, 255) == 4079
    assert lerp(4095, 0, 255) == 15
    assert lerp(10, 9, 1) == 9
    assert lerp(9, 10, 255) == 9


def test_sample_position_floor_and_fraction():
    assert sample_position(0x00000, 0, 0) == (0, 0)
    assert sample_position(0x12345, 0, 0) == (0x12, 0x34)
    minus_quarter = (-ONE // 4) & 0xFFFFF
    assert sample_position(minus_quarter, 0, 0) == (-1, 0xC0)
    assert sample_position(0, ONE & 0x3FFF, 3) == (3, 0)
    assert sample_position(0, -ONE & 0x3FFF, 1) == (-1, 0)


def test_table_segments_and_width():
    table = ramp_table()
    assert table.atten(0x000) == 0
    assert table.atten(0x380) == 3000 + (0xFFFF * 0x80 >> 8)
    full = Table([0xFFFF] * 32)
    assert full.atten(0xFFF) == 0xFFFF + (0xFFFF * 0xFF >> 8) < 1 << 17


def test_uniform_brick_gives_table_value():
    table = ramp_table()
    ray = Ray(tag=7, x=10 * ONE + 0x123, y=20 * ONE + 0x987, dx=0x345, dy=(-0x210) & 0x3FFF, wz=0x81)
    out = slab_step(ray, uniform_words(0x5A7), table)
    assert out.sum == 4 * table.atten(0x5A7)


def test_outside_samples_add_nothing():
    table = ramp_table()
    words = uniform_words(0x800)
    edge = Ray(tag=0, x=62 * ONE + ONE - 16, y=5 * ONE, dx=0, dy=0, wz=0)
    assert slab_samples(edge, words, table) == [table.atten(0x800)] * 4
    for x, y in ((63 * ONE, 5 * ONE), (-1 & 0xFFFFF, 5 * ONE), (5 * ONE, 63 * ONE), (5 * ONE, (-ONE) & 0xFFFFF)):
        ray = Ray(tag=0, x=x, y=y, dx=0, dy=0, wz=0)
        assert slab_samples(ray, words, table) == [0, 0, 0, 0]
    entering = Ray(tag=0, x=(-2 * ONE) & 0xFFFFF, y=5 * ONE, dx=ONE, dy=0, wz=0)
    assert slab_samples(entering, words, table) == [0, 0, table.atten(0x800), table.atten(0x800)]
    leaving = Ray(tag=0, x=61 * ONE, y=61 * ONE, dx=ONE, dy=ONE, wz=0)
    assert slab_samples(leaving, words, table) == [table.atten(0x800)] * 2 + [0, 0]


def test_trilinear_against_float():
    rng = random.Random(3)
    columns = {(x, y): [rng.randrange(4096) for _ in range(5)] for x in range(64) for y in range(64)}
    words = lambda x, y: slab_word(columns[x, y], 0)
    identity = Table()
    for segment in range(16):
        identity.write(2 * segment, segment << 8)
        identity.write(2 * segment + 1, 256)
    for _ in range(300):
        x, y = rng.randrange(62 * ONE), rng.randrange(62 * ONE)
        wz = rng.randrange(256)
        ray = Ray(tag=0, x=x, y=y, dx=0, dy=0, wz=wz)
        got = slab_samples(ray, words, identity)
        for j in range(4):
            fx, fy, fz = (x % ONE >> 4) / 256, (y % ONE >> 4) / 256, wz / 256
            total = 0.0
            for ox in (0, 1):
                for oy in (0, 1):
                    column = columns[x // ONE + ox, y // ONE + oy]
                    weight = (fx if ox else 1 - fx) * (fy if oy else 1 - fy)
                    total += weight * (column[j] + fz * (column[j + 1] - column[j]))
            assert abs(got[j] - total) <= 3


def test_forwarding_wraps_at_twenty_bits():
    ray = Ray(tag=0x1234, x=0x7F000, y=0x00100, dx=ONE, dy=(-ONE) & 0x3FFF, wz=3, sum=5)
    out = slab_step(ray, uniform_words(0), Table())
    assert out.x == (0x7F000 + 4 * ONE) & 0xFFFFF
    assert to_signed(out.x, 20) < 0
    assert out.y == (0x00100 - 4 * ONE) & 0xFFFFF
    assert (out.tag, out.dx, out.dy, out.wz) == (ray.tag, ray.dx, ray.dy, ray.wz)


@pytest.mark.parametrize("incoming", [0, SUM_MAX - 1000, SUM_MAX])
def test_sum_saturates(incoming):
    table = Table([0xFFFF] * 32)
    ray = Ray(tag=0, x=ONE, y=ONE, dx=0, dy=0, wz=0, sum=incoming)
    out = slab_step(ray, uniform_words(0xFFF), table)
    assert out.sum == min(incoming + 4 * table.atten(0xFFF), SUM_MAX)
