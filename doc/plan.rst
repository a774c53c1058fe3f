==============================
Lorne-DRR design specification
==============================

Lorne-DRR computes digitally reconstructed radiographs (DRRs) for the 2D/3D registration of an image-guided radiotherapy
processor. Every candidate patient pose needs a new DRR, so this engine sets the pace of the registration's optimizer.
It is built in ASAP7 for one clock of 1.125 GHz (T = 888.8 ps) with 128 SRAM macros. The requirement estimated about
206,000 placed cells. As built, the block has 128,926 cells with eight slabs (``make check-slvt`` in the release build,
run clean-3, section Size), because a slab needs about 12,200 cells where 24,000 were estimated. Nothing was padded to
reach the estimate.

A CT brick of 64 x 64 columns and 4N slices is held in N identical partitions ``drr_slab``, placed in one west-to-east
row under a thin top ``drr_top``. N is the top parameter ``NUM_SLABS``, which is 8, and 6 to 8 are accepted (section
Size). Each slab keeps four slices of every column plus the first slice of the next slab (the halo). A ray-segment
packet enters slab 0 on the west, takes four trilinear samples in every slab and leaves slab N-1 on the east with its
summed attenuation. The top parses the input stream, sets up one ray per base-plane pixel, loads bricks, runs MBIST,
scales every sum by the ray's path length and sends the results east. The base-plane image is warped onto the detector
plane downstream of this block.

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

The host keeps ``|dx|`` and ``|dy|`` at most 4096 (one column per slice) on every ray. The scaled sum of a steeper
ray is not specified. Any exact pipelined square root may be used. The reference model uses an exact integer square
root.

Steep ray flag (ECO 1)
----------------------

The host cannot tell an unspecified scaled sum from a good one, so ECO 1 marks it. The path scale works out a flag
from the slopes in its capture register::

    steep = (dx > 4096) or (dx < -4096) or (dy > 4096) or (dy < -4096)      (dx, dy signed Q2.12, 14 bits)

The slopes are those of the ray packet as slab N-1 sends it, which are the issued slopes of section Ray setup, since
no slab changes them.
The flag covers -8192, which has no positive twin. It travels with its sum through the path scale's stages and the
result FIFO and leaves as bit 32 of the ray's result word. The scaled sum of a flagged ray stays unspecified. No other
word, latency, throughput or wait rule changes, and the slabs, the top's ports and its pins are those of release 1.2.

Release 1.3 built ECO 1 as a functional ECO on the routed top of release 1.2 (Lorne-DRR ECO 1 plan). From layout
revision B (release 1.4) the flag is in the RTL, and both levels are built from it. The 1.2 netlist has no flag and
sends bit 32 of every result word as 0.


Data flow
=========

Beats enter the west port into a skid register and the input buffer. The parser reads the beat kind and sends voxel
beats to the loader, register writes to the configuration registers, renders to the ray setup, MBIST starts to the
March controller and status requests to the status path. Each beat waits at the head of the buffer until its wait rule
allows it, and the beats behind it wait too.

Everything the slabs need apart from rays runs along the spine under the slab row, west to east, with one register stage
per slab pitch. The voxel lanes carry the load words, and they also carry the table writes and the east messages (the
status payload and the SPACING value for the path scale). Beside them run the MBIST command, the fail flag slots and the
reset. Stage k taps slab k's share and puts slab k's fail flags into its slot, which travels on east. One return path
runs east to west. It carries an indication for each result captured and each result popped at the east end, and the
'sent' indications of the status word and the MBIST report.

Rays take the other route. The issue register drives slab 0's west pins, each slab drives the next across a channel, and
slab N-1's east pins feed the capture register, which is the first stage of the path scale. The path scale, the result
FIFO and the output stage sit at the spine's east end. In the placed top the issue register stands in the west corridor
and the capture register in the spine under slab 7.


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
``256a + w(b - a)`` as the sum of ``a`` and eight rows, row i being ``b`` where weight bit i is set and ``a`` where it
is clear, each shifted by i. No subtraction precedes the product. The first stage reduces the nine rows to a sum word
and a carry word with four levels of full adders, the register holds both, and the second stage adds them, so the
carry chain falls in the second stage. The result is bits [19:8] of the total. The table multiply is built the same
way. The accumulator starts from the packet's incoming sum and is itself the sum field of
the output register, so there is no separate accumulate stage. One cycle is spare. If placed timing needs another stage
somewhere, the table lookup is first merged into the y pass's second stage, which keeps the total at 17. Using the spare
cycle changes ``SLAB_LATENCY`` and is a change of this specification.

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
each, are the tightest paths of the top at placement, with 23.5 ps to spare on the views of the slab's fourth placement
(run top-place-8). P is taken from the RTL, where the capture register comes before these twelve stages. SPACING reaches
the east end on the spine long before any ray issued after the write, because such a ray needs 138 cycles to reach the
path scale.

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

The specification's limit is 160 cycles. The testbench measures from the RENDER header's transfer at the port, which
adds I = 3 and gives 155. The top testbench printed ``result_latency_cycles`` 155 in its sign-off bench check, on the
RTL of run top-place-6. The 5 cycles left allow up to 5 more path-scale stages. They no longer cover an 18th cycle in
every slab, which would give 163.

