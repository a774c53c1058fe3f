from dataclasses import dataclass

from .brick import column_index, column_voxels, slab_word
from .constants import (BRICK_BEATS, COLUMNS, ERR_ABORT, ERR_ADDR, ERR_DATA, ERR_FRAME, ERR_KIND, ERR_LAST,
                        ERR_OPCODE, ERR_VOX, KIND_DATA, KIND_HEADER, KIND_LSB, KIND_VOX, KIND_VOX_FIRST, NUM_SLABS,
                        OP_MBIST, OP_RENDER, OP_STATUS, OP_WRITE, REG_DX0, REG_DYV, REG_GRID, REG_SPACING, REG_TABLE,
                        REG_WZ, REG_X0, REG_YV, TABLE_SEGMENTS)
from .output import (RESULT_SUM, STATUS_MBIST_BUSY, STATUS_RAYS, STATUS_RAYS_IN_FLIGHT, STATUS_RENDER_ACTIVE,
                     WORD_MASK, mbist_report, result_word, status_word)
from .path_scale import path_length, scale, steep
from .ray_setup import render_rays
from .slab import Table, slab_step

REGISTER_WIDTHS = {REG_GRID: 16, REG_WZ: 8, REG_SPACING: 48}
REGISTER_WIDTHS.update({address: 28 for address in range(REG_X0, REG_YV + 1)})
REGISTER_WIDTHS.update({address: 22 for address in range(REG_DX0, REG_DYV + 1)})
TABLE_END = REG_TABLE + 2 * TABLE_SEGMENTS


@dataclass
class Expected:
    """One expected output word, or a whole MBIST report in `words`; mask bits 0 are not compared."""
    epoch: int
    index: int                          # render index for results, report index for reports
    word: int = 0
    mask: int = WORD_MASK
    words: tuple = ()


def header_beat(opcode, count=0, field=0):
    return KIND_HEADER << KIND_LSB | field << 16 | count << 8 | opcode


def data_beat(value):
    return KIND_DATA << KIND_LSB | value


