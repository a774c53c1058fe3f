===========================
Lorne-DRR spare cells
===========================

Revision B of the layout carries spare cells at both levels, so that a later fix of a few gates can be made by a
change of the metal and via layers alone. Revision B takes ECO 1 into the RTL and is otherwise release 1.3's block:
no port, pin, pin order, outline, latency, throughput, constraint or locked limit changes. A spare is a layout object.
It is not in the RTL and not in the synthesized netlist, and the layout flow inserts it.

We use "group" for one cluster of spares with its tie cells, and "placed standard cells" for every standard cell of a
level but its fill (``FILLER*``, ``DECAP*``) and tap cells (``TAPCELL*``). Spares count among the placed standard cells.


Group
=====

Every group at both levels holds the same 17 cells.

============================  =====  ==========================================================
Cell                          Count  Use in an ECO
============================  =====  ==========================================================
``NAND2x1_ASAP7_75t_R``       2      any gate of a few inputs, with the inverters
``NOR2x1_ASAP7_75t_R``        2      any gate of a few inputs, with the inverters
``INVx1_ASAP7_75t_R``         2      polarity, enables
``BUFx2_ASAP7_75t_R``         2      a split load, a hold pad
``AOI21x1_ASAP7_75t_R``       1      an and-or term, the core of a 2:1 select
``OAI21x1_ASAP7_75t_R``       1      an or-and term, the core of a 2:1 select
``XOR2x2_ASAP7_75t_R``        1      a compare or a parity bit
``SDFHx1_ASAP7_75t_R``        3      a state bit or a pipeline register
``TIELOx1_ASAP7_75t_R``       2      hold the group's inputs low (one for the flops, one for the gates)
``TIEHIx1_ASAP7_75t_R``       1      a constant 1 for the ECO, output open
============================  =====  ==========================================================

The mix follows ECO 1 and a fix of a few gates. ECO 1 added 60 scan flops ``SDFHx1_ASAP7_75t_R`` and 46 gates, most of
them RVT at drive 1: 16 ``OA332x1`` and 8 ``AND4``/``AND5`` gates that select one of a few values, 14 inverters, 3
buffers, ``AO21``, ``OAI21``, ``NOR2``, ``AND2`` and ``AO222``. A select of that kind is built from NAND2, AOI21 and OAI21
with the inverters, and an XOR2 gives a compare, which the gate set of a spare group cannot build otherwise. The flop
is the design's own scan flop, so a spare flop can join a chain in the ECO that uses it. Drive strength 1 and RVT are
what the design's ordinary logic uses most (about 80% of the slab's gates are RVT and most are at drive 1 or 2). The
XOR2 is at drive 2 and the buffer at 2 because the kit's weaker versions of those are among the cells kept out of the
design (``*xp*``).

A group of 17 cells is 8.0 um of cell width, set as two rows of about 4 um. A change of ECO 1's size, 60 flops in one
place, would still need the base layers: the groups near the east end hold 12 flops between them. The groups are made
for fixes of a few gates and a few flops within 50 um of their logic.


Where groups sit
================

Groups stand on the placement rows only, so every group is outside the macro halos (the rows stop there) and the top's
placement blockage over the slab row. A group's place is the center of its cells' bounding box. The rule is that every
placed standard cell lies within 50 um (Manhattan) of a group's place. We meet it for every point of every row. The
slab has rows only in its logic band, and the top only in the spine and the two corridors (the floorplan removes
every other row, 1,303 rows remain), so the rule holds wherever the placer puts a cell.

Slab
----

The slab's rows fill the band between the two macro rows, 155.142 um wide and 70.2 um high (y = 42.66 to 112.86 um,
260 rows). Twelve groups stand in three rows, at 1/6, 1/2 and 5/6 of the band's height (y = 54.4, 77.8 and 101.2 um),
and four columns. A column faces the middle of the first macro of each pair (x = 9.05, 47.49, 85.93 and 124.37 um),
so no group stands at the mouth of a pin channel, where the bank registers and 4:1 muxes take the macro pins' wires.
The farthest point of the band is the east edge at the middle of a group row, 30.8 + 11.7 = 42.5 um from a group.

Top
---

The top's rows are the spine (the whole width, y = 0 to 25.11 um, 93 rows) and the two end corridors (10.032 um wide in
the west and 9.978 um in the east, y = 25.11 to 188.46 um). The channels between slabs, the gaps above and below the
slab row and the strip along the north edge have no rows.

- Spine: 25 groups at a pitch of 55.05 um, from the middle of the west corridor (x = 5.02 um) to the middle of the
  east corridor (x = 1,326.15 um), which puts a group under the middle of every
  channel, where the spine stages of two neighbouring slabs meet and their bus registers hop from one stage to the
  next (the channels themselves hold no rows), one under each slab's west and east thirds, one at the foot of each corridor, and four on the east end where
  ECO 1's cells and the path scale, the result FIFO and the output unit stand. The groups stand at y = 9.2 um, below the
  clock trunk's row (y = 12.15 um) and below the 30 rows of each slab's stage band (y = 16.7 to 24.8 um), so they crowd
  neither the trunk buffers nor the stage fences. The two end groups stand 20 um in from the corridors' middles
  (x = 25.02 and 1,306.15 um): at the middles they stood among the ports' buffers and hold-delay cells that pack
  against the die edge, and the top's first global route then missed setup on the west port's inputs by 43.5 ps (run
  revb-top-1). The farthest spine point is 27.5 + 15.9 = 43.5 um away.
