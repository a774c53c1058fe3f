Slab placement with scan chains
===============================

This run takes the slab from its netlist to a legal placement with eight stitched scan chains, and times it at SS in
every mode with ideal clocks, 5% derates, the uncertainty and wires estimated from placement (``make slab-place``,
run slab-place-1, RTL of commit 0fc30ff). It ran from an empty build folder in 21 s on 4 threads.

Floorplan
---------

The outline is 154.872 x 154.980 um at 53.0% (12,711 um2 of cells and macros in 24,002 um2). Eight macros stand
along each of the north and south edges as four pairs, each pair facing a 5 um pin channel, with banks 00, 01, 10
and 11 in the NW, NE, SW and SE quadrants. The ray and scan pins are level on the west and east edges at mid-height,
and the other pins are on the south edge, with ``clk`` at its middle.

Results
-------

=======  ===============  =========  ===============
mode     setup slack ps   TNS ps     hold slack ps
=======  ===============  =========  ===============
func     13.0             0.0        16.5
mbist    13.0             0.0        16.5
shift    2,357.4          0.0        33.4
=======  ===============  =========  ===============

Hold was also timed at TT and FF on the same placement, with ideal clocks and no hold repair yet.

=======  ==============  ==============
mode     TT hold ps      FF hold ps
=======  ==============  ==============
func     -5.1            -17.5
mbist    -5.1            -17.5
shift    19.8            7.3
=======  ==============  ==============

The misses at FF are the input paths that the -40 ps budget leaves to the slab, from ``rst_n`` (-17.5 ps through
its port buffer to the reset pin register), ``scan_in`` (-7.9 ps) and ``ld_data`` (-3.7 ps). The slab pads them
itself, which is a job for hold repair once the clock tree is built.

.. code-block:: text

   scan swap: 2592 flops
   scan stitch: 2592 flops in 8 chains
   [INFO GPL-1019] Final overflow: 0.0990
   [INFO DPL-0009] Utilization: 16.7%
   SLVT share: 596 of 10297 cells (5.8%)

The chains hold 324 flops each, and a DLLx1 lockup latch ends each one before its ``scan_out``. Utilization over the
core is 54.3% after the scan swap and the port buffers. The placed netlist was proved equal to the RTL with
``scan_en`` held at 0 (``make slab-equiv``), and the early sign-off passed on the placed DEF (``make slab-early``).

Cause and fix
-------------

The first timing of this flow failed ``func`` and ``mbist`` by 153.8 ps at every ``scan_out``. The lockup latch
opens on the falling edge, so its output reaches the pin at about 537 ps against the 408.8 ps that the 480 ps budget
leaves. The chain moves only in shift, and the next slab's first flop captures on the following rising edge, so setup
to ``scan_out`` is left out of ``func`` and ``mbist`` with a written reason. Hold stays timed there, and ``shift``
times the whole path.

The port buffers were first inserted before global placement, and the stitch then removed the buffers of
``scan_out`` together with the RTL's tie to 0. They are now inserted after the stitch, so every port has one, and
``scan_en`` gets its buffer by hand because case analysis holds it.

A target density of 0.35 was compared with 0.6. It spread the logic over more of the band for 1.6 ps more setup
slack, 6% more wire and the same hot spot at the mouth of a pin channel (106% of what detailed routing can fill,
at 59.3, 112.9 um). The flow keeps 0.6.

Worst paths
-----------

Both are inside the RTL's z-pass, and both still meet with ideal clocks.

- ``u_interp.g_z[1].u_lerp.partial_high_held[0]`` to ``u_interp.g_z[1].u_lerp.result[11]``, 13.0 ps, 20 cells.
  The second stage of the z-pass adds the held partial rows into the result, through a ripple chain of ten FAx1
  carries and three AND2 stages.
- ``u_sample_gen.side_read[27]`` to ``u_interp.g_z[2].u_lerp.partial_high_held[14]``, 14.4 ps, 20 cells. A weight
  bit from the sample generator's side band selects the rows of all four z-pass multiplies (37 loads after three
  buffers), and the first stage sums the selected rows.

What was not checked
--------------------

- Hold repair, clock tree latency and skew, and routing: the flow ends at placement.
- Global routing was tried once outside the flow on this placement: no overflow, and the channel mouth above.