The credit loop adds the east-to-west return of N + 1 = 9 stages, 161 cycles in all. One ray every four cycles then
needs ceil(161 / 4) = 41 credits, and 43 in the worst case of 160 + 9 = 169 cycles. We keep 48 credits, equal to
``RESULT_FIFO_DEPTH``, so the loop can grow to 192 cycles before the rate falls, and the FIFO can never overflow.
Back-pressure at the east port stops issue and never stalls a slab.

Loader
------

A brick is 8,192 voxel beats, two per column. The loader pairs them and, after the second beat of a column, puts the
column's voxels 0 to 4N on the spine's voxel lanes with the address ``{y, x}``. Slab k reads voxels 4k to 4k+4 from lane
bits 48k to 48k+59, so its halo voxel is also the first voxel of slab k+1 and is carried once. The lanes hold 48N + 12
bits at the west end (396 bits with N = 8). Stage k hands slab k its word and passes voxels 4k+4 to 4N on, so the lanes
narrow by 48 bits a stage. A table write rides in bits 48k to 48k+20 of every slab's group, and an east message is
repeated in the low bits of every group and read whole from the last group at the east end.

Every slab receives one word every second cycle, 4,096 words per brick, and the west port is never throttled during a
brick. The brick takes 8,192 cycles at the port (``brick_load_cycles`` 8192, top testbench sign-off bench check on the
RTL of run top-place-6). After its last column word the loader holds 'load writes finished' low for N + 4 = 12 cycles
(RTL), which covers the N spine stages, the slab's load register, the bank registers and the macro edge. A RENDER or
MBIST header waits for it.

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

   * - step (from the stage counts of the RTL)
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

The top testbench measured ``mbist_cycles`` 10,292 in run ``mbist`` (sign-off bench check on the RTL of run
top-place-6). The specification's limit is 12,000 cycles from the start header to the transfer of the report's last
word, so 1,708 cycles remain.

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

``rst_n`` is synchronous and active low, in one clock domain. It reaches every destination (the west end, the registers
inside every slab and the east end) through the same number of register stages, D, so the whole block enters and leaves
reset at the same edge. Stage 1 samples ``rst_n`` at the west end. The reset then runs east on the spine at one stage
per slab pitch, each tap is padded with local stages to the common count, and every slab registers its ``rst_n`` once
more at its pin. The east end keeps its own chain of D stages whose first stage samples ``rst_n`` directly, over a
buffered net along the spine. The RTL sets D = N + 1, which is 9 with eight slabs (``RESET_STAGES`` in ``drr_top``). The
four-state reset check (``make check-reset``) counted 9 stages on the top RTL and on the routed top, and
``s_axis_tready`` opened exactly 9 edges after ``rst_n`` rose. Every run of the top testbench reported its reset exit
after 9 cycles (run clean-3).

Because both ends sample ``rst_n`` in the same cycle, its pin sits at the middle of the south edge beside ``clk``, which
halves the distance to each end. With the pin on the west edge, the net to the east end crossed 1,329 um after the 400
ps input budget, and the east port's ``m_axis_tvalid`` register missed by 68.6 ps at placement (run top-place-3). With
the pin at the middle, every path from ``rst_n`` met with at least 77 ps to spare (run top-place-5), and with 61 ps or
more on the later slab views (runs top-place-7 and top-place-8). Flat timing of the release build meets setup on the
paths from the ``rst_n`` pin by 99.8 ps or more at SS (run maps-3). In its routed top the ``rst_n`` pin is at
x = 661.644 um, beside ``scan_en`` (661.740 um) and ``clk`` (669.516 um), within 5 um of the middle of the south edge
(665.6 um, run maps-3).

``s_axis_tready`` and ``m_axis_tvalid`` are each qualified with the AND of every stage of their end's chain, from the
first to the last. Both therefore fall right after the first edge that samples ``rst_n`` low and rise only in the
cycle after every internal register has left reset.


Floorplan
=========

Slab
----

The outline is set by the macros and a starting utilization of 53%, counting cells and macros over the core. We
planned it on the estimate of 24,000 cells. The slab came out far smaller, so the measured outline is tabled beside
the planned one.

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - quantity
     - planned
     - as placed
     - derivation, and the run that measured it
   * - macro area
     - 11,236 um²
     - 11,236 um²
     - 16 x 16.72 x 42 um
   * - cell and macro area
     - 13,936 um²
     - 12,748 um²
     - planned with 24,000 cells at about 0.11 um² each, measured on the RTL of commit 44daea0 (run slab-place-4)
   * - core area
     - 26,300 um²
     - 24,128 um²
     - area over 0.53, with the height rounded up to an even number of rows
   * - outline
     - 162 x 162 um
     - 155.142 x 155.520 um
     - square root of the core area, giving 52.8% (run slab-place-4)
   * - macro row
     - 153.8 um
     - 153.8 um
     - four facing pairs of 2 x 16.72 + 5 um, leaving 1.3 um of the 155.142 um width
   * - logic band
     - about 75 um
     - about 70 um
     - 155.52 - 2 x 42, less the macro halos of two rows

Eight macros line the north edge and eight the south edge. Each row is four pairs that face a shared pin channel of
5 um, one macro of each pair mirrored, because the macro's pins lie along one 42 um side. The north-west, north-east,
south-west and south-east quadrants hold banks 0, 1, 2 and 3 (``{y0, x0}`` = 00, 01, 10, 11), four macros each. The
logic band between the rows holds the ray input and sample generator, the bank registers and 4:1 muxes under their
quadrants, the interpolator, the table, the accumulator and the ray output. At a target density of 0.6 the placed logic
gathers in the middle of the band (run slab-place-4). In the release build ``make check-floorplan`` reads a utilization
of 54.3%, cells and macros over the core (run clean-3).