class Engine:
    """Transaction model of drr_top: input beats in, expected output words out.

    Results are kept in issue order, status words and MBIST reports in their own lists, because the
    order between the kinds is free at the east port."""

    def __init__(self, num_slabs=NUM_SLABS, fail_flags=None):
        self.num_slabs = num_slabs
        self.memory = [[None] * COLUMNS for _ in range(num_slabs)]
        self.fail_flags = list(fail_flags) if fail_flags else [0] * num_slabs
        self.epoch = 0
        self.renders = 0
        self.results = []
        self.statuses = []
        self.reports = []
        self._clear()

    def _clear(self):
        self.registers = {address: 0 for address in REGISTER_WIDTHS}
        self.table = Table()
        self.errors = 0
        self.bricks = 0
        self.rays = 0
        self.brick_beat = None
        self.first_half = None
        self.write_left = 0
        self.write_address = 0
        self.drained_known = True
        self.mbist_idle_known = True

    # RESET
    def reset(self, keep_memory=False):
        """Synchronous reset; memory contents are only kept when no load or MBIST could be writing."""
        self._clear()
        self.epoch += 1
        if not keep_memory:
            self.memory = [[None] * COLUMNS for _ in range(self.num_slabs)]

    # INPUT BEATS
    def expected_last(self, data):
        """tlast that the next beat must carry: the last beat of a packet or beat 8,191 of a brick."""
        kind = (data >> KIND_LSB) & 0xF
        if kind == KIND_VOX:
            return int(self.brick_beat == BRICK_BEATS - 1)
        if kind == KIND_HEADER:
            return int(data & 0xFF != OP_WRITE or (data >> 8) & 0xFF == 0)
        if kind == KIND_DATA:
            return int(self.write_left == 1)
        return 0

    def beat(self, data, last):
        kind = (data >> KIND_LSB) & 0xF
        errors = 0
        expected_last = 0
        if kind == KIND_VOX_FIRST:
            errors |= self._close_brick()
            self.drained_known = True
            self.mbist_idle_known = True
            self.brick_beat = 0
            self._voxel(data)
        elif kind == KIND_VOX:
            self.mbist_idle_known = True
            if self.brick_beat is None:
                errors |= 1 << ERR_VOX
            else:
                expected_last = int(self.brick_beat == BRICK_BEATS - 1)
                self._voxel(data)
        elif kind == KIND_HEADER:
            errors |= self._close_brick()
            if self.write_left:
                errors |= 1 << ERR_FRAME
                self.write_left = 0
            expected_last, header_errors = self._header(data)
            errors |= header_errors
        elif kind == KIND_DATA:
            if self.write_left:
                self._write_register(self.write_address, data & WORD_MASK)
                self.write_address = (self.write_address + 1) & 0xFFFF
                self.write_left -= 1
                expected_last = int(self.write_left == 0)
            else:
                errors |= 1 << ERR_DATA
        else:
            errors |= 1 << ERR_KIND
        if int(last) != expected_last:
            errors |= 1 << ERR_LAST
        self.errors |= errors
        return expected_last

    def _close_brick(self):
        if self.brick_beat is None:
            return 0
        self.brick_beat = None
        self.first_half = None
        return 1 << ERR_ABORT

    def _voxel(self, data):
        if self.brick_beat % 2 == 0:
            self.first_half = data
        else:
            column = self.brick_beat // 2
            voxels = column_voxels([self.first_half, data], self.num_slabs)
            for k in range(self.num_slabs):
                self.memory[k][column] = slab_word(voxels, k)
        self.brick_beat += 1
        if self.brick_beat == BRICK_BEATS:
            self.brick_beat = None
            self.bricks += 1

    def _write_register(self, address, value):
        if address in REGISTER_WIDTHS:
            self.registers[address] = value & ((1 << REGISTER_WIDTHS[address]) - 1)
        elif REG_TABLE <= address < TABLE_END:
            self.table.write(address - REG_TABLE, value)
        else:
            self.errors |= 1 << ERR_ADDR

    # PACKETS
    def _header(self, data):
        opcode = data & 0xFF
        count = (data >> 8) & 0xFF
        field = (data >> 16) & 0xFFFF
        if opcode == OP_WRITE:
            self.drained_known = True
            self.write_left = count
            self.write_address = field
            return int(count == 0), 0
        if opcode == OP_RENDER:
            self.mbist_idle_known = True
            self._render()
            return 1, 0
        if opcode == OP_MBIST:
            self.drained_known = True
            self.mbist_idle_known = False
            self.memory = [[0] * COLUMNS for _ in range(self.num_slabs)]
            self.reports.append(Expected(self.epoch, len(self.reports), words=tuple(mbist_report(self.fail_flags))))
            return 1, 0
        if opcode == OP_STATUS:
            self._status(field)
            return 1, 0
        return 1, 1 << ERR_OPCODE

    def _status(self, code):
        mask = WORD_MASK
        if not self.drained_known:
            mask &= ~(STATUS_RENDER_ACTIVE | STATUS_RAYS_IN_FLIGHT | STATUS_RAYS)
        if not self.mbist_idle_known:
            mask &= ~STATUS_MBIST_BUSY
        word = status_word(code, self.errors, 0, 0, int(self.brick_beat is not None), 0, self.bricks,
                           self.rays)
        self.statuses.append(Expected(self.epoch, len(self.statuses), word & mask, mask))
        self.errors = 0

    def east_packet(self, ray):
        """The packet as slab N-1 sends it to the capture register."""
        for k in range(self.num_slabs):
            memory = self.memory[k]
            ray = slab_step(ray, lambda x, y: memory[column_index(x, y)], self.table)
        return ray

    def trace(self, ray):
        """A ray through every slab and the path scale: (scaled sum or None, path length or None, steep flag).

        The sum is None where it depends on unknown memory or is not specified."""
        ray = self.east_packet(ray)
        flag = steep(ray.dx, ray.dy)
        length = path_length(self.registers[REG_SPACING], ray.dx, ray.dy)
        if length is None:
            return None, None, flag
        if length == 0:
            return 0, length, flag
        if ray.sum is None:
            return None, length, flag
        return scale(ray.sum, length), length, flag

    def _render(self):
        index = self.renders
        self.renders += 1
        self.drained_known = False
        for ray in render_rays(self.registers):
            scaled, _, flag = self.trace(ray)
            mask = WORD_MASK if scaled is not None else WORD_MASK & ~RESULT_SUM
            self.results.append(Expected(self.epoch, index, result_word(ray.tag, scaled or 0, flag), mask))
            self.rays += 1
