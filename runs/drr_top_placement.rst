Top placement with scan chains
==============================

These runs take the top from its netlist to a legal placement with its scan chains stitched, and time it at SS in
every mode with ideal clocks and wires estimated from placement (``make top-place``). The slab is timed by the views
that the top flow writes from the slab's database, without a clock tree, so every figure here is an estimate. The
first runs used the slab's floorplan, the last ones its placed database (run slab-place-1), which carries the arcs of
its stitched chains.

Scan flops
----------

Placement before scan, on the first top RTL, ended at -26.3 ps in ``func``. Swapping every flop for SDFH and stitching
the chains cost far more than the flops' own delay, for two reasons that the paths showed.

.. code-block:: text

   scan_lockup_east_7 (negative level-sensitive latch) -> scan_out[7]            -403.8 (VIOLATED)
   g_slab[0].u_spine.lanes_out[376] -> g_slab[3].u_spine.slot_index_out[2]/SI    -763.7 (VIOLATED)

- A lockup latch at the end of an east part launches on the falling edge and leaves 64 ps for the east port's
  355 ps budget. The east parts now end on a flop next to the port, and only the west parts end in a latch, where
  they hand over to slab 0.
- The scan input's setup check does not depend on SE, so every hop of a chain is timed at 888.8 ps in ``func`` and
  ``mbist``. Each half of the die is now cut into eight bands, stitched out along the lower rows and back along the
  upper ones, so both ends of a part lie at the die edge.
- Repair put every new buffer into its driver's fence, and legalization then carried buffers up to 400 um back into
  that fence. Buffers now join the fence they lie in, or none, before legalization.

Scan allowance in synthesis
---------------------------

With the chains in order, the worst paths were logic inside the path scale and the reset's first east stage. The
netlist met the clock with 2 ps to spare on plain flops, and the swap to SDFHx1 added about 20 ps of setup and 10 to
25 ps of clock-to-output on every register path. Synthesis now reads ``constraints/drr_top.synth.sdc``, which adds
40 ps of setup uncertainty for the flops that the floorplan will swap.

=====================================  ==========  ==========  ==================
run (top RTL)                          func WNS    func TNS    failing ends
=====================================  ==========  ==========  ==================
no scan (823b072)                      -26.3       -436.2      not counted
scan, latch at the east ends           -403.8      -3,897.5    not counted
chains end at the die edge             -88.6       -1,898.9    51
repair buffers stay where placed       -83.4       -492.5      19
synthesis with the scan allowance      -40.9       -228.6      10
=====================================  ==========  ==========  ==================

The last four runs are on the RTL of commit dd4c5c0. ``mbist`` gives the same figures as ``func`` in every run, and
``shift`` meets with 4,845 ps to spare. Hold meets with ideal clocks (31.4 ps in ``func``).

Placed slab views and the current RTL
-------------------------------------

With the slab's placed views, the hand-over from one slab's chain to the next was timed over half a cycle in
``func``, because each slab's chain ends in a lockup latch.

.. code-block:: text

   g_slab[5].u_slab (falling edge) scan_out[7] -> g_slab[6].u_slab/scan_in[7]    -42.8 (VIOLATED)

With scan_en low no flop loads its scan input, so ``func`` and ``mbist`` leave the setup of the slabs' scan inputs
to ``shift``, with the reason written above the exception. Synthesis also leaves out the RTL's path from slab 7's
scan outputs to the scan_out ports, which the layout replaces with the top's flops.

The top RTL of commit 2a84c1b registers ``m_axis_tvalid`` with the next value of every reset stage, ``rst_n``
included. That makes ``rst_n`` at the west edge a single-cycle path to a register at the east port.

=====================================  ==========  ==========  ==================
run (top RTL e3b9ece)                  func WNS    func TNS    failing ends
=====================================  ==========  ==========  ==================
scan hand-overs left to shift          -79.0       -453.4      not counted
RTL scan path left out of synthesis    -78.8       -331.9      17
rst_n beside clk (trial)               -1.1        -2.1        2
OpenROAD repair settings only          -124.8      -4,757.4    76
views of the slab's second placement   -68.6       -230.6      18
=====================================  ==========  ==========  ==================

The third row is run top-place-1, and the last two rows are runs top-place-2 and top-place-3, which the committed
flow gives. In top-place-3 the slab's views come from its second placement (run slab-place-2), and synthesis met its
estimate with 13 ps to spare, so the path scale came out closer to the clock than in top-place-2. The trial moved ``rst_n`` to the middle of the south edge, which the plan does not
allow, and was not committed. It shows that the two paths from ``rst_n`` decide the top's slack, and that repair
then closes the path scale as well, since it no longer stops at an end that it cannot reach.

Repair settings
---------------

From the run in which repair buffers stay where placed on, repair was allowed two settings of the layout tool's own:
to spend area on speed, and to go on closing the ends within reach once the worst end stops it. Flow scripts may not
name a tool's own options, so the committed flow leaves them out and gives the last row. Its repair reported that it
stopped early, with six times the cells' area free in the spine, because the worst end was out of reach, and left 67
ends that it could have closed. The path scale's stages then stay between -20 and -125 ps. The settings belong in a
hook under ``tools/``, which the flow does not have yet.

Remaining paths
---------------

These are the worst paths of top-place-3 in ``func``. ``mbist`` gives the same, ``shift`` meets with 4,574 ps to
spare, and hold meets with 24.0 ps under ideal clocks.

.. code-block:: text

   rst_n -> u_tx.m_axis_tvalid$_SDFF_PP0_/D                          -68.6 (VIOLATED)
   rst_n -> u_east_reset.stage_n[0]$_DFF_P_/D                        -58.4 (VIOLATED)
   u_path_scale.side_b[11] -> u_path_scale.b_low[15]                 -13.8 (VIOLATED)

- ``rst_n`` to ``u_tx.m_axis_tvalid`` and to ``u_east_reset.stage_n[0]``: both registers sit at the east port and
  take ``rst_n`` straight from the west edge, after a 400 ps input budget, across 1,329 um in one cycle. Thirteen
  buffers on the way take about 460 ps.
- ``u_path_scale``: the 16 by 8 bit products of the squares (``b_low``, ``dz_low``) and the last square-root stages
  are each formed in one cycle through an adder tree, and miss by up to 14 ps. The other 14 failing ends are of this
  kind.

What was not checked
--------------------

- The early sign-off run on the DEF of top-place-3 passes lock, placement (taps), exceptions, constrained and sdc in
  every mode, and judges nothing else. While the views came from the slab's floorplan, slab 7's ``scan_out`` pins
  had no arcs, and it failed ``constrained`` on the eight east-part flops that they feed.
- The false path to the slabs' scan inputs in ``func`` and ``mbist`` rests on scan_en being low. Sign-off asks the
  project to prove or assert it, and nothing does yet.
- The chains were traced through the database (939 to 941 top flops a chain, with a latch at the end of each west
  part) but not shifted in simulation.
- No clock tree was built, so hold and the port budgets against the tree are not judged here.