The slab has 125 pins on the west edge (117 ray, 8 scan) and 125 on the east edge, all on M4 at a pitch of 0.144 um,
centred at mid-height from y = 68.8 to 85.7 um. The east pins have the same heights and order as the west pins, so
abutting slabs connect straight across the channel. The south edge has 129 pins on M5, placed on tracks clear of the M5
straps. ``clk`` is at the middle (x = 78.06 um), the load pins take the west half, and ``rst_n``, ``scan_en``, the table
and the MBIST pins take the east half. They reach the band over the south macros on M5. Slab signals use M1 to M6.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 24 18 18 40

   * - quantity
     - planned
     - as placed
     - derivation
   * - die width
     - 1,386 um
     - 1,331.136 um
     - 10 + 8 x 155.142 + 7 x 10 + 10 (corridor, slabs, channels, corridor)
   * - die height
     - 195 um
     - 188.63 um
     - 25.11 (spine, 93 rows of 0.27 um) + 4 + 155.52 + 4
   * - aspect ratio
     - 7.1 : 1
     - 7.06 : 1
     - width over height
   * - slab k origin
     - (10 + 172k, 29) um
     - (10.03 + 165.14k, 29.136) um
     - corridor plus k pitches of slab and channel, on the placement grid, above the spine and the gap
   * - channels
     - 10 um
     - 9.978 to 10.026 um
     - the slab origins rounded to the placement grid, within the specification's 12 um
   * - corridors
     - 10 um
     - 10.032 um west, 9.978 um east
     - as the channels
   * - corridor tracks
     - 641 vertical
     - about 640 vertical
     - 10 um over M3 (277), M5 (208) and M7 (156), for 125 ray and scan wires
   * - spine tracks
     - 910 horizontal
     - 915 horizontal
     - 25.11 um over M4 (523) and M6 (392), for about 450 wires at the west end

The as-placed figures are those of the floorplan of run top-place-8, on the views of the slab's fourth placement.
``make check-top-floorplan`` reads the same die, channels and corridors in the release build (run clean-3). Runs
top-place-3 to top-place-6 used the earlier slab outline of 154.872 x 154.980 um, on which the die was 1,328.976 x
188.09 um and the channels 9.96 to 10.008 um. The slab origins are:

.. list-table::
   :header-rows: 1
   :widths: 10 12 12 12 12 12 12 12 12

   * - slab
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - x (um)
     - 10.032
     - 175.152
     - 340.320
     - 505.440
     - 670.608
     - 835.728
     - 1,000.896
     - 1,166.016

Every slab is placed in R0 at y = 29.136 um. The 4 um gap under the row keeps spine cells off the slabs' south pins, and
4 um above it keep the row off the die edge. The spine runs under the row and holds every top cell apart from the two
corridors. A corridor at each end carries the ray and scan buses between the spine and slab 0's west pins and slab 7's
east pins, because the top has no horizontal signal layer over a slab. The input interface, configuration, ray setup,
loader and MBIST controller sit at the spine's west end, and the path scale, FIFO and output at its east end.
``s_axis_*`` and ``scan_in`` enter on the west edge and ``m_axis_*`` and ``scan_out`` leave on the east edge, at the
spine's height on M4 and M6. ``clk``, ``rst_n`` and ``scan_en`` enter on M5 within 5 um of the middle of the south edge.

The spine's height is set by its buses. At the west end it carries the 396 lane bits with their address and valid bits,
the MBIST command, the fail flag slots, the reset and the returns, about 450 wires or half of the M4 and M6 tracks. The
lanes narrow eastward by 48 bits a stage while the other buses keep their width. The placed top's 4,606.1 um² of cells
fill about an eighth of the rows in the spine and corridors (run top-place-8). Top signals use M2 to M7, and M8 and M9
carry only power.


Spare cells
-----------

From layout revision B both levels carry spare cells for metal-only ECOs: 12 groups of 17 cells in the slab and 31
at the top, 1.6% and 1.7% of the placed standard cells, with every placed cell within 50 um of a group. The group
mix, the places, how a spare is tied and clocked and how the spares are checked are given in Lorne-DRR spare cells.
The outlines, pins and rows above are unchanged by them.


Clocking
========

