Slab placement with scan chains
===============================

These runs take the slab from its netlist to a legal placement with eight stitched scan chains, and time it in every
mode with ideal clocks, 5% derates, the uncertainty and wires estimated from placement (``make slab-place``, RTL of
commit 0fc30ff). Setup is timed at SS, and hold at SS, TT and FF. A run from an empty build folder takes 23 s on 4
threads, synthesis included.

Floorplan
---------

The outline is 154.872 x 154.980 um at 53.0% (12,711 um2 of cells and macros in 24,002 um2). Eight macros stand
along each of the north and south edges as four pairs, each pair facing a 5 um pin channel, with banks 00, 01, 10
and 11 in the NW, NE, SW and SE quadrants. The ray and scan pins are level on the west and east edges at mid-height,
and the other pins are on the south edge, with ``clk`` at its middle. The M6 straps are the slab's only supply pins.

Results
-------

==========================  ==============  ==============
figure                      slab-place-1    slab-place-2
==========================  ==============  ==============
M5 strap pitch (um)         5.4             2.7
func and mbist setup, SS    13.0            10.2
func and mbist TNS, SS      0.0             0.0
func and mbist hold, SS     16.5            15.7
func and mbist hold, TT     -5.1            -5.9
func and mbist hold, FF     -17.5           -18.2
shift setup, SS             2,357.4         2,357.4
shift hold, FF              7.3             0.9
VDD drop, default activity  1.21%           0.58%
routing demand over 100%    0.0% of die     0.2% of die
==========================  ==============  ==============

Slacks are in ps. ``mbist`` gives the same figures as ``func``, since ``bist_active`` is free in both.

.. code-block:: text

   scan swap: 2592 flops
   scan stitch: 2592 flops in 8 chains
   [INFO GPL-1019] Final overflow: 0.0986
   [INFO DPL-0009] Utilization: 16.7%
   SLVT share: 659 of 10297 cells (6.4%)

The chains hold 324 flops each, and a DLLx1 lockup latch ends each one before its ``scan_out``. Utilization over the
core is 54.3% after the scan swap and the port buffers. The placed netlist was proved equal to the RTL with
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

All are inside the RTL's datapath and meet with ideal clocks.

- ``u_sample_gen.side_read[27]`` to ``u_interp.g_z[0].u_lerp.partial_low_held[14]``, 10.2 ps, 16 cells. A weight
  bit of the sample generator's side band selects the rows of the z-pass multiplies in all four lanes (it drives
  37 loads through an INVx8 and a BUFx4f), and the first z-pass stage sums the selected rows in three FAx1 levels
  and a carry into the held partial sum.
- ``u_sample_gen.side_read[27]`` to ``u_interp.g_z[2].u_lerp.partial_high_held[14]``, 17.9 ps, 17 cells, the same
  select into the high half of lane 2.
- ``u_atten.fraction_lookup[5]`` to ``u_atten.product_high[18]``, 19.6 ps, 25 cells. The first stage of the table
  multiply adds the slope rows in a ripple of twelve FAx1 carries.

The input paths miss hold at TT and FF: ``rst_n`` by 18.2 ps at FF through its port buffer to the reset pin
register, then ``scan_in`` (about 8 ps) and ``ld_data`` (about 4 ps). These are the paths that the -40 ps budget
leaves to the slab, which pads them itself once the clock tree is built.

What was not checked
--------------------

- Hold repair, the clock tree and routing: the flow ends at placement.
- The drop figures come from the layout tool's own analysis at the default activity, not from the workload, and
  leave out the 1.5 mW charge on each macro that sign-off adds.
- Global routing was tried outside the flow on both placements: no overflow, with the tightest spot at the mouth of
  the pin channel at (59.3, 112.9) um (106% and 111% of what detailed routing can fill).
