diff -ruN a/model/engine.py b/model/engine.py
--- a/model/engine.py	2026-12-23 01:51:22.318939434 +0000
+++ b/model/engine.py	2026-12-23 01:51:22.325438504 +0000
@@ -7,7 +7,7 @@
                         REG_WZ, REG_X0, REG_YV, TABLE_SEGMENTS)
 from .output import (RESULT_SUM, STATUS_MBIST_BUSY, STATUS_RAYS, STATUS_RAYS_IN_FLIGHT, STATUS_RENDER_ACTIVE,
                      WORD_MASK, mbist_report, result_word, status_word)
-from .path_scale import path_length, scale
+from .path_scale import path_length, scale, steep
 from .ray_setup import render_rays
 from .slab import Table, slab_step
 
@@ -188,24 +188,34 @@
         self.statuses.append(Expected(self.epoch, len(self.statuses), word & mask, mask))
         self.errors = 0
 
-    def trace(self, ray):
-        """A ray through every slab and the path scale: (scaled sum or None, path length)."""
+    def east_packet(self, ray):
+        """The packet as slab N-1 sends it to the capture register."""
         for k in range(self.num_slabs):
             memory = self.memory[k]
             ray = slab_step(ray, lambda x, y: memory[column_index(x, y)], self.table)
+        return ray
+
+    def trace(self, ray):
+        """A ray through every slab and the path scale: (scaled sum or None, path length or None, steep flag).
+
+        The sum is None where it depends on unknown memory or is not specified."""
+        ray = self.east_packet(ray)
+        flag = steep(ray.dx, ray.dy)
         length = path_length(self.registers[REG_SPACING], ray.dx, ray.dy)
+        if length is None:
+            return None, None, flag
         if length == 0:
-            return 0, length
+            return 0, length, flag
         if ray.sum is None:
-            return None, length
-        return scale(ray.sum, length), length
+            return None, length, flag
+        return scale(ray.sum, length), length, flag
 
     def _render(self):
         index = self.renders
         self.renders += 1
         self.drained_known = False
         for ray in render_rays(self.registers):
-            scaled, _ = self.trace(ray)
+            scaled, _, flag = self.trace(ray)
             mask = WORD_MASK if scaled is not None else WORD_MASK & ~RESULT_SUM
-            self.results.append(Expected(self.epoch, index, result_word(ray.tag, scaled or 0), mask))
+            self.results.append(Expected(self.epoch, index, result_word(ray.tag, scaled or 0, flag), mask))
             self.rays += 1
diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py	2026-12-23 01:51:22.318997473 +0000
+++ b/model/gen_cases.py	2026-12-23 01:51:22.325926829 +0000
@@ -22,10 +22,13 @@
 
 from model.brick import EXTREME_SEED, brick_beat, brick_last
 from model.constants import (BRICK_BEATS, COLUMN_BITS, COLUMNS, KIND_LSB, KIND_VOX, NUM_SLABS, OP_MBIST, OP_RENDER,
-                             OP_STATUS, OP_WRITE, REG_DX0, REG_GRID, REG_SPACING, REG_TABLE, REG_WZ, REG_X0,
+                             OP_STATUS, OP_WRITE, REG_DX0, REG_DXU, REG_DXV, REG_DY0, REG_GRID, REG_SPACING,
+                             REG_TABLE, REG_WZ, REG_X0, RESULT_FIFO_DEPTH, SETUP_SLOPE_BITS, SLOPE_BITS,
                              TABLE_SEGMENTS)
 from model.engine import Engine, data_beat, header_beat
-from model.output import STATUS_MBIST_BUSY, STATUS_RENDER_ACTIVE
+from model.output import RESULT_STEEP, STATUS_MBIST_BUSY, STATUS_RENDER_ACTIVE, WORD_MASK, status_word
+from model.ray_setup import render_rays
+from model.slab import to_signed
 
 CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"
 ONE = 1 << 12
@@ -43,6 +46,9 @@
 # again before every transfer.
 FIFO_PERIOD = 220
 
