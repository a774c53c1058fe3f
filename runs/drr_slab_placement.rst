Slab placement with scan chains
===============================

These runs take the slab from its netlist to a legal placement with eight stitched scan chains, and time it in every
mode with ideal clocks, 5% derates, the uncertainty and wires estimated from placement (``make slab-place``).
Setup is timed at SS, and hold at SS, TT and FF. Runs slab-place-1 and slab-place-2 are on the RTL of commit
0fc30ff, and slab-place-3 and slab-place-4 on that of commit 44daea0, whose interpolation and table products end
their first stage in carry-save words. A run from an empty build folder takes 23 to 33 s on 4 threads, synthesis included.

Floorplan
---------

On the RTL of commit 44daea0 the outline is 155.142 x 155.520 um at 52.8% (12,748 um2 of cells and macros in
24,128 um2), as the height is rounded up to an even number of rows. Eight macros stand along each of the north and
south edges as four pairs, each pair facing a 5 um pin channel, with banks 00, 01, 10 and 11 in the NW, NE, SW and
SE quadrants. The ray and scan pins are level on the west and east edges at mid-height,
and the other pins are on the south edge, with ``clk`` at its middle. The M6 straps are the slab's only supply pins.

Results
-------

==========================  ============  ============  ============  ============
figure                      slab-place-1  slab-place-2  slab-place-3  slab-place-4
==========================  ============  ============  ============  ============
RTL                         0fc30ff       0fc30ff       44daea0       44daea0
M5 strap pitch (um)         5.4           2.7           2.7           1.8
func and mbist setup, SS    13.0          10.2          35.5          4.5
func and mbist TNS, SS      0.0           0.0           0.0           0.0
func and mbist hold, SS     16.5          15.7          16.2          17.1
func and mbist hold, TT     -5.1          -5.9          -2.6          -2.0
func and mbist hold, FF     -17.5         -18.2         -14.2         -11.9
shift setup, SS             2,357.4       2,357.4       2,357.4       2,357.4
shift hold, FF              7.3           0.9           -1.2          -0.8
VDD drop, default activity  1.21%         0.58%         0.73%         0.39%
VSS drop, default activity  1.05%         0.65%         0.78%         0.39%
routing demand over 100%    0.0% of die   0.2% of die   0.2% of die   0.3% of die
==========================  ============  ============  ============  ============

Slacks are in ps. ``mbist`` gives the same figures as ``func``, since ``bist_active`` is free in both.

.. code-block:: text

   scan stitch: 2674 flops in 8 chains
   [INFO GPL-1019] Final overflow: 0.0981
   [INFO DPL-0009] Utilization: 17.0%
   SLVT share: 304 of 10465 cells (2.9%)

Those lines are of slab-place-4. Its chains hold 334 or 335 flops (324 each in the earlier runs), and a DLLx1
lockup latch ends each one before its ``scan_out``. Utilization over the core is 54.2% after the scan swap and the
port buffers. The placed netlist was proved equal to the RTL with
``scan_en`` held at 0 (``make slab-equiv``), the floorplan check traced every chain from ``scan_in`` to
``scan_out`` (``make check-floorplan``), and the early sign-off passed on the placed DEF (``make slab-early``). The scan shift and capture simulation
(``make check-scan``) passed on slab-place-4:

.. code-block:: text

   chain lengths 334 to 335, spread 0.30% (limit 10%)
   2674 scan flops, 2521 captured bits compared, 153 unknown in four states and not compared, shift clock 10 ns
   SCAN PASS drr_slab

Cause and fix
-------------

The first timing of this flow failed ``func`` and ``mbist`` by 153.8 ps at every ``scan_out``. The lockup latch
opens on the falling edge, so its output reaches the pin at about 537 ps against the 408.8 ps that the 480 ps budget
leaves. The chain moves only in shift, and the next slab's first flop captures on the following rising edge, so setup
to ``scan_out`` is left out of ``func`` and ``mbist`` with a written reason. Hold stays timed there, and ``shift``
times the whole path.

