==============================
Lorne-DRR design specification
==============================

Lorne-DRR computes digitally reconstructed radiographs (DRRs) for the 2D/3D registration of an image-guided
radiotherapy processor. Every candidate patient pose needs a new DRR, so this engine sets the pace of the
registration's optimizer. It is built in ASAP7 for one clock of 1.125 GHz (T = 888.8 ps) and holds about 206,000
placed cells and 128 SRAM macros.

A CT brick of 64 x 64 columns and 4N slices is held in N identical partitions ``drr_slab``, placed in one
west-to-east row under a thin top ``drr_top``. N is the top parameter ``NUM_SLABS``, planned at 8, and 6 to 8 are
accepted. Each slab keeps four slices of every column plus the first slice of the next slab (the halo). A ray-segment
packet enters slab 0 on the west, takes four trilinear samples in every slab and leaves slab N-1 on the east with its
summed attenuation. The top parses the input stream, sets up one ray per base-plane pixel, loads bricks, runs MBIST,
scales every sum by the ray's path length and sends the results east. The base-plane image is warped onto the
detector plane downstream of this block.

The ports, encodings, registers, output words, wait rules and ordering outcomes are given in the Lorne-DRR interface
specification.


Method
======

We take four ideas from two published papers:

- Rays advance exactly one slice per step along the volume's major axis (z), so every slab takes the same four samples
  of every ray and a packet never waits for another. This is the discrete ray casting of "Sheared Interpolation and
  Gradient Estimation for Real-Time Volume Rendering", section 2 (Real-Time Ray-Casting).
- Trilinear sampling runs as linear passes, four along z with one stored weight for that axis, then two along x and
  one along y. Same paper, section 3 (Sheared Tri-Linear Interpolation). Our z weight ``wz`` is set once per render.
- The engine renders the base-plane image, one ray per base-plane pixel, and leaves the 2D warp onto the view plane to
  the host. Same paper, section 2 for the base plane and section 5 (Cube-3 Architecture) for the warp after
  projection.
- The volume is cut into bricks that carry the extra data their stencil needs beyond their own border. Here each slab
  stores one extra slice, so its last z pass needs nothing from a neighbour. This is the 3D blocking of "Accelerating
  3D Convolution Using Streaming Architectures on FPGAs", section Streaming Architecture for Convolution (subsection
  Streaming Architectures).


Function
========

Ray setup
---------

A render issues ``nu * nv`` rays for the loaded brick, v outer and u inner, with tag ``{v[7:0], u[7:0]}``. The setup
registers are linear in the pixel indices, and the hardware steps them with adders::

    x_acc(u, v)  = X0  + u * XU  + v * XV     (mod 2^28, signed Q8.20)
    dx_acc(u, v) = DX0 + u * DXU + v * DXV    (mod 2^22, signed Q2.20)
    x  = x_acc[27:8]                          (signed Q8.12, 20 bits)
    dx = dx_acc[21:8]                         (signed Q2.12, 14 bits)

y and dy follow the same rules with Y0, YU, YV, DY0, DYU and DYV. Every ray starts with ``wz = WZ`` and ``sum = 0``.

Slab
----

Slab k holds voxels 4k to 4k+4 of every column as one 60-bit word, voxel 4k in bits [11:0]. Only the slab's own stored
word matters for its samples. For j = 0 to 3 the slab computes, in signed arithmetic of 22 bits, which never wraps::

    xs = x + j * dx                 ys = y + j * dy
    xi = xs >>> 12  (floor)         yi = ys >>> 12
    fx = xs[11:4]                   fy = ys[11:4]
    valid = (0 <= xi <= 62) and (0 <= yi <= 62)