+# Slopes at and around the steep flag's limits, signed Q2.12
+LIMIT_SLOPES = (-8192, -4097, -4096, -1, 0, 4095, 4096, 4097, 8191)
+
 
 def position(columns):
     """Signed Q8.20 register value for a position in columns."""
@@ -142,6 +148,12 @@
     def input_gaps(self, percent, seed=1):
         self.items.append(6 << 260 | seed << 16 | percent)
 
+    # SLOPES AT THE PATH SCALE
+    def packet_slopes(self):
+        """Signed (dx, dy) of every ray of a render issued now, as slab N-1 sends them to the path scale."""
+        packets = map(self.engine.east_packet, render_rays(self.engine.registers))
+        return {(to_signed(packet.dx, SLOPE_BITS), to_signed(packet.dy, SLOPE_BITS)) for packet in packets}
+
     # FILES
     def save(self, slowdown=1):
         folder = CASES / self.name
@@ -186,6 +198,23 @@
                     -tilt, 2 * tilt / nu, 0.001, tilt, -0.002, -2 * tilt / nv, wz)
 
 
+def limit_grid(dy, fraction, wz):
+    """Twelve rays, dx = 4096 u + v - 1 with a wrap past 8191, so that they take every limit slope and 1, -8191 and
+    -4095 besides. `fraction` fills the setup bits below the packet's Q2.12 slopes."""
+    mask = (1 << SETUP_SLOPE_BITS) - 1
+    registers = geometry(4, 3, 12.25, 9.5, 1.5, 31.0, 0.75, 0.5, 0.0, 0, 0, 0.0, 0, 0, wz)
+    registers[REG_DX0] = ((-1 << 8) + fraction) & mask
+    registers[REG_DXU] = ONE << 8
+    registers[REG_DXV] = 1 << 8
+    registers[REG_DY0] = ((dy << 8) + fraction) & mask
+    return registers
+
+
+def mixed_slopes(wz):
+    """144 rays, 84 of them steep by dx, dy or both, whose flags repeat with no period up to the FIFO depth."""
+    return geometry(16, 9, 4.0, 3.5, 0.3, 6.0, 0.2, 6.0, 1.43, -0.02, -0.21, -0.92, 0.6, -1.98, wz)
+
+
 def fill_noise(registers, rng):
     """Sets bits above every register's width, which the registers must ignore."""
     return {address: value | rng.randrange(1 << 16) << 48 for address, value in registers.items()}
@@ -527,9 +556,97 @@
     case.save(slowdown=3)
 
 