There is one clock, ``clk``. It enters on M5 near the middle of the south edge (x = 669.516 um in the routed top of the
release build, run maps-3) and drives a balanced binary trunk along the spine to eight taps, one under each slab's
``clk`` pin (x = 78.06 um from the slab's origin). The trunk's root sits midway between the outer taps, 3.4 um west of
the pin. The branch points below are derived from the slab origins, which have not moved since run top-place-8.

.. list-table::
   :header-rows: 1
   :widths: 20 40 20

   * - level
     - branch points (x, um)
     - branch length
   * - root
     - 666.1
     -
   * - 2
     - 335.8, 996.4
     - 330.3 um
   * - 4
     - 170.7, 500.9, 831.2, 1,161.5
     - 165.1 um
   * - 8 taps
     - 88.1, 253.2, 418.4, 583.5, 748.7, 913.8, 1,079.0, 1,244.1
     - 82.6 um

Every tap is 578 um of trunk from the root, through the same eight BUFx16f cells. Each tap cell drives only the root
of its slab's ``clk`` pin, behind a chain of balance pads. The top registers hang from the wire into the tap cell,
one trunk cell earlier, since the top's trees are deeper than the slab pin's path by more than a cell at every tap
(``cts.groups.rpt``, run tree-1). A tap's top registers therefore load neither its tap cell nor its slab pin.

Below each tap the top registers hang from a spine root, and under it from a direct root (the registers that no
clock gate drives) and from gate roots (the clock gates). A unit with eight clock gates or more, the FIFO and the
configuration unit, gives its gates a gate root of their own, so that a pad before it serves all its gates; the
other gates of a tap share one gate root, which keeps the common point of units that pass data to each other low in
the tree. The units of the west corridor, the setup and configuration units, whose sinks lie more than 20 um north
of the trunk (``cts.taps.rpt``), hang from a second spine root at tap 0, so that their deeper trees no longer delay
every other group of tap 0. Each unit hangs from one tap as a whole, the tap nearest the mean place of its clock
sinks, and each spine stage from its slab's tap: the input, loader, setup, configuration and MBIST units from tap 0,
the path scale, the FIFO and the east reset stages from tap 6, and the output unit from tap 7. Pipeline paths then
cross a tap boundary only between neighbouring spine stages. The top's tree takes the slab's pin-to-register
insertion delay from the slab's timing model, so spine and end registers are clocked with the slab registers and not
a whole slab tree earlier.

Each group of a root (its direct registers, or one clock gate's) is padded with BUFx2 cells at FF until it meets the
latest group of its root, first before a gate root by the least that its gates need and then at each gate for the
rest. Then the slab pins are padded together until the slab registers meet the latest root, and each spine root
until its registers meet its slab's registers. In release 1.2 the tree has 229 such pads (510 in release 1.1, 286 in
1.0.1): 197 on groups, most of them on the FIFO's 50 gates, 1 before a gate root, 6 on slab pins and 25 on spine
roots (run tree-12).

The trunk's detailed routes set the skew between the slab pins. The trunk shares the spine's M6 with its buses and
steps between tracks over M7 by chance, so like segments differ by up to 6 ps of wire delay (run tree-before), and
the placement estimate of 3.9 ps of skew at SS became 21.7 ps on the routed layout of release 1.1. Once the top is
routed, each slab pin's chain of pads is therefore given one pad less or up to two more on extracted wires, the
choice that gives the least skew at the worst of SS, TT and FF, and the changed nets are routed again
(``flow/top/clock_trim.tcl``, report ``clock_trim.rpt``). In release 1.2 the trim took one pad from the chains of
slabs 6 and 7, and the slab pins are 11.3 ps apart at SS, 9.3 ps at TT and 8.6 ps at FF, within the 15 ps that the
slab's hold budget allows (below). The mean arrival at the 7,788 top registers is 546.5 ps at SS, 414.8 ps at TT and
340.4 ps at FF (598.2 ps at SS in release 1.1, 565.1 ps in 1.0.1). ``make top-tree-report`` gives every trunk
segment, tap and pad, and the Lorne-DRR integration notes (section Clock and reset) list every register's figure.

The slab's own tree gives 212.0 ps at SS, 155.7 ps at TT and 123.9 ps at FF in its views (we planned about 250 ps).

The west data inputs' hold at the locked minimum delay of 0 counts from the register nearest the mean arrival, which
shares only the clock port with the capture registers, so it carries the derates on two whole trees. Each west data
input therefore takes one HB4xp67 hold-delay cell between its pin and its input buffer, shared by its skid and head
registers. The ports' buffers and these cells are dont-touch from the clock stage on: setup repair had taken out or
resized most of the delay cells in release 1.1 (113 of 257 stood in its routed top), and hold repair then padded the
same paths again. Clocking the capture registers ahead of their tap instead took them past sign-off's skew limit at
port registers (run clean-4).

Inside the slab the tree is built from its south pin. The 16 macros are clocked about 30 ps ahead of their bank
registers. That eases hold at the macro pins and gives the read cycle the same 30 ps.


Power
=====

Slab grid:

- M1 and M2 rails along the cell rows.
- M5 straps every 1.8 um, which cross the macros' M4 supply pins.
- M6 straps every 5.4 um, which are the slab's only supply pins.

Top grid:

- M1 and M2 rails along the rows of the spine and corridors.
- M7 straps of each rail every 5.4 um over the whole die, which land on the slabs' M6 pins and feed the spine's
  rails.
- A 2 um M8 strap of each rail every 6.25 um, and four 2 um M9 straps of each rail under every bump column, 2.4 um
  apart. Both layers reach the die edge, and the M9 straps are the top's only supply pins. The bump array stands on M9
  at 50 um pitch for each rail. VDD bumps stand at x = 25 um and every 50 um after, and VSS bumps halfway between, 26
  or 27 columns of four per rail on the 1,331 x 189 um die. Each bump is modelled as three feed points along each of
  its rail's four straps under a 16 um pad.
- 2 um is the widest strap that M8 and M9 allow, so the grid grew in number of straps. A single 1.6 um strap a rail
  on M8 every 25 um and on M9 every 50 um dropped 5.2% at slab 5 (the stopped sign-off run on top-route-5). Four M9
  straps a rail brought it to 2.2% (top-route-7), a 2 um M8 strap a rail every 12.5 um to 2.1% (top-route-8), with
  the loss shared by M8, M7 and M9 in that order. The final grid doubles M7, which the top's signals barely use
  (14.8 mm of 553.1 mm of signal wire in run clean-3), and halves the M8 pitch (top-route-9).

The static drop limit of 2.5% per rail is shared between the levels, because their drops add. The top holds 2.0% and
each slab 0.5%, each checked in ``func`` and ``mbist``. Every macro is charged 1.5 mW in the analysis. At most 32
macros are active at once in either mode (one per bank in every slab), so charging all 128 bounds any choice of
active macros.

The slab's M5 strap pitch was set by its drop. The layout tool's static analysis at SS and the default activity, without
the 1.5 mW charge, gave 0.39% on VDD and VSS with straps every 1.8 um (run slab-place-4), against 1.21% with straps
every 5.4 um (run slab-place-1). Sign-off's analysis with the workload's activity and the charge gives the slab 0.16% on
VDD and 0.18% on VSS in func in the release build (runs clean-3 and clean-6). The release build's top drops 1.25% on
VDD and 0.96% on VSS in func (runs clean-3 and clean-6), with its worst points in slab 7 on VDD and slab 1 on VSS. With the slab's own drop
added, the worst rail reaches 1.41% of the 2.5%. The drop in mbist is judged in every ``make signoff`` from release 1.2
on (``make mbist-drop``). In the release build it matches the drop in func at both levels: 0.162% on VDD and 0.180%
on VSS in the slab at 80.8 mW, and 1.253% and 0.955% in the top at 661.1 mW (run clean-6; release 1.0 gave 0.18%
and 0.17%, and 1.26% and 0.96%).


Timing
======

- Uncertainty is 25 ps for setup and 8 ps for hold in every mode.
- OCV is modelled with 5% derates (0.95 early, 1.05 late) on cells and nets. The macro has a typical view only, so
  every figure resting on it is an estimate, and the constraints give its cells 10% derates (0.90 early, 1.10 late).
- Setup is closed at SS (0.63 V, 100 C) with maximum RC. Hold is closed at SS, TT and FF, with minimum RC at the fast
  corner.
- SLVT cells are at most 32% of the cells at each level and overall. In the release build the slab has 2.83%, the
  top 12.96% and the whole block 5.15% (``make check-slvt``, run clean-6).
- Slew and capacitance are limited by Liberty (320 ps of slew at SS). Neither Liberty nor the constraints limit fanout.

At placement, with ideal clocks and wires estimated from placement, the slab meets setup at SS by 4.5 ps (run
slab-place-4) and the top by 23.5 ps (run top-place-8), with no negative slack in ``func`` or ``mbist``. The slab's
input paths from ``rst_n`` and ``scan_in`` miss hold at FF by up to 11.9 ps (run slab-place-4), which the slab pads
itself once its clock tree is built. These figures judge neither the clock trees nor routed wires.

On the routed layouts of the release build, with extracted wires, the slab meets setup by 47.7 ps at SS and hold by
11.1 ps at FF in its sign-off (run clean-6, as in clean-3). The top, with each slab timed by its Liberty view, meets
setup by 32.1 ps at SS and hold by 10.4 ps at FF in every mode in sign-off, and by 35.9 ps and 10.6 ps in the layout
tool's routed report (run clean-6). Timed flat with its eight slab netlists, it meets setup by 33.6 ps at SS and hold
by 10.6 ps at FF (``make flat-timing``, run clean-6). Release 1.0.1 met 38.9 and 3.4 ps in sign-off (clean-3), and
release 1.1 29.2 and 9.2 ps (clean-5).

The release layout has the scan-enable tree, the chains stitched within clock groups and the port budgets read as
sign-off reads them (section Top port budgets), and no longer pads the west port. The first full pass, top-route-9, had
none of these. It met setup by 20.4 ps at SS and hold by 6.2 ps at FF in sign-off (top-signoff-5) and padded the west
port's hold 10 ps beyond its budget, because sign-off read the port's hold below the layout tool.

The layout tool gives no output slew to a cell whose input is held constant by case analysis, while sign-off's timer
still measures it. The layout flow repairs in ``func``, where ``scan_en`` is held, so it repairs slew and capacitance
once more with ``scan_en`` free after placement and on global routes, and the routed report writes electrical margins
the same way (``build/drr_top/reports/MODE.electrical.rpt``).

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
2.5 ns, ``scan_en`` included. ``scan_en`` is held at 0 in ``func`` and ``mbist`` and timed in ``shift`` alone (section
Scan), so its 400 ps in the other two modes binds nothing.
``rst_n`` keeps the budget of the west inputs, although its pin sits at the middle of the south edge (section
Reset distribution). Its nets to the first reset stage of each end cross about 0.66 mm and must fit in the same
463.8 ps.

The mean clock arrival is resolved as the register nearest it. Sign-off times one corner a session and takes a
register for each corner (``u_tx.report[127]`` at SS, ``u_setup.ray_data[107]`` at TT and
``g_slab[0].u_spine.lanes_out[201]`` at FF on top-route-12). With every corner loaded in one session, the
constraints take one register for all corners. On top-route-12 that register lay 38 ps below the mean at SS, and the
layout tool read the west port's setup 30 ps better than sign-off (+23.0 ps against -7.4 ps, run top-only-11). From
the clock tree on, the layout flow therefore reads a copy of the constraints whose maximum delays count from the
register nearest the mean at SS and whose minimum delays from the one nearest the mean at FF. This happens after the
clock tree, after global routing and in the routed report. The constraints are read once in the routing session,
because a second read measured the reference arrival 34 ps late (top-route-10 stopped at global route with
-33.0 ps).

The hand-off constraints hold the reference arrival as a number, one file for each mode and corner (Lorne-DRR
integration notes, section Hand-off views).

Slab port budgets
-----------------

The slab budgets are the project's own, set against the mean clock arrival. They are tabled in the interface
specification (section Slab port timing) and derived here.

- Setup. A launching slab brings each output to its pin within T - 480 = 408.8 ps. The receiving slab assumes arrival
  at 450 ps, which leaves about 40 ps for the 10 um channel and the clock difference between neighbours. Both sides
  are also checked with the 25 ps uncertainty, which adds margin to a flat path.
- Hold. Each slab's clock tree was estimated at about 250 ps, and 5% OCV on two of them gives 25 ps. With 15 ps of
  trunk skew the receiving slab must cover data that changes up to 40 ps before its mean clock arrival, so it pads its
  own input paths (minimum input delay -40 ps). Outputs come from registers and have a minimum output delay of 0.
- Every data port is registered next to its pin inside the slab, so these budgets hold whatever the neighbour does.

On the routed top of release 1.2 the slab clock pins are 11.3 ps apart at SS and 8.6 ps at FF, within the 15 ps
(``make top-tree-report``, run tree-12). The slab's own tree is shorter than estimated (212.0 ps at SS and 123.9 ps at
FF), which brings the OCV term down to 21.2 ps at SS and 12.4 ps at FF, so the two terms add up to 32.5 ps at SS and
21.0 ps at FF against the 40 ps that the slab covers. Release 1.1 did not hold this: its pins were 21.7 ps apart at
SS, 42.9 ps with the OCV term. Flat timing, which does not rest on the budget, meets hold through every slab pin group
by 118.3 ps or more at SS and 38.6 ps or more at FF (``make maps-slab-hold``, the worst out of slab 6's MBIST fail
flags into its spine stage).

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
4 x 10 x 256 = 10,240 operation cycles, and the whole test with its report took 10,292 cycles in the top testbench's
run ``mbist``, against the 12,000-cycle limit.

