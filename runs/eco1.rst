=======================================
ECO 1: steep ray flag on the routed top
=======================================

ECO 1 puts a steep ray flag into bit 32 of every result word (Lorne-DRR ECO 1 gives the plan, the design
specification the rule). It was made on the routed database of release 1.2's top, with the frozen RTL, testbench and
scripts left as they are and the change carried by patches in ``eco/eco1``. This record covers the patch, the cones,
what the ECO changed in the database, its timing and run time, and what failed on the way. The figures come from the
release build clean-8 (commit edc0ad9, ``runs/release_1_3.rst``) where a line names it; the development runs eco-1 and
eco-2 (on the layouts of release 1.2's clean-6 rebuilt unchanged) gave the same cells, nets and slacks.

Patch and cones
===============

The RTL patch adds the flag to ``drr_path_scale`` (compare of the captured slopes, twelve stages beside the sum), one
bit to the result FIFO and bit 32 to the result word in ``drr_axis_tx``. The patched top synthesizes with the frozen
script to 21,865 cells. ``make eco-cones`` compares it with the frozen synthesis by function (8,192 random patterns
over register outputs and ports):

::

    changed sinks 1
      changed u_tx.m_axis_tdata[32]$_DFF_P_ D
    new registers 60
    new logic cells 46
    cells of the changed logic 106
    matched gate outputs proved equal 6

A structural comparison of the same two netlists, tried first, found 1,656 changed register inputs: the two
syntheses differ in gates all over the top (spine lanes, ray setup, path scale) although the function changed in one
output bit. Only the comparison by function isolates the change. Register outputs and ports match by name; the six
frozen gates that stand in for patched nets (the FIFO's read and the output unit's select terms) are proved equal by
enumerating their inputs. ``make eco-cones-selftest`` plants a difference at one value of sixteen register outputs,
which the random patterns miss, and the cones stop on its proof.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - run
     - what
     - result
   * - eco-trial-1
     - patch, place, scan, detailed route with nothing held
     - routed in 6 s, but 208 nets that the patch did not touch were rerouted, neighbours of the new cells
   * - eco-trial-2
     - every untouched net held as a special wire
     - stopped at pin access (DRT-0073): new flops under frozen M2 wires had no way into their pins
   * - eco-trial-3
     - short nets over new cells released, long and clock nets held
     - 64 violations and 55 touched nets unrouted: SDFH flops carry M2 shapes and had been legalized under held
       M2 wires, which the router cannot move
   * - eco-trial-4
     - held wires of held nets also made placement blockages while new cells are legalized; repair and a routed repair
     - clean routes; 110 cells added and 1 removed; setup +35.4 ps at SS, hold +10.6 ps at FF in the ECO's own timing;
       62 released neighbours rerouted, no trunk net
   * - eco-trial-5
     - the review's fixes: every clock net held, spine, reset and slab pin nets held by connection, scan-enable leaves
       held to 20 pins, a stop on violations after the last route
     - 109 added, 1 removed; setup +35.2 ps, hold +10.6 ps; 92 s
   * - eco-1
     - ``make eco-layout eco-final eco-timing``, sign-off of the checks that need no simulation
     - frozen passed; parasitics failed on 165 nets: the new registers had their names' brackets unescaped, so their
       pins did not pair with the parasitics
   * - eco-2
     - new registers named as the frozen ones; whole sign-off run of ``drr_top_eco1``
     - 29 checks passed; goals failed on the syntax of the formula goals and record had no row yet
   * - eco-record
     - the goals written as sign-off takes formula goals; ``make eco-signoff`` with ``--record``
     - SIGNOFF PASS ``drr_top_eco1``, 30 checks
   * - clean-7
     - the first clean ``make signoff`` with the ECO, commit 6e86d5e
     - base steps passed; the ECO stopped at its first rule, whose log went into ``build/eco1`` before anything had
       made the folder (the development build always had it). Fixed in commit 3c777c1
   * - eco-test-7
     - the ECO's stages and own checks at commit edc0ad9 on clean-7's build folder
     - every step passed; its ECO'd DEF is byte for byte that of clean-8
   * - clean-8
     - the release build, commit edc0ad9
     - SIGNOFF PASS on ``drr_slab``, ``drr_top`` and ``drr_top_eco1``, every own check passed

Changes in the database (eco-2 and clean-8)
===========================================

Sign-off's frozen check passed with ports, pins, pin order, outline, placement and clock tree kept; its exceptions are
the 60 new clock sinks and the one removed gate.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15

   * - figure
     - eco-2, clean-8
     - goal
   * - cells added (106 of the patch, 3 repair buffers)
     - 109
     - 
   * - cells removed (``_30684_``, NOR2 of the old bit 32 logic)
     - 1
     - 
   * - cells resized
     - 0
     - 
   * - added, removed and resized together
     - 110
     - at most 159
   * - start cells moved
     - 0
     - 0
   * - nets rerouted
     - 397
     - at most 500

No clock trunk, root or pad net and no slab pin chain or spine bus net was rerouted: they are held throughout, and a
held net that the router wired would stop the ECO. ``make eco-tree-report`` gives the same wire length, vias and
layers as release 1.2's report for every trunk segment; the two trunk segments at the east end read 0.8 and 1.7 fF
more wire capacitance from new neighbours (14.45 to 15.22 fF on ``trunk_2_3_1``, 24.75 to 26.46 fF on
``trunk_2_3_2``), and taps 6 and 7 arrive 2.6 and 1.5 ps later at SS. The slab pin skew is 10.2, 9.8 and 11.0 ps at
SS, TT and FF (11.3, 9.3 and 8.6 in release 1.2), and the slab hold budget 31.4 ps at SS and 23.4 ps at FF.

Timing and power (clean-8, sign-off)
====================================

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - figure
     - 1.2 (clean-6)
     - ECO'd top (clean-8)
   * - setup at SS, every mode
     - +32.1 ps
     - +31.5 ps
   * - hold at FF, every mode
     - +10.4 ps
     - +10.4 ps
   * - port registers' skew (limit 44.4 ps)
     - 30.8 ps
     - 37.7 ps
   * - power in func
     - 664.39 mW
     - 664.43 mW
   * - static drop in func, worst rail
     - 1.254%
     - 1.254%
   * - placed cells
     - 29,153
     - 29,261

The ECO's own timing read setup +6.9 ps at SS after its first route (``build/eco1/reports/slack.rpt``), on the path
from the FIFO's read selects through the new read of the flag bit to ``m_axis_tdata[32]``; the routed repair of slew and
capacitance resized two new cells and added two buffers, and the last extraction read +35.2 ps. Before routing, on
placement estimates for the new nets, the repair had sized one new cell and added one buffer; the -22.0 ps that it
read at SS there lay on the path from ``m_axis_tready`` to the output unit's clock gate, which runs through start
cells that repair may not touch (every start cell is dont-touch) and which the estimates read slower; once routed
and extracted the path met. Why the estimates read it slower was not traced.

Run time
========

In clean-8 at ``THREADS=8``, from the file times of the build folder and the ECO's log: sign-off's extraction of the
base top, which gives the ECO its start parasitics, 7 min 12 s; the patched copies, their synthesis and the cones 13 s;
the ECO stage (patch to routed, repaired database) 1 min 57 s; fill and GDS 24 s. From the base top's routed database
to the ECO'd GDS that is 9 min 54 s, against the target of 30 minutes. The base top's own layout, from its synthesis
to its GDS, took 2 min 3 s in the same run; the ECO replaces none of it. A CI trial and another build's ECO run shared
the machine for part of that time.

Not done or open
================

- The held-wire scheme keeps every other net's wire exactly, but new wires beside the east end of the trunk add
  coupling to it (above); the pin skew stays within its target.
- The base has no spare cells, so the ECO is a full-layer change, not a metal-only one.
- The port registers' skew in sign-off rose from 30.8 to 37.7 ps (limit 44.4 ps); the cause was not traced.
- The worst slew at the top is now an ECO gate's input (``eco1_30632/A3``, 259.8 ps at SS against 196.5 ps on the
  base top; limit 320 ps). The ECO's repair fixes slew only above the limit.
- The check of the flag mutants' own bad input (``make eco-flag-mutants-selftest``) runs outside ``make signoff``; it
  failed as it should in the development build and on clean-8's build folder (run flag-selftest-8: 22 of 53 mutants
  survive the frozen workload run alone).