+def steep():
+    rng = random.Random(1111)
+    case = Case("steep")
+    table = random_table(rng)
+    case.registers(table)
+    case.registers({REG_SPACING: spacing(0.9765625, 1.25, 2.5)})
+    case.brick(0x0E0E)
+
+    # LIMIT SLOPES
+    slopes = set()
+    for index, dy in enumerate(LIMIT_SLOPES):
+        case.registers(limit_grid(dy, 0xFF * (index % 2), rng.randrange(256)))
+        slopes |= case.packet_slopes()
+        case.render()
+    missing = {(dx, dy) for dx in LIMIT_SLOPES for dy in LIMIT_SLOPES} - slopes
+    assert not missing, sorted(missing)
+    case.fence()
+    case.status(0x0C01)
+    case.wait()
+
+    # FULL RESULT FIFO
+    case.registers({REG_SPACING: spacing(1.0, 0.8, 2.0)})
+    case.registers(mixed_slopes(0x5A))
+    case.east(1)
+    first = len(case.engine.results)
+    issued = case.engine.rays
+    case.render()
+    flags = [int(result.word & RESULT_STEEP != 0) for result in case.engine.results[first:]]
+    assert all(len(set(flags[i::RESULT_FIFO_DEPTH])) == 2 for i in range(RESULT_FIFO_DEPTH))
+
+    # With the east port stalled the output register holds one result and the FIFO the next 48, so exactly 49 rays
+    # of this render have issued and every one has passed the path scale.
+    case.idle(1000)
+    case.status(0x0C02)
+    held = case.engine.statuses[-1]
+    held.word = status_word(0x0C02, errors=0, mbist_busy=0, render_active=1, brick_open=0, rays_in_flight=0,
+                            bricks=case.engine.bricks, rays=issued + RESULT_FIFO_DEPTH + 1)
+    held.mask = WORD_MASK
+
+    case.east_pulse(FIFO_PERIOD)
+    case.east(0, after=(len(flags) + 2) * FIFO_PERIOD)
+    case.fence()
+    case.status(0x0C03)
+    case.wait()
+
+    # RESETS IN A RENDER
+    # The bench takes an east item only once the one before has applied, so this one waits for the ready port above
+    # and the stall below counts from the render alone.
+    case.east(0)
+    setup = dict(table)
+    setup.update({REG_SPACING: spacing(1.0, 1.0, 2.5)})
+    state = dict(setup)
+    state.update(mixed_slopes(0x3C))
+    case.registers(state)
+
+    # Reset with steep results in the FIFO and at the stalled east port. The stall starts while tag 0x0204, 0x0205
+    # or 0x0206 is offered, all three steep. The first beat after reset is a render of the reset registers, one flat
+    # ray with a zero sum.
+    case.render()
+    case.east(1, after=300)
+    case.reset(delay=400, low=6, keep_memory=True)
+    case.east(0)
+    case.render()
+    case.wait()
+
+    # One-cycle reset while steep and flat results stream out
+    case.registers(state)
+    case.render()
+    case.reset(delay=350, low=1, keep_memory=True)
+    case.render()
+    case.wait()
+
+    # Reset in a render of flat rays, then a steep ray first
+    case.registers(setup)
+    case.registers(across(16, 8, 0x81))
+    case.render()
+    case.reset(delay=300, low=2, keep_memory=True)
+    case.write(REG_DY0, [slope(-2.0)])
+    case.render()
+    case.write(REG_DY0, [0])
+    case.render()
+    case.registers(state)
+    case.render()
+    case.fence()
+    case.status(0x0C04)
+    case.save()
+
+
 def main():
     for build in (workload, backpressure, inflight, mbist, faults, status_stall, fifo_full, reset, edges, errors,
-                  random_mix):
+                  random_mix, steep):
         build()
 
 
diff -ruN a/model/output.py b/model/output.py
--- a/model/output.py	2026-12-23 01:51:22.319060080 +0000
+++ b/model/output.py	2026-12-23 01:51:22.325627368 +0000
@@ -3,8 +3,8 @@
 WORD_MASK = (1 << 64) - 1
 
 
-def result_word(tag, scaled):
-    return OUT_RESULT << 60 | tag << 44 | scaled
+def result_word(tag, scaled, steep=0):
+    return OUT_RESULT << 60 | tag << 44 | steep << 32 | scaled
 
 
 def status_word(code, errors, mbist_busy, render_active, brick_open, rays_in_flight, bricks, rays):
@@ -18,6 +18,7 @@
 STATUS_RAYS_IN_FLIGHT = 1 << 24
 STATUS_RAYS = 0xFFFF
 RESULT_SUM = 0xFFFFFFFF
+RESULT_STEEP = 1 << 32
 
 
 def mbist_report(fail_flags):
diff -ruN a/model/path_scale.py b/model/path_scale.py
--- a/model/path_scale.py	2026-12-23 01:51:22.319105104 +0000
+++ b/model/path_scale.py	2026-12-23 01:51:22.325660560 +0000
@@ -11,13 +11,20 @@
     return spacing & mask, (spacing >> SPACING_BITS) & mask, (spacing >> (2 * SPACING_BITS)) & mask
 
 
+def steep(dx, dy):
+    """Steep ray flag of the packet's 14-bit slopes, set above one column per slice either way (-8192 included)."""
+    return int(abs(to_signed(dx, SLOPE_BITS)) > UNIT or abs(to_signed(dy, SLOPE_BITS)) > UNIT)
+
+
 def path_length(spacing, dx, dy):
