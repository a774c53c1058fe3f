from model.brick import brick_beat, brick_last, pack_beat
from model.constants import (ERR_ABORT, ERR_ADDR, ERR_DATA, ERR_FRAME, ERR_KIND, ERR_LAST, ERR_OPCODE, ERR_VOX,
                             KIND_VOX, KIND_VOX_FIRST, OP_MBIST, OP_RENDER, OP_STATUS, OP_WRITE, REG_DX0, REG_DXU,
                             REG_DY0, REG_GRID, REG_SPACING, REG_TABLE, REG_WZ, REG_X0, REG_XU, REG_XV, REG_Y0)
from model.engine import Engine, data_beat, header_beat
from model.output import RESULT_STEEP, RESULT_SUM, WORD_MASK, result_word, word_last
from model.ray_setup import render_rays
from model.slab import Ray, Table

ONE = 1 << 12


def write(engine, address, values):
    engine.beat(header_beat(OP_WRITE, len(values), address), len(values) == 0)
    for i, value in enumerate(values):
        engine.beat(data_beat(value), i == len(values) - 1)


def status(engine, code=0):
    engine.beat(header_beat(OP_STATUS, 0, code), 1)
    return engine.statuses[-1]


def errors_of(expected):
    return (expected.word >> 32) & 0xFF


def load_uniform(engine, value):
    beats = [pack_beat([value] * 21, KIND_VOX), pack_beat([value] * 21, KIND_VOX)]
    for index in range(8192):
        data = beats[index % 2]
        if index == 0:
            data = pack_beat([value] * 21, KIND_VOX_FIRST)
        engine.beat(data, brick_last(index))


def test_ray_setup_order_and_fields():
    registers = {address: 0 for address in range(0x40)}
    registers[REG_GRID] = 0x0102
    registers[REG_WZ] = 0x1FF
    registers[REG_X0] = (-(3 << 20)) & 0xFFFFFFF
    registers[REG_XU] = 1 << 19
    registers[REG_XV] = (-(1 << 8)) & 0xFFFFFFF
    registers[REG_DX0] = (-(1 << 20)) & 0x3FFFFF
    registers[REG_DXU] = 1 << 10
    rays = list(render_rays({address: value & 0xFFFFFFF for address, value in registers.items()}))
    assert [ray.tag for ray in rays] == [0x000, 0x001, 0x002, 0x100, 0x101, 0x102]
    assert rays[0].x == (-3 * ONE) & 0xFFFFF
    assert rays[5].x == ((-3 << 20) + 2 * (1 << 19) - (1 << 8)) >> 8 & 0xFFFFF
    assert rays[0].dx == (-ONE) & 0x3FFF
    assert rays[2].dx == ((-(1 << 20)) + 2 * (1 << 10)) >> 8 & 0x3FFF


def test_register_bits_above_width_are_ignored():
    engine = Engine()
    write(engine, REG_GRID, [0xABCD_0000_0000_0203])
    write(engine, REG_Y0, [0xF000_0000_1234_5678])
    assert engine.registers[REG_GRID] == 0x0203
    assert engine.registers[REG_Y0] == 0x234_5678
    write(engine, REG_TABLE + 3, [0x1_2345])
    assert engine.table.entries[3] == 0x2345


def test_error_flags_read_back_and_clear():
    engine = Engine()
    assert errors_of(status(engine)) == 0
    engine.beat(0x5 << 252, 0)
    engine.beat(header_beat(0x77), 1)
    engine.beat(data_beat(1), 0)
    engine.beat(pack_beat([1], KIND_VOX), 0)
    expected = 1 << ERR_KIND | 1 << ERR_OPCODE | 1 << ERR_DATA | 1 << ERR_VOX
    assert errors_of(status(engine, 0xBEEF)) == expected
    assert (engine.statuses[-1].word >> 44) & 0xFFFF == 0xBEEF
    assert errors_of(status(engine)) == 0
    engine.beat(header_beat(OP_STATUS), 0)
    assert errors_of(status(engine)) == 1 << ERR_LAST
    write(engine, 0x0003, [5])
    write(engine, REG_WZ, [1, 2, 3])
    assert errors_of(status(engine)) == 1 << ERR_ADDR
    engine.beat(header_beat(OP_WRITE, 2, REG_WZ), 0)
    engine.beat(data_beat(9), 0)
    engine.beat(header_beat(OP_RENDER), 1)
    assert engine.registers[REG_WZ] == 9
    assert errors_of(status(engine)) == 1 << ERR_FRAME
    engine.beat(brick_beat(1, 0), 0)
    engine.beat(brick_beat(1, 1), 0)
    engine.beat(header_beat(OP_WRITE, 0, 0), 1)
    assert errors_of(status(engine)) == 1 << ERR_ABORT
    assert engine.bricks == 0