The four columns are c00 = (xi, yi), c10 = (xi+1, yi), c01 = (xi, yi+1) and c11 = (xi+1, yi+1). For each column,
``a`` is word bits [12j+11:12j] and ``b`` is bits [12j+23:12j+12]. With ``lerp(a, b, w) = a + ((w * (b - a)) >>> 8)``
(floor, so the result stays within [a, b])::

    pz(c) = lerp(a_c, b_c, wz)
    r0    = lerp(pz(c00), pz(c10), fx)
    r1    = lerp(pz(c01), pz(c11), fx)
    ct    = lerp(r0, r1, fy)                                    (12 bits)
    seg   = ct[11:8]
    atten = base[seg] + ((slope[seg] * ct[7:0]) >> 8)           (17 bits)
    contribution = valid ? atten : 0

The slab sends on ``sum_out = min(sum_in + contributions of j = 0..3, 2^24 - 1)``, ``x_out = (x + 4 * dx) mod 2^20``
and ``y_out = (y + 4 * dy) mod 2^20``. Tag, dx, dy and wz pass unchanged. Because every contribution is non-negative,
saturating after each addition gives the same sum as saturating once at the end. A sample that is not valid reads no
macro.

Path scale
----------

The sum counts attenuation per slice, so the east end scales it by the ray's path length per slice. With the voxel
spacings ``sx``, ``sy`` and ``dz`` from the SPACING register (unsigned Q4.12 mm)::

    a = (sx * |dx|) >> 12                    (16 bits)
    b = (sy * |dy|) >> 12                    (16 bits)
    S = (dz*dz >> 12) + (a*a >> 12) + (b*b >> 12)     (22 bits, Q10.12)
    L = isqrt(S << 10)                       (exact floor square root, 16 bits, Q5.11 mm per slice)
    scaled = (sum * L) >> 11                 (32 bits)

The host keeps ``|dx|`` and ``|dy|`` at most 4096 (one column per slice) on every ray. The result for a steeper ray
is not specified. Any exact pipelined square root may be used. The reference model uses an exact integer square root.


Data flow
=========

Beats enter the west port into a skid register and the input buffer. The parser reads the beat kind and sends voxel
beats to the loader, register writes to the configuration registers, renders to the ray setup, MBIST starts to the
March controller and status requests to the status path. Each beat waits at the head of the buffer until its wait rule
allows it, and the beats behind it wait too.

Everything the slabs need apart from rays runs along the spine under the slab row, west to east, with one register
stage per slab pitch: the load words, table writes, the SPACING value for the path scale, the MBIST command and the
reset. Stage k taps slab k's share and captures slab k's fail flags, which travel on east. One return path runs east to
west: the counts of results captured and popped at the east end, and the 'sent' indications of the status word and
the MBIST report.

Rays take the other route. The issue register in the west corridor drives slab 0's west pins, each slab drives the
next across a channel, and slab N-1's east pins feed the capture register in the east corridor. The path scale, the
result FIFO and the output stage sit at the spine's east end.


Data formats
============

The input beats, the ray packet at the slab ports and the output words are given in the interface specification. The
internal formats are these:

- Column word. 60 bits, five 12-bit voxels. Macro bits [63:60] are written 0 by the loader and are tested by MBIST.
- Memory map. Column (x, y) sits in bank ``b = {y[0], x[0]}``, macro ``m = y[5:4]`` within the bank, at word address
  ``{y[3:1], x[5:1]}``. The fail flag of that macro has index ``f = 4b + m``. The four neighbours of any sample differ
  in x and y parity, so they fall in four different banks and one read per bank per cycle gives one sample per cycle.
- Table. Sixteen segments, each with a 16-bit base and a 16-bit slope, addressed ``{segment[3:0], select}`` with
  select 1 for the slope.
- Path length. ``L`` is unsigned Q5.11 mm per slice. The result is ``scaled``, 32 bits.


Slab
====

Units
-----

The slab contains one module per unit:

- ``slab_ray_in``: input register of the ray packet and the four-entry buffer that holds its fields while the samples
  run.
- ``slab_sample_gen``: one sample per cycle, j = 0 to 3, position, validity, bank addresses, enables and fractions.
- ``slab_bank`` (four): the bank registers (address, chip enables, write enable, write data) placed beside the bank's
  four macros and wired straight to their pins, the four macros, the 4:1 macro mux and the 64-bit read register. The
  D inputs of the bank registers select MBIST first, then a load write, then the functional read.
