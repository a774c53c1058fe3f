Top placement with scan chains
==============================

These runs take the top from its netlist to a legal placement with its scan chains stitched, and time it at SS in
every mode with ideal clocks and wires estimated from placement (``make top-place``). The slab is timed by the views
that the top flow writes from the slab's floorplan database, so its pins carry no wire delay of their own yet and the
figures are estimates. The last five runs are on the top RTL of commit dd4c5c0.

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
run                                    func WNS    func TNS    failing ends
=====================================  ==========  ==========  ==================
no scan (RTL 823b072)                  -26.3       -436.2      not counted
scan, latch at the east ends           -403.8      -3,897.5    not counted
chains end at the die edge             -88.6       -1,898.9    51
repair buffers stay where placed       -83.4       -492.5      19
synthesis with the scan allowance      -40.9       -228.6      10
=====================================  ==========  ==========  ==================

``mbist`` gives the same figures as ``func`` in every run, and ``shift`` meets with 4,845 ps to spare. Hold meets
with ideal clocks (31.4 ps in ``func``).

Remaining paths
---------------

- ``u_path_scale.second_remainder`` to ``u_path_scale.third_remainder`` (-40.9 ps, ten ends): the third stage of
  the square root runs four iterations in one cycle through 31 cells with almost no wire.
- ``rst_n`` to ``u_east_reset.stage_n[0]`` and on to ``m_axis_tvalid`` (-16.7 ps on each side): the east end's
  first reset stage samples ``rst_n`` at the west edge and qualifies ``m_axis_tvalid`` at the east edge, so the two
  cycles must cross 1,329 um between a 400 ps and a 355 ps port budget.

What was not checked
--------------------

- The slab's views come from its floorplan, so slab 7's ``scan_out`` pins have no arcs yet. The early sign-off run
  fails ``constrained`` on the eight east-part flops that they feed, and passes lock, placement, sdc and exceptions.
- The chains were traced through the database (927 to 929 top flops a chain) but not shifted in simulation.
- No clock tree was built, so hold and the port budgets against the tree are not judged here.
