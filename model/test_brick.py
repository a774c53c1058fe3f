import random

import pytest

from model.brick import (bank_map, brick_beat, column_index, column_voxels, flag_index, pack_beat, slab_word,
                         voxel, word_voxel)
from model.constants import BEAT_VOXELS, KIND_LSB, KIND_VOX, KIND_VOX_FIRST, WORD_VOXELS


def test_four_neighbours_fall_in_four_banks():
    for xi in range(63):
        for yi in range(63):
            banks = {bank_map(xi + ox, yi + oy)[0] for ox in (0, 1) for oy in (0, 1)}
            assert banks == {0, 1, 2, 3}


def test_memory_map_is_unique():
    places = {bank_map(x, y) for x in range(64) for y in range(64)}
    assert len(places) == 4096
    assert all(address < 256 and macro < 4 for _, macro, address in places)
    assert bank_map(1, 2) == (1, 0, 1 << 5)
    assert bank_map(63, 63) == (3, 3, 0xFF)
    assert sorted({flag_index(bank, macro) for bank, macro, _ in places}) == list(range(16))


@pytest.mark.parametrize("num_slabs", [6, 7, 8])
def test_brick_packing(num_slabs):
    rng = random.Random(num_slabs)
    voxels = [rng.randrange(4096) for _ in range(2 * BEAT_VOXELS)]
    beats = [pack_beat(voxels[:BEAT_VOXELS], KIND_VOX_FIRST), pack_beat(voxels[BEAT_VOXELS:], KIND_VOX)]
    stored = 4 * num_slabs + 1
    assert stored <= 2 * BEAT_VOXELS
    assert column_voxels(beats, num_slabs) == voxels[:stored]
    words = [slab_word(voxels, k) for k in range(num_slabs)]
    for k, word in enumerate(words):
        assert word < 1 << 60
        assert [word_voxel(word, i) for i in range(WORD_VOXELS)] == voxels[4 * k:4 * k + 5]
    for k in range(num_slabs - 1):
        assert word_voxel(words[k], 4) == word_voxel(words[k + 1], 0)
    assert word_voxel(words[-1], 4) == voxels[4 * num_slabs]


@pytest.mark.parametrize("num_slabs", [6, 7, 8])
def test_unused_beat_bits_are_ignored(num_slabs):
    beats = [brick_beat(5, 2 * 77), brick_beat(5, 2 * 77 + 1)]
    first_unused = 12 * (4 * num_slabs + 1 - BEAT_VOXELS)
    noisy = beats[1] | (((1 << KIND_LSB) - 1) >> first_unused << first_unused)
    assert column_voxels([beats[0], noisy], num_slabs) == column_voxels(beats, num_slabs)


def test_generated_brick_beats():
    assert brick_beat(9, 0) >> KIND_LSB == KIND_VOX_FIRST
    assert all(brick_beat(9, i) >> KIND_LSB == KIND_VOX for i in (1, 2, 8191))
    x, y = 5, 33
    index = 2 * column_index(x, y) + 1
    assert (brick_beat(9, index) >> 12 * 3) & 0xFFF == voxel(9, x, y, BEAT_VOXELS + 3)
    assert {voxel(0x8001, x, y, s) for x in range(8) for y in range(8) for s in range(33)} == {0, 0xFFF}
