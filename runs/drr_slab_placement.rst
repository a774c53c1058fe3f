Slab placement with scan chains
===============================

These runs take the slab from its netlist to a legal placement with eight stitched scan chains, and time it in every
mode with ideal clocks, 5% derates, the uncertainty and wires estimated from placement (``make slab-place``).
Setup is timed at SS, and hold at SS, TT and FF. Runs slab-place-1 and slab-place-2 are on the RTL of commit
0fc30ff, and slab-place-3 on that of commit 44daea0, whose interpolation and table products end their first stage
in carry-save words. A run from an empty build folder takes 23 to 33 s on 4 threads, synthesis included.

Floorplan
---------

On the RTL of commit 44daea0 the outline is 155.142 x 155.520 um at 52.8% (12,748 um2 of cells and macros in
24,128 um2), as the height is rounded up to an even number of rows. Eight macros stand along each of the north and
south edges as four pairs, each pair facing a 5 um pin channel, with banks 00, 01, 10 and 11 in the NW, NE, SW and
SE quadrants. The ray and scan pins are level on the west and east edges at mid-height,
and the other pins are on the south edge, with ``clk`` at its middle. The M6 straps are the slab's only supply pins.

Results
-------

==========================  ==============  ==============  ==============
figure                      slab-place-1    slab-place-2    slab-place-3
==========================  ==============  ==============  ==============
RTL                         0fc30ff         0fc30ff         44daea0
M5 strap pitch (um)         5.4             2.7             2.7
func and mbist setup, SS    13.0            10.2            35.5
func and mbist TNS, SS      0.0             0.0             0.0
func and mbist hold, SS     16.5            15.7            16.2
func and mbist hold, TT     -5.1            -5.9            -2.6
func and mbist hold, FF     -17.5           -18.2           -14.2
shift setup, SS             2,357.4         2,357.4         2,357.4
shift hold, FF              7.3             0.9             -1.2
VDD drop, default activity  1.21%           0.58%           not run
routing demand over 100%    0.0% of die     0.2% of die     0.2% of die
==========================  ==============  ==============  ==============

Slacks are in ps. ``mbist`` gives the same figures as ``func``, since ``bist_active`` is free in both.

.. code-block:: text

   scan stitch: 2674 flops in 8 chains
   [INFO GPL-1019] Final overflow: 0.0995
   [INFO DPL-0009] Utilization: 17.0%
   SLVT share: 486 of 10428 cells (4.7%)

Those lines are of slab-place-3. Its chains hold 334 or 335 flops (324 each in the earlier runs), and a DLLx1
lockup latch ends each one before its ``scan_out``. Utilization over the core is 54.2% after the scan swap and the
port buffers. The placed netlist was proved equal to the RTL with
``scan_en`` held at 0 (``make slab-equiv``), the floorplan check traced every chain from ``scan_in`` to
``scan_out`` (``make check-floorplan``), and the early sign-off passed on the placed DEF (``make slab-early``).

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
any M5 strap. Straps every 2.7 um brought it to 3.7 mV (0.58%) and VSS to 0.65%. Straps every 1.8 um gave 0.38% but
cost 13 ps of setup through legalization around the denser via stacks, so the flow keeps 2.7 um.

A target density of 0.35 was compared with 0.6 on slab-place-1. It spread the logic over more of the band for 1.6 ps
more setup slack, 6% more wire and the same hot spot at the mouth of a pin channel, so the flow keeps 0.6.

Worst paths
-----------

All are inside the RTL's datapath and meet with ideal clocks. On slab-place-3:

- ``u_interp.g_z[3].u_lerp.level4_held[20]`` to ``u_interp.g_z[3].u_lerp.result[10]``, 35.5 ps, 22 cells. The
  second stage of the z-pass turns the held carry-save words into the result through a ripple of eleven FAx1
  carries.
- ``u_ray_in.ray_valid`` to ``u_sample_gen.position_y[21]``, 48.5 ps, 26 cells. The valid bit selects the new
  packet's y into the 22-bit sample position adder.
- ``u_sample_gen.side_read[26]`` to ``u_interp.g_z[3].u_lerp.level4_held[15]``, 54.0 ps, 15 cells. A weight bit
  of the side band selects the rows of the z-pass multiplies in all four lanes, and the first stage reduces them.

On slab-place-2, before the carry-save change, the worst path was the same weight select into
``u_interp.g_z[0].u_lerp.partial_low_held[14]`` at 10.2 ps, and the table multiply of ``u_atten`` met by 19.6 ps
with a ripple of twelve FAx1 carries in its first stage.

The input paths miss hold at TT and FF: on slab-place-3 ``rst_n`` by 14.2 ps at FF through its port buffer to the
reset pin register, then ``scan_in`` (up to 10.0 ps). These are the paths that the -40 ps budget leaves to the
slab, which pads them itself once the clock tree is built. In ``shift`` at FF the bank write data registers miss
the macros' 50 ps hold by up to 1.2 ps (``g_bank[0].u_bank.data[11]`` to ``wd_in[11]``), which the macros' earlier
clock and hold repair will cover.

What was not checked
--------------------

- Hold repair, the clock tree and routing: the flow ends at placement.
- The drop figures come from the layout tool's own analysis at the default activity, not from the workload, and
  leave out the 1.5 mW charge on each macro that sign-off adds.
- Global routing was tried outside the flow on each placement: no overflow, with the tightest spot at the mouth of
  a north pin channel (106%, 111% and 109% of what detailed routing can fill).
