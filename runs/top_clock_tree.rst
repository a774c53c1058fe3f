Top clock tree (release 1.2)
============================

Release 1.1 signed off, but it left the top's clock tree worse than 1.0.1's in three figures: the slab clock pins
21.7 ps apart at SS against the 15 ps that the slab's hold budget assumes, 510 balance pads against 286, and a mean
arrival of 598.2 ps at the top registers at SS against 565.1 ps. This record gives the diagnosis on release 1.1's
layout, the runs on the way and what failed, and the fix. The slab, the RTL, the testbenches, the port budgets, the
uncertainties, the derates and the locked limits did not change.

Every run below rebuilt the top from its clock-tree stage through detailed routing, the routed repair and the final
reports (``make top-final top-timing top-hold-report top-tree-report``, about 2 minutes at ``THREADS=8``) on the
slab of the same commit. The slab pin skew depends on detailed routes (below), so no figure before detailed routing
could judge it; each run was read at the clock-tree stage (``cts.tree.rpt``, ``cts.groups.rpt``) and after routing.

The new ``make top-tree-report`` times the routed top with extracted wires, one corner a session, each slab as its
timing model of that corner, and joins the corners with the routed wires of the DEF. For each trunk segment it gives
the cell, its place, the wire that it drives (length by layer and vias), the load and the cell and wire delays at
SS, TT and FF; for each tap the arrival at its cell, at the slab pin and at the slab registers (pin plus the slab's
own insertion from its views), the loads on the slab root and the top roots and the pads on each path; the pads by
kind; and the pin skew, the slab hold budget and the mean arrival at the top registers.

Diagnosis on release 1.1 (run tree-before)
------------------------------------------

Release 1.1's top rebuilt from e32bb3d in a new build folder is clean-5's layout: the tree report gives 21.7, 19.4
and 17.3 ps of slab pin skew at SS, TT and FF, 510 pads and a mean arrival of 598.2 ps, the figures of clean-5.

The trunk, not the taps' loads, sets the pin skew. The arrival at the tap cells spreads over 17.6 ps at SS (248.9 ps
at tap 5 to 266.5 ps at tap 6) and 14.8 ps at FF. Every path from the root to a tap passes the same eight BUFx16f
cells and the same lengths of wire, and the placement estimate at the clock-tree stage gave 3.9 ps of pin skew at SS.
The difference is in the detailed routes: the trunk's nets share the spine's M6 with its buses and step between
tracks over M7, by chance. Two segments of 84 um routed straight with 12 vias, and others jogged with 46 to 127 vias
and up to 13.8 um of M7:

::

    tree-before, make top-tree-report (trunk, SS)
    cell          wire um  vias  wire fF  cell ps  wire ps
    trunk_1_0_2      84.5    12     9.32     27.2      6.7
    trunk_2_2_1      83.1    12     9.36     27.8      6.7
    trunk_2_3_1     100.0    46    14.32     28.9     12.5   east level-2 branch, first segment
    trunk_2_3_2     179.6    72    23.62     33.4     11.1   east level-2 node, to taps 6 and 7
    trunk_1_0_4     177.5   127    20.18     28.6     11.0

The east level-2 branch (taps 6 and 7) was slower on both of its segments: its first wire took 12.5 ps against 6.5
to 6.9 ps for the other level-2 branches, and the node cell's slower input slew (22.6 ps against 18 to 19 ps) and
its 23.6 fF of wire added 4 ps to its own delay. Run again with other inputs, the same trunk put taps 4 and 5 early
by 15 ps (run tree-4), so no segment is slow by design.

Each tap cell drove only the inputs of its slab root and its spine root, 0.90 fF, or 2.39 fF at tap 6, whose spine
root had no pad before it. A heavier top tree therefore did not move its tap's slab pin: the tap cells' own delays
differ by 2.9 ps at SS, and the arrivals at their inputs explain the rest of the skew.