- ``slab_load``: the load registers at the south pins and the bank decode of ``ld_addr``.
- ``slab_lerp``: the two-stage linear interpolator, used by the z, x and y passes.
- ``slab_interp``: four z passes, two x passes and one y pass.
- ``slab_atten``: the table registers, the lookup and the table multiply and add.
- ``slab_accum``: the accumulator, which is also the sum field of the output register, and the output register.
- ``slab_bist``: the MBIST command registers, the compare after the read registers and the sticky fail flags.
- ``drr_sram_256x64`` wraps ``fakeram_256x64`` and ``drr_clock_gate`` wraps ``ICGx1_ASAP7_75t_R`` with its test enable
  on ``scan_en``.

Pipeline
--------

The packet is at the west pins in cycle 0 and ``ray_out_valid`` is asserted in cycle 17. The rows follow sample 0,
and sample j runs j cycles behind it in every stage from the bank registers on.

.. list-table::
   :header-rows: 1
   :widths: 12 10 50

   * - edge
     - cycles
     - register loaded at the edge, and the work before it
   * - 1
     - 1
     - input register
   * - 2
     - 1
     - bank registers for sample 0 (position, split into columns, bank address and enable)
   * - 3
     - 1
     - the macro samples its inputs
   * - 4
     - 1
     - read register (macro clock to output, 4:1 macro mux)
   * - 5, 6
     - 2
     - z pass with wz (voxel pair select, weighted sum of rows)
   * - 7, 8
     - 2
     - x pass with fx, r0 and r1 side by side
   * - 9, 10
     - 2
     - y pass with fy, giving ct
   * - 11
     - 1
     - table lookup (segment select of base and slope)
   * - 12, 13
     - 2
     - table multiply and add, giving atten
   * - 14
     - 1
     - accumulator loaded with the packet's sum plus sample 0
   * - 15 to 17
     - 3
     - samples 1 to 3 added, one per cycle, into the output register
   * -
     - 17
     - total, with the specification's limit at 18

Every multiply gets two stages because an 8 x 8 multiply missed 800 ps at the slow corner in one stage. A lerp forms
``256a + w(b - a)`` as the sum of ``a`` and eight rows, row i being ``b`` where weight bit i is set and ``a`` where it is
clear, each shifted by i. No subtraction precedes the product, the register sits between the two half sums, and the
result is bits [19:8] of the total. The accumulator starts from the packet's incoming sum and
is itself the sum field of the output register, so there is no separate accumulate stage. One cycle is spare. If
placed timing needs another stage somewhere, the table lookup is first merged into the y pass's second stage, which
keeps the total at 17. Using the spare cycle changes ``SLAB_LATENCY`` and is a change of this specification.

The four-entry buffer is enough. Packet n is written at edge 4n+2 and read into the output register at edge 4n+17, so
it holds an entry for 15 cycles, and packets are at least four cycles apart. The SRAM read cycle carries only the macro,
its wire and the 4:1 mux into the read register. The macro's clock to output is 218 ps in its typical view, and with
the wire, the mux and the register's setup the cycle needs about 400 ps of the 888.8 ps period at SS. That figure
rests on the typical-only macro model and is an estimate.


Top
===

Units
-----

The top contains one module per unit:

- ``drr_axis_rx``: skid register on the west port, the input buffer head, beat decode, error flags and the wait rules.
- ``drr_config``: the setup registers, GRID and WZ. Table and SPACING writes are sent east on the spine.
- ``drr_ray_setup``: the stepping adders, the four-cycle issue spacing, the 48 credits and the drain state.
- ``drr_loader``: pairs the two beats of a column, counts columns and sends the column's slab words on the spine.
- ``drr_spine_stage``: one per slab, with the registers of every west-to-east bus and of the return path.
- ``drr_mbist``: the March C- controller at the west end and the ``mbist_active`` register.
- ``drr_path_scale``: the path length and the scaled sum, at the east end.
- ``drr_result_fifo``: 48 entries of flip-flops.
- ``drr_axis_tx``: the status and report storage, the choice of the next word and the output register.
- ``drr_reset_dist``: the reset stages, where they do not sit in the other units.