- Corridors: three groups in each, at its middle and at y = 38, 118 and 160 um. The west corridor's rows between
  y = 45 and 105 um hold the input receiver and configuration logic at 61% to 67% cell utilization (the placed top
  of this revision's RTL before spares, run revb-base), so no group stands there. The farthest corridor point, at
  y = 78 um on the corridor's edge, is 40 + 5 = 45 um from the groups below and above it. The east corridor is nearly
  empty and takes the same three heights, so both ends read alike.

Together that is 31 groups at the top and 12 in each slab.


How much
========

=====================  ======  ======  =================================  =========
Level                  Groups  Spares  Placed standard cells (1.3)        Share
=====================  ======  ======  =================================  =========
``drr_slab``           12      204     12,241                             1.6%
``drr_top``            31      527     29,261 (29,690 in this revision)   1.7%
=====================  ======  ======  =================================  =========

The share counts the spares against the placed standard cells with the spares included. Both levels stay far below
their cell ceilings (24,000 and 44,000). The target is 1% to 3%.


How a spare is held
===================

- Every input of a spare but a flop's clock pin is tied low: the three flops' ``D``, ``SI`` and ``SE`` pins to the
  group's first ``TIELOx1`` and the gates' pins to its second. Outputs are left open and drive no net. The
  ``TIEHIx1`` has its output open too. A metal-only ECO cuts the tie wire at the pin that it needs, connects the pin
  and the output, and leaves every cell where it is, which sign-off's frozen check with ``base_layers`` kept judges in
  the next release.
- Every spare and its two tie nets are dont-touch from insertion on, and every spare is ``FIXED``. No repair buffers,
  resizes, moves or removes them, and the placer, the tree builder and the legalizer work around them. The top's own
  tree script lifts the spare flops' dont-touch mark while it moves their clock pins, and sets it again.
- Spares are named ``spare_gNN_KIND_I`` (group, cell kind, index), and their tie nets ``spare_gNN_tie_flops`` and
  ``spare_gNN_tie_gates``. The scan, equivalence and hand-off scripts tell them from the design's cells by the prefix.
  A spare's output is constant, so sign-off's configuration lists ``spare_*`` under ``[[allow]]`` as
  ``constant_output`` with that reason.
- Spare flops are on no scan chain. ``make check-scan`` lists them and fails if one is on a chain.
- The spare flop's clock pin is on the clock net from insertion on, so the tree builder makes it an ordinary sink. In
  the slab it joins the nearest leaf of the stock tree. At the top the spare flops join no unit and no root: once the
  trees are built, each takes the nearest leaf of a direct (ungated) root, so that it shifts no tree and no balance
  (as units of their own under each tap they raised the spine's hold cells from 152 to 657, run revb-top-2). We chose this over a clock pin tied low because a flop with a tied clock is an unclocked
  register: the first placement of the slab with tied clocks stopped on 36 unclocked register pins in the flow's
  constraint check, and sign-off judges unclocked registers too. The cost is the clock energy of 36 sinks a slab and
  93 at the top. Each adds 0.48 fF of pin load and about 0.94 uW at 1.125 GHz in the typical corner, from the kit's
  Liberty tables (0.6 fJ a cycle inside the flop, and 0.48 fF at 0.7 V), so about 34 uW a slab and 87 uW at the top,
  0.36 mW for the whole block before the tree's own buffers. Sign-off's instance power gives the spares' own cells
  0.52 mW in ``func`` (``make power-split``, run revb-top-4).
- A metal-only ECO that uses a spare flop finds it clocked by an ungated leaf. A register that needs a gated clock
  moves the flop's ``CLK`` to a leaf of that gate, and one that serves another unit's tap moves it to that tap's
  direct root, and the ECO then rechecks the leaf's skew and hold. A spare flop that joins a chain takes ``SE`` from a
  scan-enable leaf with a free pin and ``SI`` from its neighbour, and hold is checked again on that hop. One left off
  the chains keeps ``SE`` tied and is not covered by scan test.
- A spare that an ECO uses is a design cell from then on. The ECO marks it ``used`` in the spare list of its release,
  and the spare check holds only the idle spares to the tie and open-output rules, the scan and equivalence scripts
  treat used ones as design cells, and the ``[[allow]]`` entry names the idle spares alone. In this revision every
  spare is idle.


How it is checked
=================

``make check-spares`` reads each level's routed DEF and the list that the insertion wrote, and fails unless:

- the count and the share are within 1% to 3%,
- every group holds exactly the mix above,
- every placed standard cell lies within 50 um of a group's place,
- every spare input but a flop's clock pin is on a tie net driven by a tie cell of its own group, every flop's clock
  pin is on a clock net, no logic spare's output and no tie-high output is on a net, and each tie-low output drives
  only its own tie net,
- every spare is ``FIXED`` at the place and orientation where it was inserted.

A self-test runs the check on the placed DEF, which must pass, and on copies with one fault each, which must fail.
CI runs the check and its self-test on the placed layouts, and ``make signoff`` on the routed ones. The check writes the
spare map of each level, which is a hand-off view: every spare's instance, cell, group, place and orientation. A
metal-only ECO uses it as the integration notes say.