-    """Path length per slice in Q5.11 mm from the SPACING register and the ray's 14-bit slopes."""
+    """Path length per slice in Q5.11 mm from the SPACING register and the ray's 14-bit slopes.
+
+    None for a steep ray, whose scaled sum is not specified."""
+    if steep(dx, dy):
+        return None
     sx, sy, dz = spacing_fields(spacing)
     magnitude_x = abs(to_signed(dx, SLOPE_BITS))
     magnitude_y = abs(to_signed(dy, SLOPE_BITS))
-    if magnitude_x > UNIT or magnitude_y > UNIT:
-        raise ValueError("slope magnitude above one column per slice")
     a = (sx * magnitude_x) >> POS_FRAC
     b = (sy * magnitude_y) >> POS_FRAC
     square = ((dz * dz) >> POS_FRAC) + ((a * a) >> POS_FRAC) + ((b * b) >> POS_FRAC)
diff -ruN a/model/test_engine.py b/model/test_engine.py
--- a/model/test_engine.py	2026-12-23 01:51:22.319291513 +0000
+++ b/model/test_engine.py	2026-12-23 01:51:22.325694875 +0000
@@ -1,11 +1,11 @@
 from model.brick import brick_beat, brick_last, pack_beat
 from model.constants import (ERR_ABORT, ERR_ADDR, ERR_DATA, ERR_FRAME, ERR_KIND, ERR_LAST, ERR_OPCODE, ERR_VOX,
                              KIND_VOX, KIND_VOX_FIRST, OP_MBIST, OP_RENDER, OP_STATUS, OP_WRITE, REG_DX0, REG_DXU,
-                             REG_GRID, REG_SPACING, REG_TABLE, REG_WZ, REG_X0, REG_XU, REG_XV, REG_Y0)
+                             REG_DY0, REG_GRID, REG_SPACING, REG_TABLE, REG_WZ, REG_X0, REG_XU, REG_XV, REG_Y0)
 from model.engine import Engine, data_beat, header_beat
-from model.output import word_last
+from model.output import RESULT_STEEP, RESULT_SUM, WORD_MASK, result_word, word_last
 from model.ray_setup import render_rays
-from model.slab import Table
+from model.slab import Ray, Table
 
 ONE = 1 << 12
 
@@ -192,3 +192,60 @@
     engine.beat(header_beat(OP_RENDER), 1)
     expected = sum(100 * s + 50 + 50 for s in range(32))
     assert engine.results[-1].word & 0xFFFFFFFF == expected