Read data is compared after the functional read register, all 64 bits, and BIST write data enters through the D-side
select of the bank registers, so no BIST cell sits between a register and a macro pin. Fail flags are sticky per
macro, cleared by ``bist_clear`` at the start, and leave in the MBIST report. After MBIST every macro holds zeros.

Scan
----

Both levels declare ``scan_in[7:0]``, ``scan_out[7:0]`` and ``scan_en``. In the RTL the slab drives ``scan_out`` to 0
and leaves ``scan_in`` unread, and the top wires ``scan_in`` through slab 0 to slab N-1 and on to ``scan_out``. The
chains are made on the layout database. Flops become scan flops after the floorplan, and the chains are stitched
after the first global placement.

- Eight chains run west to east. Chain i enters at ``scan_in[i]``, passes the top's west part i, segment i of every
  slab in order and the top's east part i, and leaves at ``scan_out[i]``.
- Each slab splits its flops into eight segments that differ by at most one flop, stitched from the west pins to the
  east pins. Each segment ends in a negative-level lockup latch (``DLLx1``) before ``scan_out[i]``.
- The top splits its own flops into eight west parts before slab 0 and eight east parts after slab N-1, sized so that
  the full chains are within 10% of each other. With slab segments within one flop, the slabs add at most N flops of
  difference. Each west part ends in a ``DLLx1`` lockup latch that hands over to slab 0. The east parts end on a flop
  next to ``scan_out``, because a latch there would leave too little of the east port's 355 ps budget.