Ray issue and credits
---------------------

A ray issues when at least four cycles have passed since the previous issue and a credit remains, so with credits
available the rays of one render issue exactly four cycles apart. A credit is taken at issue and comes back when
the ray's result leaves the FIFO, over the east-to-west return. The setup also counts rays issued against results
that have passed the path scale, which gives the drain state used by the wait rules. With the block idle, the first
ray of a render issues three edges after its header is transferred at the port (I = 3): the header enters the head of
the input buffer, is decoded into a start, the setup loads its first position, and the issue register takes the ray.

Path scale pipeline
-------------------

The path scale takes the packet from the capture register. The products that give ``a``, ``b`` and the scaled sum
take two stages each, as in the slab. Each square takes three. With two, its 16 by 8 bit half products filled a whole
stage and missed by up to 13.8 ps at placement (run top-place-3). With three, no end of the squares has less than
45 ps to spare (run top-place-6). The square root takes five:

.. list-table::
   :header-rows: 1
   :widths: 12 60

   * - stage
     - work
   * - 1, 2
     - ``|dx|`` and ``|dy|``, ``sx * |dx|`` and ``sy * |dy|``, giving ``a`` and ``b``
   * - 3, 4, 5
     - ``a*a`` and ``b*b``, as four products of four rows each, then the pairs of products, then the whole square
       shifted by 12. ``dz*dz >> 12`` takes the same three stages after every SPACING write
   * - 6
     - ``S``, and root bits 15 to 13 of ``L = isqrt(S << 10)`` by restoring digit recurrence
   * - 7 to 10
     - root bits 12 to 9, 8 to 5, 4 to 2, and 1 and 0
   * - 11, 12
     - ``(sum * L) >> 11``, into the FIFO on the next edge

This gives P = 12, four more than the first-cut budget of 8, and the latency budget below absorbs it. From root bit 4
on, the radicand holds only the zeros of the shift. The root stages, up to four trial subtractions of up to 18 bits
each, are the tightest paths of the top at placement, with 30.5 ps to spare (run top-place-6). P is taken from the
RTL. SPACING reaches the east end on the spine long before any ray issued after the write, because
such a ray needs 138 cycles to reach the path scale.

Result latency and credit loop
------------------------------

The latency runs from the edge that loads the issue register to the edge that transfers the result at the east port,
with the port ready.

.. list-table::
   :header-rows: 1
   :widths: 50 12 12

   * - step
     - cycles
     - with 18-cycle slabs
   * - issue register to slab 0
     - 1
     - 1
   * - N slabs of ``SLAB_LATENCY``
     - 136
     - 144
   * - capture register
     - 1
     - 1
   * - path scale (P)
     - 12
     - 12
   * - FIFO entry and output register
     - 2
     - 2
   * - total, issue to transfer
     - 152
     - 160

The specification's limit is 160 cycles. The bench measures from the RENDER header's transfer at the port, which adds
I = 3 and gives 155, the figure that the top testbench printed. The 5 cycles left allow up to 5 more path-scale
stages. They no longer cover an 18th cycle in every slab, which would give 163.

The credit loop adds the east-to-west return of N + 1 = 9 stages, 161 cycles in all. One ray every four cycles then
needs ceil(161 / 4) = 41 credits, and 43 in the worst case of 160 + 9 = 169 cycles. We keep 48 credits, equal to
``RESULT_FIFO_DEPTH``, so the loop can grow to 192 cycles before the rate falls, and the FIFO can never overflow.
Back-pressure at the east port stops issue and never stalls a slab.

Loader
------

