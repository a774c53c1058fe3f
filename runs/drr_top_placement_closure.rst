Top placement meets the clock
=============================

These runs take the placed top from -68.6 ps (run top-place-3) to +30.5 ps at SS in ``func`` and ``mbist``, with
ideal clocks and wires estimated from placement (``make top-synth top-place``). The slab is timed by the views of
its second placement (run slab-place-2) up to run top-place-6, so those figures differ only by the top's own
changes.

Repair settings
---------------

Repair may now spend area on speed and go on closing the ends within reach after the worst end has stopped it.
These settings belong to the layout tool alone, so they stand in a hook under ``tools/`` that the placement script
reads where present (run top-place-4). They took the total negative slack from -230.6 to -177.5 ps, but the two
``rst_n`` paths still decided the worst slack, and repair spent nothing on them, since no sizing could bring them in.

.. code-block:: text

   rst_n -> u_tx.m_axis_tvalid$_SDFF_PP0_/D          -68.6 (VIOLATED)
   rst_n -> u_east_reset.stage_n[0]$_DFF_P_/D        -58.4 (VIOLATED)
   u_path_scale.side_b[9] -> u_path_scale.b_low[11]  -19.7 (VIOLATED)

rst_n at the middle of the south edge
-------------------------------------

Both ends sample ``rst_n`` in the same cycle, because each port register closes at the first edge that samples it
low. From the west edge the net to the east end crossed 1,329 um after the 400 ps input budget. The pin now sits at
the middle of the south edge beside ``clk`` and ``scan_en`` (x = 659.5 um), so each end is about 0.66 mm away. The
budget stays at 400 ps. In run top-place-5 every path from ``rst_n`` met with at least 77 ps, and repair, no longer
held by an end out of reach, closed the path scale as well. Its worst ends were the root stages.

.. code-block:: text

   u_path_scale.third_remainder[9]$_DFF_P_/D          20.7 (MET)
   u_rx.s_axis_tready$_SDFF_PP0_/D                    77.3 (MET)
   u_east_reset.stage_n[0]$_DFF_P_/D                 101.3 (MET)

Squares in three stages and the loader's first beat
---------------------------------------------------

Each square of the path scale formed two 16 by 8 bit half products in one stage, which was the deepest logic of the
east end. Each square is now four products of four rows, then the sums of the pairs, then the whole square, and
``dz*dz`` is built the same way. The result latency rises from 154 to 155 cycles of the 160 allowed. The credit
loop of 161 cycles needs 41 of the 48 credits for one ray every four cycles.

Synthesis also warned that the netlist, started from power-up, could be unknown at slab 0's load word where the RTL
had a value, through a choice whose select could be unknown. A trial synthesis that reset only the kind and last bit
of the input buffer's head still gave the warning, and one that reset the loader's held first beat did not. That
register has no valid bit of its own and feeds the voxel lanes, so it is now reset, and the warning is gone.

In run top-place-6 the worst ends are the first root stages, and no end of the squares has less than 45 ps.

.. code-block:: text

   u_path_scale.first_remainder[1]$_DFF_P_/D          30.5 (MET)
   u_path_scale.result_scaled[16]$_DFF_P_/D           31.5 (MET)
   u_path_scale.a_low[15]$_DFF_P_/D                   45.1 (MET)
   u_tx.m_axis_tvalid$_SDFF_PP0_/D                    86.4 (MET)

Later slab placements
---------------------

Runs top-place-7 and top-place-8 take the same top RTL with new views of the slab's third and fourth placements
(runs slab-place-3 and slab-place-4, ``make top-views``). They meet with 14.2 and 23.5 ps, and the worst ends are
again the root stages of the path scale. The paths from ``rst_n`` keep 61 ps or more, and the squares 36 ps.

.. code-block:: text

   top-place-7  u_path_scale.second_remainder[6]$_DFF_P_/D    14.2 (MET)
   top-place-7  u_tx.m_axis_tvalid$_SDFF_PP0_/D               61.2 (MET)
   top-place-8  u_path_scale.third_remainder[1]$_DFF_P_/D     23.5 (MET)
   top-place-8  u_tx.m_axis_tvalid$_SDFF_PP0_/D               95.0 (MET)

Results
-------

=====================================  =========  ==========  ==========  ======  ==============  =============
run                                    commit     func WNS    func TNS    hold    failing ends    cells (um2)
=====================================  =========  ==========  ==========  ======  ==============  =============
top-place-3 (before)                   31a32e5    -68.6       -230.6      24.0    18              4,448.3
top-place-4, repair hook               d50774d    -68.6       -177.5      24.0    9               4,447.8
top-place-5, rst_n at south middle     fce7301    20.7        0.0         23.2    0               4,481.3
top-place-6, squares, first beat       00171f0    30.5        0.0         26.3    0               4,603.6
top-place-7, views of slab-place-3     dc803f2    14.2        0.0         31.7    0               4,600.7
top-place-8, views of slab-place-4     33478bd    23.5        0.0         31.3    0               4,606.1
=====================================  =========  ==========  ==========  ======  ==============  =============

``mbist`` gives the same setup figures as ``func`` in every run, and ``shift`` meets with 4,557 ps or more. The
runs of top-place-4 and top-place-5 were made in a copy of the repository that held the top's files of their
commits. The top testbench passes all its runs on the RTL of top-place-6 with ``cycles_per_segment`` 4.000,
``result_latency_cycles`` 155, ``brick_load_cycles`` 8192 and ``mbist_cycles`` 10292. The early sign-off run on the
DEF of top-place-6, and again on those of top-place-7 and top-place-8, passes lock, placement (taps), exceptions,
constrained and sdc.

What was not checked
--------------------

- No clock tree was built and nothing was routed, so every slack here is an estimate, and the margin of 23.5 ps on
  the current views is what is left for the tree's skew and the routed wires. The root stages moved by 16 ps between
  runs of the same top RTL, so they are the first paths to watch after routing.
- The false path to the slabs' scan inputs in ``func`` and ``mbist`` now gives as its reason the slab's own
  equivalence check, which proves with scan_en held at 0 that no slab output but scan_out depends on scan_in, and
  which passed on the netlist of slab-place-4. No equivalence check of the top's netlist against its RTL has been
  run, so nothing yet proves that the top's own functional paths are free of its scan chains.
- The reset of the loader's first beat was judged by the synthesis warning alone. No gate-level simulation from a
  random start was run.