+
+
+def test_result_word_steep_bit():
+    word = result_word(0xABCD, 0xFFFFFFFF, 1)
+    assert word >> 60 == 1
+    assert (word >> 44) & 0xFFFF == 0xABCD
+    assert word & RESULT_STEEP
+    assert (word >> 33) & 0x7FF == 0
+    assert result_word(0xABCD, 0xFFFFFFFF) & RESULT_STEEP == 0
+
+
+def test_steep_rays_are_flagged_and_their_sums_masked():
+    engine = Engine()
+    load_uniform(engine, 0x20)
+    write(engine, REG_TABLE, [0x40, 0x10])
+    write(engine, REG_SPACING, [ONE | ONE << 16 | ONE << 32])
+    write(engine, REG_GRID, [0x0102])
+    write(engine, REG_X0, [20 << 20])
+    write(engine, REG_Y0, [20 << 20])
+    write(engine, REG_DX0, [((-ONE - 1) << 8) & 0x3FFFFF, 1 << 8, (2 * ONE + 1) << 8])
+    engine.beat(header_beat(OP_RENDER), 1)
+    results = engine.results[-6:]
+    flags = [(result.word >> 32) & 1 for result in results]
+    assert flags == [1, 0, 0, 0, 1, 1]
+    for result in results:
+        assert (result.word >> 33) & 0x7FF == 0
+        assert result.mask >> 32 == WORD_MASK >> 32
+        if result.word & RESULT_STEEP:
+            assert result.mask & RESULT_SUM == 0 and result.word & RESULT_SUM == 0
+        else:
+            assert result.mask == WORD_MASK and result.word & RESULT_SUM != 0
+
+
+def test_steep_flag_follows_the_packet_slopes():
+    engine = Engine()
+    write(engine, REG_SPACING, [ONE << 32])
+    write(engine, REG_GRID, [0x0003])
+    accumulators = [(ONE << 8) | 0xFF, (ONE + 1) << 8, (-ONE << 8) + 0xFF, (-ONE << 8) - 1]
+    write(engine, REG_DY0, [accumulators[0]])
+    engine.beat(header_beat(OP_RENDER), 1)
+    write(engine, REG_DY0, [accumulators[1] & 0x3FFFFF])
+    engine.beat(header_beat(OP_RENDER), 1)
+    write(engine, REG_DY0, [accumulators[2] & 0x3FFFFF])
+    engine.beat(header_beat(OP_RENDER), 1)
+    write(engine, REG_DY0, [accumulators[3] & 0x3FFFFF])
+    engine.beat(header_beat(OP_RENDER), 1)
+    flags = [(result.word >> 32) & 1 for result in engine.results[::4]]
+    assert flags == [0, 1, 0, 1]
+
+
+def test_slabs_pass_steep_slopes_unchanged():
+    engine = Engine()
+    for dx in (0x2000, 0x1FFF, (-ONE - 1) & 0x3FFF, ONE + 1):
+        for dy in (0x2000, 0, ONE):
+            ray = Ray(tag=0x0102, x=(10 << 12), y=(50 << 12), dx=dx, dy=dy, wz=0x40)
+            packet = engine.east_packet(ray)
+            assert (packet.dx, packet.dy, packet.tag) == (dx, dy, 0x0102)
diff -ruN a/model/test_path_scale.py b/model/test_path_scale.py
--- a/model/test_path_scale.py	2026-12-23 01:51:22.319346657 +0000
+++ b/model/test_path_scale.py	2026-12-23 01:51:22.325851468 +0000
@@ -1,10 +1,10 @@
 import math
 
-import pytest
-
-from model.path_scale import path_length, scale
+from model.path_scale import path_length, scale, steep
 
 ONE = 1 << 12
+LIMIT_SLOPES = (-8192, -4097, -4096, -1, 0, 4095, 4096, 4097, 8191)
+LIMIT_FLAGS = (1, 1, 0, 0, 0, 0, 0, 1, 1)
 
 
 def spacing(sx_mm, sy_mm, dz_mm):
@@ -42,9 +42,31 @@
         assert length * length <= square << 10 < (length + 1) ** 2
 
 
-def test_slope_above_one_is_rejected():
-    with pytest.raises(ValueError):
-        path_length(spacing(1, 1, 1), ONE + 1, 0)
+def test_steep_flag_one_slope_at_a_time():
+    for value, flag in zip(LIMIT_SLOPES, LIMIT_FLAGS):
+        assert steep(value & 0x3FFF, 0) == flag, value
+        assert steep(0, value & 0x3FFF) == flag, value
+
+
+def test_steep_flag_both_slopes():
+    for dx, flag_x in zip(LIMIT_SLOPES, LIMIT_FLAGS):
+        for dy, flag_y in zip(LIMIT_SLOPES, LIMIT_FLAGS):
+            assert steep(dx & 0x3FFF, dy & 0x3FFF) == (flag_x | flag_y), (dx, dy)
+
+
+def test_steep_flag_reads_fourteen_bits():
+    assert steep(0x2000, 0) == 1
+    assert steep(0x1FFF, 0x3000) == 1
+    assert steep(0x3000, 0x1000) == 0
+    assert steep(0x3FFF | 1 << 14, 0) == 0
+
+
+def test_steep_ray_has_no_length():
+    config = spacing(1, 1, 1)
+    assert path_length(config, ONE + 1, 0) is None
+    assert path_length(config, 0, (-ONE - 1) & 0x3FFF) is None
+    assert path_length(config, 0x2000, 0) is None
+    assert path_length(config, ONE, (-ONE) & 0x3FFF) == math.isqrt((3 * ONE) << 10)
 
 
 def test_scale():