A brick is 8,192 voxel beats, two per column. The loader pairs them and, after the second beat of a column, forms
the N slab words of the column and sends them east on the spine with the address ``{y, x}``. Stage k hands slab k its
word and passes the rest on, so the load bus narrows by 60 bits a stage. Every slab thus receives one word every
second cycle, 4,096 words per brick, and the west port is never throttled during a brick. The brick takes 8,192 cycles at the port. The
write tail after the last beat is the skid register, the loader, N + 1 spine stages, the slab's load register, the
bank registers and the macro edge, about 13 cycles for slab 7 (estimate from the stage count, measured in the RTL). A
RENDER or MBIST header waits for it.

MBIST controller
----------------

The controller runs March C- on all 64 bits of every word, one operation per cycle, with solid backgrounds. Pass m
tests macro m of every bank in every slab at once, 32 macros. The commands travel east on the spine and every slab
executes them when they reach it. ``mbist_active`` is the MBIST busy state. It is set when the start is accepted and
cleared after a fixed tail that follows the last command, long enough for that command to reach slab N-1 and set its
flag, so it covers the last operation in every slab.

.. list-table::
   :header-rows: 1
   :widths: 50 12

   * - step (estimate from stage counts)
     - cycles
   * - start header transferred to the first command
     - 3
   * - March C-, 4 passes x 10 operations x 256 words
     - 10,240
   * - tail for the last read to reach slab N-1 and set its flag, with margin (N + 16)
     - 24
   * - fail flags and report marker along the spine to the east end
     - 9
   * - report, one summary word and N slab words
     - 9
   * - total
     - about 10,290

The specification's limit is 12,000 cycles from the start header to the transfer of the report's last word, so about
1,700 cycles remain.

East end and output
-------------------

The capture register, the path scale, the 48-entry FIFO and the output register sit at the east end. One status word
and one MBIST report are held there. The west end builds the status word when it accepts the STATUS header and sends
it east on the spine. The report is built from the fail flags collected along the spine. ``drr_axis_tx`` picks the
next word in the order given in the interface specification (section Output order). When a status word or the last
word of a report has been transferred, a 'sent' indication returns west, and only then can the next STATUS or MBIST
header be accepted.

Reset distribution
------------------

``rst_n`` is synchronous and active low, in one clock domain. It reaches every destination (the west end, the
registers inside every slab and the east end) through the same number of register stages, D, so the whole block
enters and leaves reset at the same edge. Stage 1 samples ``rst_n`` at the west end. The reset then runs east on the
spine at one stage per slab pitch, each tap is padded with local stages to the common count, and every slab registers
its ``rst_n`` once more at its pin. The east end keeps its own chain of D stages whose first stage samples ``rst_n``
directly, over a buffered net along the spine. D is counted in the RTL.

Because both ends sample ``rst_n`` in the same cycle, its pin sits at the middle of the south edge beside ``clk``,
which halves the distance to each end. With the pin on the west edge, the net to the east end crossed 1,329 um after
the 400 ps input budget, and the east port's ``m_axis_tvalid`` register missed by 68.6 ps at placement (run
top-place-3). With the pin at the middle, every path from ``rst_n`` met with at least 77 ps to spare (run
top-place-5).

``s_axis_tready`` and ``m_axis_tvalid`` are each qualified with the AND of every stage of their end's chain, from the
first to the last. Both therefore fall right after the first edge that samples ``rst_n`` low and rise only in the
cycle after every internal register has left reset.


Floorplan
=========

Slab
----

Starting utilization is 53%, counting cells and macros over the core.

.. list-table::
   :header-rows: 1
   :widths: 30 18 45

   * - quantity
     - value
     - derivation
   * - macro area
     - 11,236 um²
     - 16 x 16.72 x 42 um
   * - cell area (estimate)
     - 2,700 um²
     - 24,000 cells at about 0.11 um² each
   * - core area
     - 26,300 um²
     - (11,236 + 2,700) / 0.53
   * - outline
     - 162 x 162 um
     - square root of 26,300 is 162.2, and 26,244 um² gives 53.1%
   * - macro row
     - 153.8 um
     - four facing pairs of 2 x 16.72 + 5 um, leaving 8.2 um for the ends and the gaps between pairs
   * - logic band
     - about 75 um
     - 162 - 2 x 42, less the macro halos