- The top stitches each half within clock groups. A group is the registers of one clock gate, or the ungated
  registers of one slab's clock tap, and a group is cut along x into pieces of at most 120 flops. The pieces go out
  largest first, each to the chain with the fewest flops so far. Each part runs away from the die edge through every
  other piece of its own and back through the rest, so both of its ends lie at the edge.
- ``scan_en`` is never registered. It runs from its pin through a placed buffer tree to every scan flop, to the test
  enable of every clock gate and to the slab pins, so shift and capture switch in the same cycle everywhere.

A hop between two clock groups needs hold delay for the pessimism of their unshared clock paths. Stitched by location
alone, the top of top-route-9 spent 2,658 of its 4,694 hold buffers on scan hops. Stitched within clock groups, the top
of the release build spends 58 of 2,355 (run clean-3). Hold pads are not shared between clock groups that lie side by
side.

The scan-enable tree is built right after stitching. A trunk of BUFx16f repeaters at most 80 um apart runs along the
bottom of the spine both ways from the pin. Each slab pin has a BUFx4f branch of its own, and the flops and gates
nearest each trunk node hang under a BUFx12f branch buffer, in clusters of at most 20 pins, each under a BUFx4f leaf,
with BUFx6f nodes of at most eight between. These sizes keep every slew under three quarters of the 320 ps limit at
SS, and repair may not change them. The record "Scan-enable distribution of the top" under ``runs/`` gives the slews
before and after.