def test_status_header_errors_go_to_the_next_word():
    engine = Engine()
    engine.beat(header_beat(OP_WRITE, 2, REG_WZ), 0)
    engine.beat(data_beat(1), 0)
    assert errors_of(status(engine)) == 0
    engine.beat(brick_beat(3, 0), 0)
    assert errors_of(status(engine)) == 1 << ERR_FRAME
    engine.beat(header_beat(OP_STATUS), 0)
    assert errors_of(engine.statuses[-1]) == 1 << ERR_ABORT
    assert (engine.statuses[-1].word >> 25) & 1 == 0
    assert errors_of(status(engine)) == 1 << ERR_LAST


def test_voxel_beats_do_not_end_a_write():
    engine = Engine()
    engine.beat(header_beat(OP_WRITE, 2, REG_X0), 0)
    engine.beat(data_beat(11), 0)
    for index in range(3):
        engine.beat(brick_beat(4, index), 0)
    engine.beat(data_beat(22), 1)
    assert engine.registers[REG_X0] == 11 and engine.registers[REG_XU] == 22
    engine.beat(header_beat(OP_WRITE, 0, 0), 1)
    assert errors_of(status(engine)) == 1 << ERR_ABORT


def test_status_fields_after_drain():
    engine = Engine()
    load_uniform(engine, 0x100)
    write(engine, REG_GRID, [0x0304])
    engine.beat(header_beat(OP_RENDER), 1)
    write(engine, REG_GRID, [])
    word = status(engine, 3).word
    assert (word >> 16) & 0xFF == 1
    assert word & 0xFFFF == 20
    assert (word >> 24) & 0xF == 0
    engine.beat(header_beat(OP_RENDER), 1)
    assert status(engine).mask & 0xFFFF == 0


def test_uniform_brick_render():
    engine = Engine()
    load_uniform(engine, 0x3C5)
    table = [0] * 32
    for segment in range(16):
        table[2 * segment] = 0x100 * segment
        table[2 * segment + 1] = 0x80
    write(engine, REG_TABLE, table)
    write(engine, REG_SPACING, [ONE | ONE << 16 | ONE << 32])
    write(engine, REG_GRID, [0x0001])
    write(engine, REG_X0, [(5 << 20) | 0x1234, 60 << 20])
    engine.beat(header_beat(OP_RENDER), 1)
    atten = Table(table).atten(0x3C5)
    inside, outside = engine.results[-2:]
    assert inside.word == 1 << 60 | 0x0000 << 44 | 32 * atten
    assert outside.word == 1 << 60 | 0x0001 << 44 | 0


def test_mbist_report_and_zeroed_memory():
    engine = Engine(num_slabs=7, fail_flags=[0, 0x8001, 0, 0, 0, 0, 0x0010])
    load_uniform(engine, 0xFFF)
    engine.beat(header_beat(OP_MBIST), 1)
    words = engine.reports[-1].words
    assert len(words) == 8
    assert words[0] == 3 << 60 | 3 << 52 | 7 << 48
    assert [(word >> 56) & 0xF for word in words[1:]] == list(range(7))
    assert words[2] & 0xFFFF == 0x8001 and words[7] & 0xFFFF == 0x0010
    assert [word_last(word, 7) for word in words] == [0] * 7 + [1]
    assert all(value == 0 for slab in engine.memory for value in slab)
    write(engine, REG_TABLE, [777])
    write(engine, REG_SPACING, [2 << 32])
    engine.beat(header_beat(OP_RENDER), 1)
    assert engine.results[-1].word & 0xFFFFFFFF == 0