The port buffers were first inserted before global placement, and the stitch then removed the buffers of
``scan_out`` together with the RTL's tie to 0. They are now inserted after the stitch, so every port has one, and
``scan_en`` gets its buffer by hand because case analysis holds it. The latches and buffers of this stage are joined
to the supplies before the placed slab is written.

The slab may drop 0.5% of the supply. A static analysis of slab-place-1 at SS with the default activity (66 mW, of
which 51 mW in the macros) found 7.6 mV (1.21%) on VDD, worst on the M1 rails in the middle of the logic, far from
any M5 strap. The macros dropped less than 1 mV. Straps every 2.7 um brought the drop to 0.58%, but the carry-save
RTL (68 mW) raised it to 0.73%, with 4.6 mV in the densest part of the logic. Spreading the logic at a target density
of 0.35 gave 0.50% and cost 35 ps of setup. Straps every 1.8 um give 0.39% on both nets (slab-place-4), and the flow
keeps them.

The setup slack of slab-place-4 is 31 ps below that of slab-place-3 although only the grid changed. Its worst path
starts at an SDFHx1 that drives 12.7 fF at a slew of 202 ps (161 ps from clock to QN). Timing repair with sizing
alone, tried once outside the flow on this placement, brought the worst slack to 48.2 ps, so the placement holds no
path that the RTL must change.

A target density of 0.35 was compared with 0.6 on slab-place-1. It spread the logic over more of the band for 1.6 ps
more setup slack, 6% more wire and the same hot spot at the mouth of a pin channel, so the flow keeps 0.6.

Worst paths
-----------

All are inside the RTL's datapath and meet with ideal clocks. On slab-place-4:

- ``u_interp.g_z[3].u_lerp.level4_held[23]`` to ``u_interp.g_z[3].u_lerp.result[11]``, 4.5 ps, 22 cells. The
  second stage of the z-pass turns the held carry-save words into the result through a ripple of eleven FAx1
  carries. The launching flop is an SDFHx1 with a long output wire, as above.
- ``u_ray_in.ray_data[79]`` to ``u_ray_in.g_entry[0].packet_held[63]``, 18.0 ps, 22 cells, and the same path into
  entry 1 of the packet buffer.

On slab-place-3 the worst were the same z-pass sum into ``result[10]`` (35.5 ps), the packet's valid bit into the
22-bit y position adder of ``u_sample_gen`` (48.5 ps, 26 cells), and a weight bit of the sample generator's side band
(``side_read[26]``), which selects the rows of the z-pass multiplies in all four lanes, into the first z-pass stage
(54.0 ps, 15 cells).

On slab-place-2, before the carry-save change, the worst path was the same weight select into
``u_interp.g_z[0].u_lerp.partial_low_held[14]`` at 10.2 ps, and the table multiply of ``u_atten`` met by 19.6 ps
with a ripple of twelve FAx1 carries in its first stage.

The input paths miss hold at TT and FF: on slab-place-4 ``rst_n`` by 11.9 ps at FF through its port buffer to the
reset pin register, then ``scan_in`` (up to 9.1 ps). These are the paths that the -40 ps budget leaves to the
slab, which pads them itself once the clock tree is built. In ``shift`` at FF the bank write data registers miss
the macros' 50 ps hold by up to 0.8 ps (``g_bank[2].u_bank.data[7]``), which the macros' earlier
clock and hold repair will cover.

What was not checked
--------------------

- Hold repair, the clock tree and routing: the flow ends at placement.
- The drop figures come from the layout tool's own analysis at the default activity, not from the workload, and
  leave out the 1.5 mW charge on each macro that sign-off adds.
- Global routing was tried outside the flow on each placement: no overflow, with the tightest spot at the mouth of
  a north pin channel (106%, 111%, 109% and 107% of what detailed routing can fill).
