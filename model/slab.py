from dataclasses import dataclass, replace

from .brick import word_voxel
from .constants import (POS_BITS, POS_FRAC, RAY_DX_LSB, RAY_DY_LSB, RAY_SUM_LSB, RAY_TAG_LSB, RAY_WZ_LSB,
                        RAY_X_LSB, RAY_Y_LSB, SLAB_SLICES, SLOPE_BITS, SUM_MAX, TABLE_SEGMENTS)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def lerp(a, b, weight):
    """a + ((w * (b - a)) >>> 8), floor division, so the result stays within [a, b]."""
    return a + ((weight * (b - a)) >> 8)


@dataclass(frozen=True)
class Ray:
    tag: int
    x: int                              # 20-bit pattern, signed Q8.12
    y: int
    dx: int                             # 14-bit pattern, signed Q2.12
    dy: int
    wz: int
    sum: int = 0

    def pack(self):
        return (self.sum << RAY_SUM_LSB | self.x << RAY_X_LSB | self.y << RAY_Y_LSB | self.dx << RAY_DX_LSB
                | self.dy << RAY_DY_LSB | self.wz << RAY_WZ_LSB | self.tag << RAY_TAG_LSB)


class Table:
    """Sixteen segments of base and slope, written at cfg_addr = {segment, select}."""

    def __init__(self, entries=None):
        self.entries = list(entries) if entries else [0] * (2 * TABLE_SEGMENTS)

    def write(self, address, value):
        self.entries[address & (2 * TABLE_SEGMENTS - 1)] = value & 0xFFFF

    def is_zero(self):
        return not any(self.entries)

    def atten(self, ct):
        segment = ct >> 8
        base = self.entries[2 * segment]
        slope = self.entries[2 * segment + 1]
        return base + ((slope * (ct & 0xFF)) >> 8)


def sample_position(x, dx, j):
    """Integer column and 8-bit fraction of sample j along one axis."""
    position = to_signed(x, POS_BITS) + j * to_signed(dx, SLOPE_BITS)
    return position >> POS_FRAC, (position >> 4) & 0xFF


def sample_valid(xi, yi):
    return 0 <= xi <= 62 and 0 <= yi <= 62


def sample_ct(words, xi, yi, fx, fy, wz, j):
    """Trilinear CT number of sample j from the four column words, or None if a word is unknown."""
    pz = {}
    for ox in (0, 1):
        for oy in (0, 1):
            word = words(xi + ox, yi + oy)
            if word is None:
                return None
            pz[ox, oy] = lerp(word_voxel(word, j), word_voxel(word, j + 1), wz)
    r0 = lerp(pz[0, 0], pz[1, 0], fx)
    r1 = lerp(pz[0, 1], pz[1, 1], fx)
    return lerp(r0, r1, fy)


def slab_samples(ray, words, table):
    """The four contributions of one slab: 0 outside the brick, None where the memory is unknown."""
    contributions = []
    for j in range(SLAB_SLICES):
        xi, fx = sample_position(ray.x, ray.dx, j)
        yi, fy = sample_position(ray.y, ray.dy, j)
        if not sample_valid(xi, yi):
            contributions.append(0)
            continue
        ct = sample_ct(words, xi, yi, fx, fy, ray.wz, j)
        if ct is None:
            contributions.append(0 if table.is_zero() else None)
        else:
            contributions.append(table.atten(ct))
    return contributions


def slab_step(ray, words, table):
    """One slab: the packet leaving east, with sum None if it depends on unknown memory."""
    contributions = slab_samples(ray, words, table)
    if ray.sum is None or None in contributions:
        total = None
    else:
        total = min(ray.sum + sum(contributions), SUM_MAX)
    mask = (1 << POS_BITS) - 1
    return replace(ray,
                   x=(ray.x + SLAB_SLICES * to_signed(ray.dx, SLOPE_BITS)) & mask,
                   y=(ray.y + SLAB_SLICES * to_signed(ray.dy, SLOPE_BITS)) & mask,
                   sum=total)