Tap 6's top tree was the latest of the top because the path scale's 1,279 clock sinks spread from x = 991 to 1,324
um and hung from tap 6 at x = 1,079 um. Its direct tree took 182 ps at SS from its root to the path scale's
registers, against about 134 ps at tap 0. Every other group of tap 6 was padded to it (355 of the 510 pads, nearly
all on the FIFO's 50 clock gates, one chain a gate), and every slab pin took four pads (32 in all, about 75 ps at SS)
so that the slab registers met it. The other taps' top roots then took 32 pads more to meet their slabs. The pads and
the latency rose together.

The plan's derivation of the slab's minimum input delay fails on this layout: 21.7 ps of skew plus 5% early and late
derates on two slab trees of 212.0 ps give 42.9 ps at SS against the 40 ps that the slab covers, and 29.7 ps at FF.
Flat hold at the slab pins, which does not rest on the budget, was met by 45.1 ps or more at FF and was not read at
SS.

Runs on the way
---------------

.. list-table::
   :header-rows: 1
   :widths: 10 44 46

   * - run
     - change
     - result (routed, SS skew / pads / mean arrival SS / hold cells and area)
   * - tree-1
     - trunk nets given a rule of double width and spacing; the path scale hung from the level-2 branch point
       between taps 6 and 7; one gate root a tap, whose pads all the tap's gates share
     - the rule made every trunk segment jog (64 to 135 vias) and added about 10 ps to each tap; skew 27.8 ps, 295
       pads, 595.5 ps. The rule was dropped.
   * - tree-2
     - top roots hang from the wire into the tap cell, one trunk cell ahead of the slab root
     - 30.4 ps, 291 pads, 567.8 ps, 1,444 cells and 102.1 um2: the path scale's crossings to tap 7 and the FIFO had
       their common point at the level-2 branch, 31 ps of pessimism
   * - tree-3
     - the path scale back on tap 6
     - 33.2 ps, 351 pads, 572.1 ps, 1,256 cells and 89.8 um2
   * - tree-4
     - no spine root: direct and gate roots straight from the wire
     - 29.4 ps, 365 pads, 559.2 ps, 1,411 cells and 102.9 um2: the direct and gated groups of a tap met only at the
       level-2 cell (25 to 27 ps of pessimism)
   * - tree-5
     - spine root again; a gate root for each unit
     - 23.5 ps, 276 pads, 555.4 ps, 1,424 cells and 100.3 um2: the receive unit's head to the loader took 194
       cells behind a common point at the spine root
   * - tree-6
     - a gate root of its own only for a unit with eight gates or more (the FIFO, the configuration); the other
       gates of a tap share one
     - 23.7 ps, 233 pads, 548.8 ps, 1,166 cells and 89.5 um2
   * - tree-7
     - slab pin trim on extracted wires after detailed routing (``flow/top/clock_trim.tcl``)
     - 12.2 / 7.2 / 6.8 ps at SS / TT / FF, 231 pads, 548.8 ps, 1,177 cells and 90.2 um2
   * - tree-8
     - west data inputs left out of hold repair before the routed stage
     - 1,256 cells and 96.1 um2, hold +4.4 ps at SS; dropped
   * - tree-9
     - gate roots of far units placed at the middle of their gates
     - 1,396 cells and 104.4 um2; dropped
   * - tree-10
     - the units in the west corridor (setup and configuration, sinks' mean more than 20 um north of the trunk) on a
       top root of their own at tap 0
     - 11.9 / 11.0 / 10.4 ps, 229 pads, 551.1 ps, 773 cells and 62.9 um2; sign-off's port_buffers failed on four
       west inputs, whose input buffer and hold-delay cell setup repair had taken out at the clock stage
   * - tree-11
     - tree-10 with the west inputs' hold left to the routed stage
     - 1,114 cells and 80.4 um2; dropped
   * - tree-12
     - tree-10 with the ports' buffers and the hold-delay cells dont-touch
     - 11.3 / 9.3 / 8.6 ps, 229 pads, 546.5 ps, 475 cells and 40.4 um2

The hold-cell count moved by hundreds between runs whose trees differed little, as the 1.1 record found. Two causes
were found and mended. Setup repair at the clock stage resized or removed the hold-delay cell of most west inputs
(release 1.1's final top kept 113 of the 257 as placed), and hold repair then padded the same paths again with
buffers; on four inputs it also took out the input buffer. And the west corridor's units were the latest groups of
tap 0 by 30 ps at FF, so every group of tap 0, the west port's capture registers among them, was padded after them,
and those registers came 17 ps at FF after the mean arrival that the port budgets count from (run tree-8).

Fix
---

- The top registers of a tap hang from the wire into its tap cell, one trunk cell ahead of the slab pin's root, and
  the tap cell drives only the slab root. The top's trees were deeper than the slab pin's path at every tap, so the
  slab pins needed four pads where they now need one (``cts.groups.rpt``).
- Below each spine root the ungated registers hang from a direct root and the clock gates from gate roots. A unit
  with eight clock gates or more (the FIFO, the configuration unit) has a gate root of its own; the other gates of a
  tap share one, which keeps the common point of units that pass data to each other low in the tree. The gates of a
  gate root share the least pad that any of them needs before it.
- The west corridor's setup and configuration units, whose sinks' mean lies more than 20 um north of the trunk, hang
  from a second spine root at tap 0, balanced to slab 0 apart from the other groups; they no longer set the slab pads
  either.
- The ports' buffers and the west inputs' hold-delay cells are dont-touch from the clock stage on.
- After detailed routing and extraction, each slab pin's chain of pads loses one pad or gains up to two, the choice
  that gives the least skew at the worst of SS, TT and FF, and the changed nets are routed again
  (``flow/top/clock_trim.tcl``, ``clock_trim.rpt``). A pad's delay at each corner is read off the routed chains.
- Kept from 1.1: every unit on one tap (the path scale with the FIFO on tap 6), the hold-delay cell at each west data
  input, hold-delay cells in hold repair only, and the routed repair on extracted wires.
- ``flow/top/route_repair.tcl`` takes its databases and parasitics from make, like the other stages.

The trim on run tree-12 and on the release build clean-6, which gave the same figures (``clock_trim.rpt``):

::

    clock trim of the slab pins on extracted wires
    pad BUFx2_ASAP7_75t_L: 22.0 ps at SS, 16.0 ps at TT, 12.6 ps at FF
    slab  pads change     SS ps     TT ps     FF ps
    0        1      0     325.5     251.3     210.1
    1        1      0     326.6     252.6     211.6
    2        1      0     325.7     252.3     211.4
    3        1      0     318.8     245.3     204.7
    4        1      0     328.8     254.5     213.3
    5        1      0     323.5     249.1     208.0
    6        1     -1     345.2     268.7     226.0
    7        1     -1     340.7     264.3     221.7
    skew at the worst corner: 26.4 ps before, 10.2 ps foreseen
    pads changed: 2

The arrivals are those of the slab pins before the trim, at SS, TT and FF.

Before the trim the trunk put taps 6 and 7 late again, by 15 to 20 ps: the same segments of the east level-2 branch
routed with 28 and 91 vias and 11.1 and 14.9 ps of wire delay at SS, against 6.7 to 7.0 ps on the straight segments.

Does the shorter tree move the west port's hold cells? Hardly by itself. Their hold carries the derates on two whole
trees, 5% early on the reference register's and 5% late on the capture register's, about 34 ps at FF on a mean
arrival of 340.4 ps against 37 ps on 371.4 ps in release 1.1, and 55 against 60 ps at SS. That saves less than a
hold-delay cell's delay, and the west port nets take 276 cells against 273. What removed most of the top's hold
cells was keeping those delay cells (setup repair no longer undoes them) and the corridor root, which leaves the
capture registers at the mean arrival.

Results
-------

Release 1.1 (clean-5, read on its rebuilt layout tree-before) against release 1.2 (clean-6, whose layout equals run
tree-12 line for line in the tree, trim and hold reports):

===========================================================  =======================  =======================
figure                                                       1.1 (clean-5)            1.2 (clean-6)
===========================================================  =======================  =======================
slab pin skew at SS, TT, FF (target 15 ps)                   21.7, 19.4, 17.3 ps      11.3, 9.3, 8.6 ps
slab hold budget at SS, FF (target 40 ps)                    42.9, 29.7 ps            32.5, 21.0 ps
balance pads (target at most 286)                            510                      229
mean clock arrival at the top registers, SS (target 565.1)   598.2 ps                 546.5 ps
top registers' skew at SS, FF                                68.9, 39.4 ps            66.9, 42.7 ps
hold cells at the top and their area                         1,218, 83.2 um2          475, 40.4 um2
of these: west port nets, spine by driver, scan hops         273, 837, 79             276, 77, 83
hold at FF in sign-off, top, every mode (aim +9.2 ps)        +9.2 ps                  +10.4 ps
setup at SS in sign-off, top (target +25 ps)                 +29.2 ps                 +32.1 ps
flat timing, setup at SS and hold at FF                      +17.5, +8.3 ps           +33.6, +10.6 ps
flat hold through the slab pins at SS, FF                    not read at SS, 45.1 ps  118.3, 38.6 ps
top power in func (top's own cells; clock cells)             664.4 mW (14.18; 1.56)   664.4 mW (14.14; 1.28 mW)
static drop in mbist, slab and top worst rail                on 1.0's layouts only    0.180% at 80.8 mW, 1.253% at 661.1 mW
===========================================================  =======================  =======================

The clock cells are the trunk, the roots and the pads, read from sign-off's ``power/instances.tsv``; the tree
builder's own buffers below the roots drew 2.99 mW in clean-6.