def test_render_before_load_is_masked():
    engine = Engine()
    write(engine, REG_TABLE, [1])
    write(engine, REG_SPACING, [ONE << 32])
    write(engine, REG_X0, [10 << 20])
    engine.beat(header_beat(OP_RENDER), 1)
    assert engine.results[-1].mask & 0xFFFFFFFF == 0
    assert engine.results[-1].mask >> 32 == 0xFFFFFFFF


def test_depth_ramp_samples_every_slice_once():
    engine = Engine()
    beats = [pack_beat([100 * s + 50 for s in range(half * 21, half * 21 + 21)], KIND_VOX) for half in (0, 1)]
    for index in range(8192):
        data = beats[index % 2]
        if index == 0:
            data = pack_beat([100 * s + 50 for s in range(21)], KIND_VOX_FIRST)
        engine.beat(data, brick_last(index))
    identity = []
    for segment in range(16):
        identity += [segment << 8, 256]
    write(engine, REG_TABLE, identity)
    write(engine, REG_SPACING, [ONE << 32])
    write(engine, REG_WZ, [128])
    write(engine, REG_X0, [20 << 20])
    write(engine, REG_Y0, [30 << 20])
    engine.beat(header_beat(OP_RENDER), 1)
    expected = sum(100 * s + 50 + 50 for s in range(32))
    assert engine.results[-1].word & 0xFFFFFFFF == expected


def test_result_word_steep_bit():
    word = result_word(0xABCD, 0xFFFFFFFF, 1)
    assert word >> 60 == 1
    assert (word >> 44) & 0xFFFF == 0xABCD
    assert word & RESULT_STEEP
    assert (word >> 33) & 0x7FF == 0
    assert result_word(0xABCD, 0xFFFFFFFF) & RESULT_STEEP == 0


def test_steep_rays_are_flagged_and_their_sums_masked():
    engine = Engine()
    load_uniform(engine, 0x20)
    write(engine, REG_TABLE, [0x40, 0x10])
    write(engine, REG_SPACING, [ONE | ONE << 16 | ONE << 32])
    write(engine, REG_GRID, [0x0102])
    write(engine, REG_X0, [20 << 20])
    write(engine, REG_Y0, [20 << 20])
    write(engine, REG_DX0, [((-ONE - 1) << 8) & 0x3FFFFF, 1 << 8, (2 * ONE + 1) << 8])
    engine.beat(header_beat(OP_RENDER), 1)
    results = engine.results[-6:]
    flags = [(result.word >> 32) & 1 for result in results]
    assert flags == [1, 0, 0, 0, 1, 1]
    for result in results:
        assert (result.word >> 33) & 0x7FF == 0
        assert result.mask >> 32 == WORD_MASK >> 32
        if result.word & RESULT_STEEP:
            assert result.mask & RESULT_SUM == 0 and result.word & RESULT_SUM == 0
        else:
            assert result.mask == WORD_MASK and result.word & RESULT_SUM != 0


def test_steep_flag_follows_the_packet_slopes():
    engine = Engine()
    write(engine, REG_SPACING, [ONE << 32])
    write(engine, REG_GRID, [0x0003])
    accumulators = [(ONE << 8) | 0xFF, (ONE + 1) << 8, (-ONE << 8) + 0xFF, (-ONE << 8) - 1]
    write(engine, REG_DY0, [accumulators[0]])
    engine.beat(header_beat(OP_RENDER), 1)
    write(engine, REG_DY0, [accumulators[1] & 0x3FFFFF])
    engine.beat(header_beat(OP_RENDER), 1)
    write(engine, REG_DY0, [accumulators[2] & 0x3FFFFF])
    engine.beat(header_beat(OP_RENDER), 1)
    write(engine, REG_DY0, [accumulators[3] & 0x3FFFFF])
    engine.beat(header_beat(OP_RENDER), 1)
    flags = [(result.word >> 32) & 1 for result in engine.results[::4]]
    assert flags == [0, 1, 0, 1]


def test_slabs_pass_steep_slopes_unchanged():
    engine = Engine()
    for dx in (0x2000, 0x1FFF, (-ONE - 1) & 0x3FFF, ONE + 1):
        for dy in (0x2000, 0, ONE):
            ray = Ray(tag=0x0102, x=(10 << 12), y=(50 << 12), dx=dx, dy=dy, wz=0x40)
            packet = engine.east_packet(ray)
            assert (packet.dx, packet.dy, packet.tag) == (dx, dy, 0x0102)