``scan_en`` is timed in ``shift`` and held at 0 in ``func`` and ``mbist``. A tester clears it between the last shift
cycle and the capture cycle at the 10 ns shift clock and sets it again after capture, so its arrival at every SE pin
and test enable is a setup and a hold check at that period. This adds 2,716 endpoints in the slab (2,674 SE pins and
42 test enables) and 7,879 at the top (7,788 SE pins, 83 test enables and the eight slab pins). The top's pin has the
locked 2.5 ns, and the slab's pin 4.0 ns, which covers the top's 2.5 ns and its tree. The shift constraints let
``scan_en`` change at the mean clock arrival, so an SE pin meets hold only if the tree delays ``scan_en`` by more than
that flop's clock arrives after the mean, plus hold time and uncertainty. At each level the clock tree stage therefore
delays the root of the scan-enable buffers by a chain of BUFx4f cells at the pin, one cell at a time, until every path
from ``scan_en`` meets hold by 25 ps at every corner. The slab takes four cells and the top five (run clean-3).

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - paths from ``scan_en`` (clean-3)
     - slab
     - top, slabs by their views
     - flat
   * - setup at SS
     - +4,975.5 ps
     - +5,985.8 ps
     - +5,979.2 ps
   * - hold at FF
     - +26.9 ps
     - +31.5 ps
     - +35.0 ps

The record "Scan enable timed in shift" under ``runs/`` gives the paths that missed hold before the chains, in the
release 1.0 layouts.

The scan shift and capture simulation (``make check-scan``) traced, shifted and captured every chain of the final
netlists:

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 20

   * - level
     - scan flops
     - chain length
     - spread
   * - ``drr_slab`` (clean-3)
     - 2,674
     - 334 to 335
     - 0.30%
   * - ``drr_top`` with eight slabs (clean-3)
     - 29,180
     - 3,617 to 3,666
     - 1.34%

The top owns 7,788 of the 29,180 scan flops, 945 to 990 a chain. Stitched by location, the top of top-route-9 had
973 to 975 a chain and full chains of 3,645 to 3,655 (0.27%). Bits that the four-state simulation leaves unknown
after capture were not compared (153 in the slab and 398 in the top, run clean-3). ``make maps`` writes the map of
every chain from the routed netlists, and ``make check-scan`` holds that map against the netlist flop by flop.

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

Before synthesis we estimated about 24,000 cells per slab and 14,000 in the top, 206,000 in all with N = 8. N stays
between 6 and 8 and is chosen, once the cells are counted, as the one whose total is nearest 206,000. With s cells
per slab and t in the top, N = 8 is nearest while 15s + 2t < 412,000, that is while s stays below 25,600 with
t = 14,000. The segment rate does not depend on N. A smaller N shortens the row, the spine and the trunk, which would
then be planned again.

At first synthesis the slab had 9,844 cells (run slab-synth-1) and the top 30,350 (run top-synth-1). Every total from 6
to 8 slabs lies below 206,000 and grows with N, so 8 slabs come nearest and ``NUM_SLABS`` stays at 8. With these counts
15s + 2t is 208,360, far below the bound. The design is about half the estimated size because the slab needs far fewer
cells than estimated. Nothing was padded and no function was cut.

Counted figures
---------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 22 22 14 12

   * - level
     - estimate
     - first synthesis
     - release synthesis
     - routed
     - SLVT routed
   * - ``drr_slab``
     - 24,000
     - 9,844 (run slab-synth-1)
     - 9,300
     - 12,241
     - 2.83%
   * - ``drr_top``
     - 14,000
     - 30,350 (run top-synth-1)
     - 21,706
     - 30,998
     - 10.77%
   * - total, N = 8
     - 206,000
     - 109,102
     - 96,106
     - 128,926
     - 4.74%

The last three columns are those of the release build (run clean-3). The synthesis counts are sign-off's, and the routed
counts and SLVT shares come from ``make check-slvt`` on the final layouts. These leave out the macros, the slab
instances and the physical cells. The top was cut down after its first synthesis, because its load bus and FIFO held far
more registers than planned (run record "First synthesis of both levels and the slab count", section Cell counts). Each
level's routed count is above its synthesis count because repair, the clock tree, the hold buffers and the lockup
latches add cells, and at the top the port buffers too.

RTL freeze
----------

The RTL was frozen at commit e821b60, after the first full pass of both levels through routing and sign-off. The last
two changes before it (3a5ba46 and e821b60) only hold back the invariant assertions until a reset of at least eight
cycles has acted, because gate-level runs from a random start failed them before the reset. Both left the synthesised
netlists of both levels byte-identical. From the freeze on, an RTL change needs a reason from a report, a review or a
failing test, and the reason is recorded in ``runs/`` beside the run that found it.

The outlines that a starting slab utilization of 53% gives at freeze are these. The floorplan sets each core to the
whole die, and the core figures below are the areas that the cell rows cover, as sign-off counts them.

.. list-table::
   :header-rows: 1
   :widths: 16 26 34 24

   * - level
     - die (um)
     - core (um)
     - set by
   * - ``drr_slab``
     - 155.142 x 155.520
     - 155.142 x 70.200, the logic band between the macro rows (y = 42.66 to 112.86 um)
     - cells and macros over 0.53, 52.8% after rounding (run slab-place-4, unchanged through slab-eco-2)
   * - ``drr_top``
     - 1,331.136 x 188.630
     - 1,331.136 x 188.460 (698 rows)
     - eight slabs with channels of 9.978 to 10.026 um, corridors of about 10 um and the spine (top-route-9)