Eight macros line the north edge and eight the south edge. Each row is four pairs that face a shared pin channel of
about 5 um, one macro of each pair mirrored, because the macro's pins lie along one 42 um side. The north-west,
north-east, south-west and south-east quadrants hold banks 0, 1, 2 and 3 (``{y0, x0}`` = 00, 01, 10, 11), four macros
each. The logic band between the rows holds, west to east: the ray input and sample generator, the bank registers and
4:1 muxes under their quadrants, the z passes, the x passes (one per row), the y pass, the table and the accumulator,
and the ray output.

The slab has 125 pins on the west edge (117 ray, 8 scan) and 125 on the east edge, at mid-height in the logic band, on
M4 and M6. At 0.192 um per pin on each layer they take about 12 um of the edge. The east pins have the same height and
order as the west pins, so abutting slabs connect straight across the channel. The south edge has 129 pins (clock,
reset, load, table, MBIST and ``scan_en``) on M5 near the middle, about 25 um at the same pitch. They reach the band
over the south macros on M5. Slab signals use M1 to M6.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 30 18 45

   * - quantity
     - value
     - derivation
   * - die width
     - 1,386 um
     - 10 + 8 x 162 + 7 x 10 + 10 (corridor, slabs, channels, corridor)
   * - die height
     - 195 um
     - 25 (spine, 93 rows of 0.27 um) + 4 + 162 + 4
   * - aspect ratio
     - 7.1 : 1
     - 1,386 / 195
   * - slab k origin
     - (10 + 172k, 29) um
     - corridor plus k pitches of 172 um, above the spine and the gap
   * - corridor tracks
     - 641 vertical
     - 10 um over M3 (277), M5 (208) and M7 (156), for 125 ray and scan wires
   * - spine tracks
     - 910 horizontal
     - 25 um over M4 (520) and M6 (390), for about 600 wires at the west end

The slabs sit in one row with 10 um channels, within the specification's 12 um. The 4 um gap under the row keeps
spine cells off the slabs' south pins, and 4 um above it keep the row off the die edge. The spine runs under the row
and holds every top cell apart from the two corridors. A 10 um corridor at each end carries the ray and scan buses
between the spine and slab 0's west pins and slab 7's east pins, because the top has no horizontal signal layer over
a slab. The ray issue register sits in the west corridor and the capture register in the east corridor. The input
interface, configuration, ray setup, loader and MBIST controller sit at the spine's west end, and the path scale, FIFO
and output at its east end.

The spine's height is set by its buses. At the west end it carries the eight slab words (480 bits) with their
address, the table writes, the status and SPACING lanes (54 bits), the MBIST command, the reset and the returns, about
600 wires or two thirds of the M4 and M6 tracks. The load bus narrows eastward while the fail flags grow, and the
east end carries about half as many. The east-end logic, about 9,000 cells with the FIFO (estimate), takes about 100 um of the spine at 40% local
utilization. Top signals use up to M7, and M8 and M9 carry only power.


Clocking
========

There is one clock, ``clk``. It enters at the middle of the south edge (x = 693 um) and drives a balanced binary trunk
along the spine to eight taps, one at the middle of each slab's south edge (x = 91 + 172k um).

.. list-table::
   :header-rows: 1
   :widths: 20 30 20

   * - level
     - branch points (x, um)
     - branch length
   * - root
     - 693
     -
   * - 2
     - 349, 1037
     - 344 um
   * - 4
     - 177, 521, 865, 1209
     - 172 um
   * - 8 taps
     - 91, 263, 435, 607, 779, 951, 1123, 1295
     - 86 um

Every tap is 602 um of trunk from the root. Each tap feeds that slab's ``clk`` pin and the spine registers beside it,
and the corridor and end registers hang on the outer taps. The top's tree takes the slab's pin-to-register insertion
delay from the slab's timing model (about 250 ps, an estimate until the model exists), so spine and end registers are
clocked with the slab registers and not a whole slab tree earlier. Crossings between top and slab then carry only OCV
and the residual skew, as crossings between slabs do. The hold budget below allows 15 ps of skew between taps.

