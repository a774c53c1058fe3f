from .constants import (BEAT_VOXELS, BEATS_PER_COLUMN, BRICK_BEATS, COLUMN_BITS, KIND_LSB, KIND_VOX,
                        KIND_VOX_FIRST, SLAB_SLICES, VOXEL_BITS, VOXEL_MASK, WORD_VOXELS)

EXTREME_SEED = 0x8000                   # seeds with bit 15 set give only voxels 0 and 4095


def voxel(seed, x, y, s):
    """Voxel s of column (x, y) in the generated brick of the given seed.

    The testbench computes the same function, so bricks cross into the bench as a seed only."""
    h = (seed * 40503 + x * 753 + y * 1203 + s * 459) & 0xFFFF
    h ^= h >> 5
    h = (h * 45) & 0xFFFF
    h ^= h >> 7
    if seed & EXTREME_SEED:
        return VOXEL_MASK if h & 1 else 0
    return h & VOXEL_MASK


def column_index(x, y):
    return (y << COLUMN_BITS) | x


def column_position(column):
    return column & ((1 << COLUMN_BITS) - 1), column >> COLUMN_BITS


def pack_beat(voxels, kind):
    """One 256-bit voxel beat from up to 21 voxels, voxel i at bits 12i+11:12i."""
    assert len(voxels) <= BEAT_VOXELS
    data = kind << KIND_LSB
    for index, value in enumerate(voxels):
        data |= (value & VOXEL_MASK) << (VOXEL_BITS * index)
    return data


def column_voxels(beats, num_slabs):
    """Voxels 0 .. 4N of a column from its two beats; every other bit is ignored."""
    voxels = []
    for s in range(SLAB_SLICES * num_slabs + 1):
        beat = beats[s // BEAT_VOXELS]
        voxels.append((beat >> (VOXEL_BITS * (s % BEAT_VOXELS))) & VOXEL_MASK)
    return voxels


def slab_word(voxels, k):
    """The 60-bit word of slab k: voxels 4k .. 4k+4, voxel 4k in bits [11:0]."""
    word = 0
    for i in range(WORD_VOXELS):
        word |= voxels[SLAB_SLICES * k + i] << (VOXEL_BITS * i)
    return word


def word_voxel(word, i):
    return (word >> (VOXEL_BITS * i)) & VOXEL_MASK


def brick_beat(seed, index):
    """Beat `index` (0 .. 8191) of the generated brick: full 21-voxel beats, so bits past the last
    stored voxel carry data that the loader must ignore."""
    column, half = divmod(index, BEATS_PER_COLUMN)
    x, y = column_position(column)
    kind = KIND_VOX_FIRST if index == 0 else KIND_VOX
    first = half * BEAT_VOXELS
    return pack_beat([voxel(seed, x, y, first + i) for i in range(BEAT_VOXELS)], kind)


def brick_last(index):
    return index == BRICK_BEATS - 1


def bank_map(x, y):
    """(bank, macro, word address) of column (x, y): bank {y[0], x[0]}, macro y[5:4],
    address {y[3:1], x[5:1]}."""
    bank = ((y & 1) << 1) | (x & 1)
    macro = (y >> 4) & 3
    address = (((y >> 1) & 7) << 5) | (x >> 1)
    return bank, macro, address


def flag_index(bank, macro):
    return 4 * bank + macro