The limits locked at freeze take their die area goals from these outlines, at most 24,128 um² for the slab and
251,093 um² for the top. Their cell ceilings come from the corrected estimates, 24,000 cells for the slab and 44,000
for the top.


Verification
============

A bit-exact Python model came first and wrote the test vectors of the top testbench. The top testbench is written from
the two specifications and not from the RTL, and the slab testbench checks the slab's ports, latency and MBIST commands
against a reference built from the specification. The figures they print, and how each is counted, are defined in the
interface specification (section Performance figures). The figures below were measured in the release build (run
clean-3), on the RTL frozen at commit e821b60, unless another run is named.

``make ci`` runs the model tests, both testbenches with coverage and mutants, both levels' flow through placement
with the floorplan checks, the slab's equivalence proof, early sign-off of both levels, and the scan, reset and SLVT
checks on the placed layouts with every own check's bad-input run. On commit 485fc7b, from a fresh clone with an
empty home folder, it passed all six steps in 15 min 34 s. ``make signoff`` runs the rest outside CI. It lays out the
slab through its ECO round and views, signs the slab off while the top is laid out, then signs off the top
(``-j 12``), runs flat timing and every own check on the final netlists (``check-floorplan``,
``check-top-floorplan``, ``check-scan``, ``check-reset``, ``check-slvt``, ``slab-equiv-final``, ``top-equiv``), and
writes the verdicts and failed steps to ``build/signoff_summary.txt``. Every step runs after a failure too. The release
1.0 build (run clean-2, commit ab51c57, tag v1.0) was one such run in a fresh clone with an empty build folder and an
empty home folder. It took 80 minutes and ended with both levels signed off and no failed step. The release 1.0.1
build (run clean-3) also ended with both levels signed off and no failed step.

What was run:

- The model's 35 unit tests pass (``python3 -m pytest model``, part of ``make ci``).
- The top testbench passes its eleven runs (``workload``, ``backpressure``, ``inflight``, ``mbist``, ``faults``,
  ``status_stall``, ``fifo_full``, ``reset``, ``edges``, ``errors``, ``random``) in the sign-off bench check. It
  printed ``cycles_per_segment`` 4.000, ``result_latency_cycles`` 155, ``brick_load_cycles`` 8192 and
  ``mbist_cycles`` 10292, against limits of 4.0, 160, 8,192 and 12,000.
- The slab testbench passes its twelve runs. It printed ``slab_latency_cycles`` 17 and ``cycles_per_segment`` 4,
  against limits of 18 and 4.0.
- Code coverage is 100% of lines and branches in the slab testbench (277 and 100), and 99.79% of lines (964 of 966)
  and 99.69% of branches (324 of 325) in the top testbench. The lines left are the saturation of the slab's
  accumulator, which the top cannot reach, because 32 samples of at most 2^17 - 1 sum to less than 2^24 - 1. The slab
  testbench covers it.
- The mutation checks and their survivors are listed in the design review (section Mutation checks).
- The gate-level simulation of sign-off passes every run of both testbenches on the synthesised and on the routed
  netlists, from three random start states and from all ones.
- Equivalence: the final slab equals its RTL, and the final top equals its RTL with the eight slabs compared at their
  pins, both with ``scan_en`` at 0 (``make slab-equiv-final top-equiv``, method in the record "Equivalence of the
  final netlists"). Sign-off's equiv and rtl checks pass at both levels.
- Flat timing of the top with its eight slab netlists meets setup and hold in every mode at SS, TT and FF with no
  violating endpoint (``make flat-timing``, method in the record "Flat timing of the top with its slabs").
- The four-state reset check, the SLVT count and the scan check pass on the final netlists (``make check-reset
  check-slvt check-scan``), the scan check holding the top's chain map against the netlist, and the floorplan checks
  pass on the placed slab and top. Each of these own checks was seen to fail on a bad input in earlier runs
  (``make check-selftest``, ``make flat-timing-selftest``, ``make equiv-selftest``).
- Sign-off passes both levels, 28 checks for the slab and 29 for the top, with the top's setup met by 38.9 ps at SS,
  hold by 3.4 ps at FF and every slew within its limit.
- The hand-off views of both levels pass their own checks (runs handoff-4 and model-check-2). Every stand-alone SDC
  gives every endpoint the slack of the project's constraints within 0.001 ps (``make handoff-sdc-check``, 18 of 18),
  the top's model matches its netlist within 0.98 ps at every port, mode and corner (``make handoff-liberty-check``),
  and the abstract's 347 pins match the routed DEF (``make handoff-lef-check``). Each check fails on a bad view
  (``make handoff-selftest``, 7 of 7).
- The release build is recorded in "Closure of the top and the clean full build" (section Clean full builds) under
  ``runs/``, and the earlier whole runs in "Sign-off runs of the first full pass".

Not run: an ATPG pattern set and its fault coverage, crosstalk analysis, timing with the SRAM's own slow and fast
views (the kit has a typical view only), the stand-alone SDC files in any timer but the layout tool's, the top's
model and abstract in any tool but the layout tool, and an MBIST run against a real failing macro, which only the
testbench's own SRAM model can imitate.