Inside the slab the tree is built from its south pin. The 16 macros are clocked about 30 ps ahead of their bank
registers. That eases hold at the macro pins and gives the read cycle the same 30 ps.


Power
=====

Slab grid:

- M1 and M2 rails along the cell rows.
- M5 straps, which cross the macros' M4 supply pins.
- M6 straps, which are the slab's supply pins.

Top grid:

- M1 and M2 rails with M5 and M6 straps in the spine and corridors.
- M7 straps onto the slab M6 pins and the spine.
- An M8 and M9 mesh, fed at a bump array on M9 at 50 um pitch for each rail. The bumps are modelled as feed points on
  the M9 straps under each pad, 27 x 4 = 108 per rail on a 1,386 x 195 um die.

The static drop limit of 2.5% per rail is shared between the levels, because their drops add. The top holds 2.0% and
each slab 0.5%, each checked in ``func`` and ``mbist``. Every macro is charged 1.5 mW in the analysis. At most 32
macros are active at once in either mode (one per bank in every slab), so charging all 128 bounds any choice of
active macros.


Timing
======

- Uncertainty is 25 ps for setup and 8 ps for hold in every mode.
- OCV is modelled with 5% derates (0.95 early, 1.05 late) on cells and nets. The macro has a typical view only, so
  every figure resting on it is an estimate, and the constraints give its arcs a wider derate.
- Setup is closed at SS (0.63 V, 100 C) with maximum RC. Hold is closed at SS, TT and FF, with minimum RC at the fast
  corner.
- SLVT cells are at most 32% of the cells at each level and overall.

Top port budgets
----------------

The budgets are the specification's and count from the mean clock arrival at the registers. With 25 ps of
uncertainty they leave these internal budgets:

.. list-table::
   :header-rows: 1
   :widths: 40 15 35

   * - ports
     - budget
     - left inside, T - budget - 25 ps
   * - ``s_axis_*`` inputs, ``scan_in``, ``rst_n``, and ``s_axis_tready`` out
     - 400 ps
     - 463.8 ps
   * - ``m_axis_*`` outputs, ``scan_out``, and ``m_axis_tready`` in
     - 355 ps
     - 508.8 ps

Minimum delays are 0, inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs carry 5 fF. In ``shift`` every port has
2.5 ns. ``rst_n`` keeps the budget of the west inputs, although its pin sits at the middle of the south edge (section
Reset distribution). Its nets to the first reset stage of each end cross about 0.66 mm and must fit in the same
463.8 ps.

Slab port budgets
-----------------

The slab budgets are the project's own, set against the mean clock arrival. They are tabled in the interface
specification (section Slab port timing) and derived here.

- Setup. A launching slab brings each output to its pin within T - 480 = 408.8 ps. The receiving slab assumes arrival
  at 450 ps, which leaves about 40 ps for the 10 um channel and the clock difference between neighbours. Both sides
  are also checked with the 25 ps uncertainty, which adds margin to a flat path.
- Hold. Each slab's clock tree is about 250 ps (estimate), and 5% OCV on two of them gives 25 ps. With 15 ps of trunk skew the receiving
  slab must cover data that changes up to 40 ps before its mean clock arrival, so it pads its own input paths
  (minimum input delay -40 ps). Outputs come from registers and have a minimum output delay of 0.
- Every data port is registered next to its pin inside the slab, so these budgets hold whatever the neighbour does.

``bist_active`` is an ordinary registered input of the slab and stays free in ``func`` and ``mbist``, so its paths and
both settings of the bank-register select are timed at 888.8 ps. At the top, ``mbist_active`` is free in ``func`` and
held at 1 in ``mbist``.


Test
====

MBIST
-----

March C- with one operation per cycle:

::

    up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)

That is 10 operations per word. The controller runs four passes, pass m testing macro m of every bank in every slab,
32 macros at once. This is the same four reads per slab as a functional sample, through the same read registers, so
MBIST adds no mux at the macro outputs and no macro current beyond the functional case. Four passes take
4 x 10 x 256 = 10,240 operation cycles against the 12,000-cycle limit.

Read data is compared after the functional read register, all 64 bits, and BIST write data enters through the D-side
select of the bank registers, so no BIST cell sits between a register and a macro pin. Fail flags are sticky per
macro, cleared by ``bist_clear`` at the start, and leave in the MBIST report. After MBIST every macro holds zeros.

Scan
----

Both levels declare ``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en``. In the RTL the slab drives ``scan_out`` to 0
and leaves ``scan_in`` unread, and the top wires ``scan_in`` through slab 0 to slab N-1 and on to ``scan_out``. The
chains are made on the layout database. Flops become scan flops after the floorplan, and the chains are stitched by
location after the first global placement.

- Eight chains run west to east. Chain i enters at ``scan_in[i]``, passes the top's west part i, segment i of every
  slab in order and the top's east part i, and leaves at ``scan_out[i]``.
- Each slab splits its flops into eight segments that differ by at most one flop, stitched from the west pins to the
  east pins. Each segment ends in a negative-level lockup latch (``DLLx1``) before ``scan_out[i]``.
- The top splits its own flops into eight west parts before slab 0 and eight east parts after slab N-1, sized so that
  the full chains are within 10% of each other. With slab segments within one flop, the slabs add at most N flops of
  difference.
- ``scan_en`` is never registered. It is a buffered net from its pin to every scan flop and to the test enable of
  every clock gate, so shift and capture switch in the same cycle everywhere.

Modes
-----

.. list-table::
   :header-rows: 1
   :widths: 12 12 12 22 22

   * - mode
     - period
     - ``scan_en``
     - ``mbist_active`` (top)
     - ``bist_active`` (slab)
   * - ``func``
     - 888.8 ps
     - held 0
     - free
     - free
   * - ``mbist``
     - 888.8 ps
     - held 0
     - held 1
     - free
   * - ``shift``
     - 10 ns (100 MHz)
     - held 1
     - free
     - free

Case analysis holds only the values marked held. In ``func`` the ``mbist_active`` register stays free, so its own
launch paths and both settings of the selects it drives are timed at speed.


Size
====

Cell counts are estimates until the first synthesis: about 24,000 cells per slab and 14,000 in the top, 206,000 in
all with N = 8. N stays between 6 and 8 and is chosen, once the cells are counted, as the one whose total is nearest
206,000. With s cells per slab and t in the top, N = 8 is nearest while 15s + 2t < 412,000, that is while s stays
below 25,600 with t = 14,000. The segment rate does not depend on N. A smaller N shortens the row, the spine and the
trunk, and these are planned again.

Counted figures
---------------

This table receives the counts of the first synthesis, and the outlines frozen at RTL freeze. Neither exists yet.

.. list-table::
   :header-rows: 1
   :widths: 25 20 25 25

   * - level
     - planned cells
     - counted cells
     - outline at RTL freeze
   * - ``drr_slab``
     - 24,000
     - not counted
     - not frozen
   * - ``drr_top``
     - 14,000
     - not counted
     - not frozen
   * - total, N = 8
     - 206,000
     - not counted
     -


Verification
============

Apart from the two slab figures below and the top figures that name their run, no figure in this document comes from
a run yet. The top's cycle counts are derived from the stage lists and were checked by reading the top RTL, and the
bench figures replace them once the runs are made. The slab testbench's run ``workload``, built in the simulator from the slab RTL of commit 0fc30ff, gave
``slab_latency_cycles`` 17 and ``cycles_per_segment`` 4.00. No other run was made for this document.

A bit-exact Python model comes first and writes the test vectors. The top testbench is written from the two
specifications by someone other than the RTL's author, and the slab testbench checks the slab's ports and latency.
The figures they print, and how each is counted, are defined in the interface specification (section Performance
figures). Our own scripts run a scan shift through every chain with the balance figure, a four-state check that no
control output is unknown after reset, flat timing across the hierarchy, and the SLVT share, utilization and channel
widths.
