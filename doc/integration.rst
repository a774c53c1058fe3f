============================
Lorne-DRR integration notes
============================

Lorne-DRR is a DRR engine in ASAP7 for one clock of 1.125 GHz. It is delivered as one hard block, ``drr_top``, which
contains eight instances of the hard partition ``drr_slab`` in a west-to-east row over a thin spine. Its die is
1,331.136 x 188.63 um (run clean-3, unchanged since top-route-9). Voxels and commands enter on a 256-bit AXI4-Stream
port on the west edge, and results, status words and MBIST reports leave on a 64-bit AXI4-Stream port on the east
edge. The function, the packet formats and the wait rules are given in the Lorne-DRR design specification and the
Lorne-DRR interface specification. These notes cover what the chip integrator needs beyond them.

Both levels are routed, filled, streamed to GDS and signed off. Release 1.4 is layout revision B: both levels rebuilt
from RTL that holds ECO 1, with spare cells at both levels. Its build, run clean-9, is one ``make signoff`` from a
fresh clone with an empty build folder, and ``make handoff`` (run handoff-9) then handed over both levels from the
same build folder. The section Revision B and the deliverables table give figures of clean-9 and handoff-9. The
figures of the later sections that name no run are those of release 1.2's build clean-6 and its hand-off handoff-6,
which revision B was not read against again. The figures of earlier builds name their run: clean-3 for release
1.0.1, with runs maps-3, handoff-4 and model-check-2 (the model check and the self-test on the views of handoff-4),
clean-5 for release 1.1 and clean-8 for release 1.3.

Revision B
==========

Release 1.4 has the function of release 1.3 and differs from it in layout only:

- Bit 32 of every result word is the steep ray flag (Lorne-DRR interface specification, section Output words), as in
  release 1.3, where ECO 1 added it on the routed top. The 1.2 netlist sends it as 0, and no status bit tells the
  parts apart, so the revision comes from these notes and the hand-off READMEs.
- The ports, pins, pin order, outlines, power grids and bumps of both levels are those of release 1.3. The hand-off
  holds each level's abstract to a pin list written from release 1.3's abstract (size, pin names, layers and shapes)
  and finds them equal.
- Both levels are new layouts, so every view is new: GDS, netlists, parasitics, Liberty models and stand-alone SDC.
  The port budgets and constraints are unchanged.
- The scan chains are rebuilt, so the tester takes the new scan map.
- Both levels carry spare cells, listed in each hand-off folder's spare map (next section).

Spare cells and metal-only ECOs
-------------------------------

Each slab holds 12 groups of spare cells and the top 31, 17 cells a group: two NAND2, two NOR2, two inverters, two
buffers, an AOI21, an OAI21, an XOR2 and three scan flops, all RVT, with two tie-low cells that hold the group's inputs
and a tie-high cell for the ECO's own use (Lorne-DRR spare cells). Every placed standard cell lies within 50 um of a
group. The spares are 1.6% of the slab's placed standard cells and 1.7% of the top's.

The spare map of each level (``drr_slab_spares.csv``, ``drr_top_spares.csv``) gives every spare's instance, cell,
group and place and its group's place. A metal-only ECO uses it so:

- Pick spares from the groups nearest the logic to change. Each input of a spare is on its group's tie net
  (``spare_gNN_tie_gates`` or ``spare_gNN_tie_flops``); cut that net's wire at the pin that the change needs and
  connect the pin. Outputs are open.
- A spare flop's clock pin is already on an ungated clock leaf: in the slab a leaf of the slab's tree, at the top the
  nearest leaf of a direct root. A register that needs a gated clock, or another tap's, moves its clock pin to that
  leaf. Recheck skew and hold on every leaf that changed.
- A spare flop is on no scan chain. One that joins a chain takes its scan enable from a scan-enable leaf with a free
  pin and its scan input from its neighbour, and hold is checked on that hop; the scan map then changes.
- Keep every cell, fill included, where it is, so that only the metal and via layers change. Mark each spare used in
  the spare map of the new release, since the spare check holds idle spares to their ties and open outputs.

Deliverables
============

Two targets write everything the integrator receives, from the routed top and from the slab after its ECO round.
``make maps`` writes the integration maps into ``build/maps``, and ``make handoff`` runs it and then writes the views
of both levels into ``build/handoff``. Neither target rebuilds a layout stage. Both need the routed databases, so
neither is part of ``make ci``, and ``make signoff`` does not run them either. Run them without ``-j`` or with
``-j 2``, since a higher count starts several layout-tool sessions at once.

.. list-table::
   :header-rows: 1
   :widths: 24 14 40 22

   * - deliverable
     - make target
     - files
     - built on
   * - views of ``drr_top``
     - ``make handoff``
     - ``build/handoff/drr_top/``, with a README
     - handoff-9 on clean-9
   * - views of ``drr_slab``
     - ``make handoff``
     - ``build/handoff/drr_slab/``, with a README
     - handoff-9 on clean-9
   * - spare maps
     - ``make handoff``
     - ``build/handoff/drr_top/drr_top_spares.csv``, ``build/handoff/drr_slab/drr_slab_spares.csv``
     - handoff-9 on clean-9
   * - partition budgets and boundary slack
     - ``make maps``
     - ``build/maps/budgets.csv``, ``budgets.txt``, ``budget_clocks.csv``, ``boundary.csv``
     - handoff-9 on clean-9
   * - pin order
     - ``make maps``
     - ``build/maps/pins_drr_top.csv``, ``pins_drr_slab.csv``
     - handoff-9 on clean-9
   * - scan map
     - ``make maps``
     - ``build/maps/scan_chains.txt``
     - clean-9
   * - BIST map
     - ``make maps``
     - ``build/maps/bist_map.csv``, ``bist.txt``
     - handoff-9 on clean-9
   * - clock budget
     - ``make maps``
     - ``build/maps/clock_budget.csv``, ``clock_budget.txt``
     - handoff-9 on clean-9

Run handoff-9 is ``make handoff`` on the routed top and slab of the release build clean-9, maps included. The scan
map in the build folder was written by the release build's ``make check-scan``. (Release 1.0.1's maps-3 and
handoff-4 took 3 min 53 s at ``THREADS=8``, and the checks of the views 3 min 2 s.) The project's own
constraints (``constraints/``) stay with the team's flow. They source sign-off's SDC library, so the integrator takes
the stand-alone files from the hand-off folders instead.


Hand-off views
==============

Each level's folder holds the views below. Its README lists the files, names the cells that the GDS leaves empty
(read from the GDS itself) and says how the SPEF files relate.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - view
     - ``drr_top``
     - ``drr_slab``
   * - GDS
     - ``drr_top.gds``, slabs merged, ``fakeram_256x64`` empty
     - ``drr_slab.gds``, ``fakeram_256x64`` empty
   * - LEF abstract
     - ``drr_top.lef``, signal pins on M4, M5 and M6, VDD and VSS on M9, M1 to M8 blocked
     - ``drr_slab.lef``, signal pins on M4 and M5, VDD and VSS on M6, M1 to M6 blocked
   * - Liberty
     - ``drr_top_{SS,TT,FF}.lib``, timing model of the routed top for every mode, one corner a session
     - ``drr_slab_{SS,TT,FF}.lib``, likewise, clock tree inside
   * - netlist
     - ``drr_top.v``, and ``drr_top.pg.v`` with supply pins (taps and fillers left out)
     - ``drr_slab.v`` and ``drr_slab.pg.v``, likewise
   * - SPEF
     - ``drr_top_{SS,TT,FF}.spef``, copies of one extraction
     - ``drr_slab_{SS,TT,FF}.spef``, one extraction a corner
   * - SDC
     - ``drr_top.{func,mbist,shift}.{SS,TT,FF}.sdc``, stand-alone
     - ``drr_slab.{func,mbist,shift}.{SS,TT,FF}.sdc``, stand-alone

The kit has no layout for the SRAM macro, so its layout must be merged before the chip's GDS is complete. ASAP7 has
one extraction rule file, so the same parasitics serve every corner. The slab's three SPEF files come from three
sessions and differ in at most 77 of 478,595 lines (handoff-4).

Stand-alone constraints
-----------------------

The project's constraints count each port budget from the mean clock arrival at the registers and call sign-off's
SDC library to find the register nearest that mean. A hand-off file holds the arrival as a number instead, so it
reads no other file. Each file is written in a session with the routed database, its SPEF and one corner, and
every delay that named a reference pin is replaced:

- an input delay by the budget plus the reference register's arrival, late for ``-max`` and early for ``-min``
- an output delay by the budget less the capturing register's arrival, less the clock pessimism removed on that
  port's worst path

The pessimism term keeps the credit that the reference pin gave for the clock path shared by the reference and the
launching register (``func`` at SS, handoff-4). It is 33.9 ps on ``m_axis_tdata`` and ``m_axis_tlast``, 51.4 ps on
``m_axis_tvalid``, 33.9 to 78.2 ps on ``scan_out`` and 5.6 ps on ``s_axis_tready``. The arrival differs by corner,
so there is one file for each mode and corner. A single file resolved at SS would time hold at FF on the inputs
196 ps too optimistically (handoff-4).

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 24 24

   * - corner
     - late arrival
     - early arrival
     - ``s_axis_tdata[0]`` in, max / min
     - ``m_axis_tdata[0]`` out, max / min
   * - SS
     - 606.6 ps
     - 523.6 ps
     - 1,006.6 / 523.6 ps
     - -202.5 / -572.7 ps
   * - TT
     - 460.3 ps
     - 398.2 ps
     - 860.3 / 398.2 ps
     - -69.7 / -433.8 ps
   * - FF
     - 377.5 ps
     - 327.6 ps
     - 777.5 / 327.6 ps
     - +5.3 / -355.3 ps

The figures are those of the ``func`` files of run handoff-4, for the reference register of each corner.

Timing models
-------------

Each level is handed over with one Liberty model a corner, and the same model serves ``func``, ``mbist`` and
``shift``. It is written in a session of its own corner from the level's functional constraints, less their driving
cells, which it would count into every arc, and less the case analysis on ``scan_en``. ``mbist_active`` at the top
and ``bist_active`` at the slab are free in those constraints already, so every port path that is timed in any mode
has an arc. The slab's models are the views that the top's layout and sign-off read, and the slab's hand-off folder
holds copies of them.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - port
     - arcs
     - timed in
   * - ``scan_en``
     - setup and hold against ``clk``
     - ``shift``
   * - ``scan_in``
     - setup and hold against ``clk``
     - every mode
   * - ``scan_out``
     - clock to output (the slab's from the falling edge, at its lockup latches)
     - every mode, at the slab setup in ``shift`` only
   * - functional and MBIST ports
     - setup and hold, or clock to output
     - every mode

A mode that holds ``scan_en`` at 0 sets that case on the instance, and the model's ``scan_en`` arcs then drop out.
Holding the top's ``mbist_active`` register changes no port figure of the routed netlist (model-check-2), so the
merged model also serves ``mbist`` and no model per mode is needed. At SS the slab's ``scan_en`` arcs read 750.2 ps
of setup and 127.6 ps of hold for a rising input, and 707.3 and 133.9 ps for a falling one, at 40 ps of slew on the
clock and on the pin. At FF they read 362.4 and 76.9 ps rising, 363.9 and 84.9 ps falling (handoff-4). The root
delay of the slab's scan-enable buffers is inside these arcs.

The block's OCV derates (5% on cells and nets) are applied as follows when a model is instantiated:

- The setup and hold arcs were measured on paths timed with the block's derates, so they carry them already. Cell
  and net delay derates on the instance leave them unchanged. The instance must get no check derate
  (``-cell_check``), since 5% of one moved the setup slack of ``s_axis_tdata[0]`` by 11.6 ps at SS on the release
  1.0 model (handoff-3).
- The clock-to-output arcs carry no derate and take the cell delay derates that the instantiating design sets on the
  instance. The instance must therefore get the block's own, 0.95 early and 1.05 late, whatever the chip uses
  elsewhere. On the release 1.0 model (handoff-3) ``m_axis_tdata[0]`` read 856.5 ps late and 810.7 ps early at SS
  without them, and 899.3 and 770.2 ps with them, against 898.5 and 770.5 ps in the netlist.

The figures of handoff-3 come from a session on release 1.0's SS model of the top, which was not repeated on
handoff-4. With the block's derates on the instance, model-check-2 reads ``m_axis_tdata[0]`` on the SS model of
handoff-4 at 876.4 ps late and 753.3 ps early, against 876.0 and 753.5 ps in the netlist. The model leaves out the
setup false path to the slabs' ``scan_in`` pins, which touches no port.

Abstract of the top
-------------------

M9 holds nothing but the supply pins (211 M9 straps, 107 VDD and 104 VSS ports, handoff-4), and signal routing stops
at M7.
The abstract writer blocks every layer in use over the whole die, which would cover the supply pins, so the M9
obstruction is dropped and M1 to M8 stay blocked. The obstruction rectangles start at y = -0.027 um, 27 nm below the
die, as the writer emits them.

The slab's abstract is the view that the top's own flow reads. It blocks M6 over the slab's own supply pins, and no
check of the hand-off reads it.

Checks of the views
-------------------

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - target
     - check
     - result
   * - ``make handoff-sdc-check``
     - For every level, mode and corner, the stand-alone file on the handed-off netlist and SPEF against the
       project's constraints on the routed database. Every endpoint and port must agree within 0.1 ps, the same
       endpoints must be timed and none left unconstrained, and the file must hold no ``source``, library call,
       reference pin or absolute path.
     - 18 of 18 pass, largest difference 0.001 ps (handoff-4)
   * - ``make handoff-liberty-check``
     - Each level's model against its handed-off netlist and SPEF, the top's with the slab's handed-off models, in
       every mode at every corner. Each mode has its own port constraints: its period, ``scan_en`` held at 0 in
       ``func`` and ``mbist``, and at the top in ``mbist`` the ``mbist_active`` register held on the netlist side.
       Setup and hold of every input and clock-to-output of every output must agree within 5 ps. A port that one
       side times and the other does not fails, unless the mode holds it. Where a top path ends at a slab pin
       (``scan_en`` in ``shift``), the slab's model stands in for its netlist, and the same target checks that model.
     - 18 of 18 pass, largest 0.98 ps (model-check-2)
   * - ``make handoff-lef-check``
     - The top's abstract placed alone on an empty die of the block's size, against the routed DEF. Names,
       directions, uses, layers and shapes must agree within 1 nm, the supplies must lie on M9 alone, and M1 to M7
       must be blocked.
     - pass, 347 of 347 pins (handoff-4)
   * - ``make handoff-selftest``
     - Each check on a bad view, which must fail with the expected line.
     - 7 of 7 bad views fail (model-check-2)

The comparison covers every endpoint and not just the worst slack per mode. The worst slack alone missed a copy of
the slab's constraints without the SRAM derates, where the endpoint comparison found hold at the read registers
10.9 ps apart (model-check-2).

The slacks of ``make handoff-sdc-check`` in run handoff-4 are given below in ps. They come from the layout tool's
timer, not sign-off's, and both sessions of each file agree within 0.001 ps. On the same layout sign-off reads the
top's hold at FF as 3.4 ps (run clean-3). In ``shift`` the endpoints include the SE pins and test enables that a
free ``scan_en`` adds.

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 20 20 18

   * - level
     - mode
     - SS setup / hold
     - TT setup / hold
     - FF setup / hold
     - endpoints, setup / hold
   * - ``drr_top``
     - ``func``
     - 34.84 / 16.70
     - 167.06 / 8.76
     - 227.88 / 3.98
     - 17,534 / 17,598
   * - ``drr_top``
     - ``mbist``
     - 34.84 / 16.70
     - 167.06 / 8.76
     - 227.88 / 3.98
     - 17,533 / 17,597
   * - ``drr_top``
     - ``shift``
     - 4,362.17 / 16.70
     - 4,550.39 / 8.76
     - 4,657.00 / 3.98
     - 25,477 / 25,477
   * - ``drr_slab``
     - ``func``
     - 41.66 / 33.06
     - 196.93 / 22.24
     - 245.33 / 11.42
     - 6,681 / 6,689
   * - ``drr_slab``
     - ``mbist``
     - 41.66 / 33.06
     - 196.93 / 22.24
     - 245.33 / 11.42
     - 6,681 / 6,689
   * - ``drr_slab``
     - ``shift``
     - 2,335.60 / 33.06
     - 2,382.26 / 22.24
     - 2,411.51 / 11.85
     - 9,405 / 9,405

The largest differences of the models from the netlists, model minus netlist, are given below (model-check-2).
They are the same in ``func``, ``mbist`` and ``shift``, and every input, ``scan_en`` in ``shift`` included, agrees
within 0.01 ps. The top times 268 inputs and 75 outputs, and 269 inputs in ``shift``. The slab times 236 inputs and
141 outputs, and 237 inputs in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 38 38

   * - level
     - corner
     - output, maximum
     - output, minimum
   * - ``drr_top``
     - SS
     - +0.98 ps (``m_axis_tdata[40]``)
     - -0.59 ps (``m_axis_tdata[62]``)
   * - ``drr_top``
     - TT
     - +0.54 ps (``m_axis_tdata[49]``)
     - -0.48 ps (``s_axis_tready``)
   * - ``drr_top``
     - FF
     - +0.63 ps (``m_axis_tdata[32]``)
     - -0.42 ps (``m_axis_tdata[20]``)
   * - ``drr_slab``
     - SS
     - +0.60 ps (``scan_out[6]``)
     - -0.44 ps (``bist_fail[9]``)
   * - ``drr_slab``
     - TT
     - +0.48 ps (``ray_out_data[6]``)
     - -0.24 ps (``bist_fail[15]``)
   * - ``drr_slab``
     - FF
     - +0.46 ps (``ray_out_data[95]``)
     - -0.22 ps (``bist_fail[8]``)

The 5 ps tolerance leaves room for the model's table interpolation, which has cost up to about 1 ps, and still
catches an arc that is off by a single cell. The seven bad views of the self-test are a model arc 20 ps late, the
top's model without its ``scan_en`` arcs (checked in ``shift``), an input budget 1 ps late, a line that sources the
library, the SRAM derates removed, a pin moved to M3 and a pin missing from the abstract.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 10 8 49

   * - port
     - dir
     - width
     - edge
     - layer
     - position and use
   * - ``clk``
     - in
     - 1
     - south
     - M5
     - x = 669.516 um, the only clock
   * - ``rst_n``
     - in
     - 1
     - south
     - M5
     - x = 661.644 um, synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - x = 661.740 um, shift enable
   * - ``s_axis_tdata``
     - in
     - 256
     - west
     - M4, M6
     - y = 6.54 to 23.72 um, input beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - M6
     - y = 15.89 um
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - M4
     - y = 12.97 um
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - M4
     - y = 15.85 um, from a register
   * - ``scan_in``
     - in
     - 8
     - west
     - M4, M6
     - y = 24.21 to 24.59 um, chain inputs
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - M4, M6
     - y = 15.56 to 23.95 um, output word, from a register
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - M6
     - y = 23.06 um, from a register
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - M6
     - y = 22.54 um, from a register
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - M6
     - y = 23.18 um
   * - ``scan_out``
     - out
     - 8
     - east
     - M4, M6
     - y = 24.21 to 24.59 um, chain outputs

The positions are the centres of the pin shapes in the routed DEF of the release build (run maps-3). The south pins
have not moved since top-route-9. The west and east pins moved along their edges when the top was placed again on
the slab's new views, and some of them changed layer. Both streams meet the die edge at the spine's height, and the
three south pins lie within 5 um of the middle of the south edge (665.6 um). The top has 345 signal pins, 267 on the
west edge, 3 on the south edge and 75 on the east edge, and its supplies are the M9 straps alone. The slab has 379
signal pins, 125 west, 129 south and 125 east, and one M6 port for each supply.

The bus bits are not in index order. The layout tool orders them within each edge range by wire length, so the order
must be taken from ``build/maps/pins_drr_top.csv`` (or the LEF abstract) and never from this table. Each row gives
the pin, its direction, use, edge, layer and the centre of its shape, sorted by edge and then along the edge. The
order can change whenever the top is placed again.


Clock and reset
===============

``clk`` is the only clock, with a period of 888.8 ps in functional operation and MBIST and 10 ns in scan shift. It
drives a balanced trunk along the spine to one tap under each slab (Lorne-DRR design specification, section
Clocking). Each tap cell drives only its slab's ``clk`` pin, through a chain of balance pads that was trimmed on the
routed layout; the top registers hang from the wire into the tap cell. Every unit of the top hangs from one tap, each
spine stage from its slab's tap, and the west corridor's setup and configuration units from a root of their own at
tap 0. The insertion delay from ``clk`` to the registers of the routed top is given below (``make maps`` on the layout
of the release build clean-6, extracted wires, each slab by its timing model, one corner a session). Insertion is
midway between early and late arrival.

.. list-table::
   :header-rows: 1
   :widths: 8 26 12 12 12 12 18

   * - corner
     - sinks
     - least
     - largest
     - mean
     - skew
     - slab's own tree
   * - SS
     - 7,788 top registers
     - 511.6 ps
     - 578.5 ps
     - 546.5 ps
     - 66.9 ps
     -
   * - SS
     - 8 slab ``clk`` pins
     - 317.5 ps
     - 328.8 ps
     - 323.6 ps
     - 11.3 ps
     - 212.0 ps
   * - TT
     - 7,788 top registers
     - 390.9 ps
     - 440.1 ps
     - 414.8 ps
     - 49.2 ps
     -
   * - TT
     - 8 slab ``clk`` pins
     - 245.3 ps
     - 254.5 ps
     - 250.6 ps
     - 9.3 ps
     - 155.7 ps
   * - FF
     - 7,788 top registers
     - 319.3 ps
     - 362.0 ps
     - 340.4 ps
     - 42.7 ps
     -
   * - FF
     - 8 slab ``clk`` pins
     - 204.7 ps
     - 213.3 ps
     - 210.1 ps
     - 8.6 ps
     - 123.9 ps

A slab register's arrival is its slab's pin arrival plus the slab's own tree from its views. The mean over the slab
registers then lies 10.9 ps before the top registers' mean at SS and 6.4 ps at FF (535.6 against 546.5 ps at SS; the
tree is balanced at FF, one pad at a time, and the trim then took a pad from slabs 6 and 7). Slab 4 has the latest
pin (328.8 ps at SS) and slab 7 the earliest (317.5 ps). With the derates of the constraints, the top registers'
earliest and latest arrivals at SS are 475.9 and 621.5 ps. The budget counts edge-triggered registers only, and
leaves out the lockup latches and the clock gates. ``build/maps/clock_budget.csv`` gives every register and slab pin
at each corner. Release 1.1's tree was about 52 ps later at SS (mean 598.2 ps, make maps on clean-5) and release
1.0.1's about 19 ps (565.1 ps, maps-3).

The skew between slab pins is 11.3 ps at SS, 9.3 ps at TT and 8.6 ps at FF, within the 15 ps between taps that the
slab's hold budget assumes (Lorne-DRR design specification, section Slab port budgets); with the derates on two slab
trees the budget comes to 32.5 ps at SS and 21.0 ps at FF against the slab's 40 ps. Flat hold through every slab pin
group is met by 118.3 ps or more at SS and 38.6 ps or more at FF, out of slab 6's MBIST fail flags into its spine
stage (``make maps-slab-hold`` on the same layout). ``make top-tree-report`` gives each trunk segment, tap and pad.

``rst_n`` is synchronous and active low, and must be driven from the ``clk`` domain within the input budget below.
It reaches every register through D = 9 stages (``RESET_STAGES`` = N + 1 in the RTL), counted by the four-state
reset check (``make check-reset``) on the RTL and on the routed top (run clean-3). A reset of one cycle is a full
reset. The ports behave as follows, with e0 the first edge that samples ``rst_n`` low and e1 the first later edge
that samples it high:

- ``s_axis_tready`` and ``m_axis_tvalid`` are low from edge e0 + 1 to edge e1 + 8. No beat is accepted and no word is
  offered while the logic behind a port is in reset. ``m_axis_tdata`` and ``m_axis_tlast`` have no meaning while
  ``m_axis_tvalid`` is low.
- Both ports may open in the cycle that ends at edge e1 + 9. The reset check found both closed up to edge e1 + 8 and
  ``s_axis_tready`` high right after it, and every run of the top testbench reported its reset exit after 9 cycles.
- A word offered at the east port and not transferred by edge e0 is lost. The macros keep their contents through
  reset.
- ``scan_out`` follows the last flop of each chain and has no meaning outside scan shift.


Modes and case analysis
=======================

The block is timed in three modes. Case analysis holds only the values marked held.

.. list-table::
   :header-rows: 1
   :widths: 12 16 14 24 34

   * - mode
     - period
     - ``scan_en``
     - ``mbist_active`` (top register)
     - exceptions
   * - ``func``
     - 888.8 ps
     - held 0
     - free
     - setup to the slabs' ``scan_in`` pins is not timed
   * - ``mbist``
     - 888.8 ps
     - held 0
     - held active
     - as in ``func``
   * - ``shift``
     - 10 ns
     - free, timed against its budget
     - free
     - none

``mbist_active`` is free in ``func``, so its own launch paths and both settings of the selects it drives are timed at
speed. Its flops have an inverted output only, so the ``mbist`` constraints hold that output at 0. The hand-over from
each slab's last lockup latch to the next slab's ``scan_in`` is timed in ``shift`` alone. This rests on the slab's
equivalence proof with ``scan_en`` held at 0, which shows that no slab output but ``scan_out`` depends on
``scan_in`` (``make slab-equiv-final`` in run clean-3). The top's own proof compares every output but ``scan_out``
with ``scan_en`` at 0 and the top's ``scan_in`` free, so the same holds for the top's chains (``make top-equiv`` in
run clean-3).

``scan_en`` is held at 0 in ``func`` and ``mbist``. In ``shift`` it is free, so its paths through the tree to the
scan flops and clock gates are timed against its input budget.


Port timing budgets
===================

The budgets count from the mean clock arrival at the registers. The top's budgets are the specification's. The
slab's are the project's own, and the chip integrator needs them only to read the slab's views.

.. list-table::
   :header-rows: 1
   :widths: 42 16 21 21

   * - ports of ``drr_top``
     - modes
     - input delay [min, max]
     - output delay [min, max]
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``scan_in``, ``rst_n``, ``scan_en``
     - ``func``, ``mbist``
     - [0, 400] ps
     -
   * - ``s_axis_tready``
     - ``func``, ``mbist``
     -
     - [0, 400] ps
   * - ``m_axis_tready``
     - ``func``, ``mbist``
     - [0, 355] ps
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``, ``scan_out``
     - ``func``, ``mbist``
     -
     - [0, 355] ps
   * - every port
     - ``shift``
     - [0, 2.5] ns
     - [0, 2.5] ns
   * - every port
     - all
     - driver ``BUFx4_ASAP7_75t_R``
     - load 5 fF

.. list-table::
   :header-rows: 1
   :widths: 42 16 21 21

   * - ports of ``drr_slab``
     - modes
     - input delay [min, max]
     - output delay [min, max]
   * - every input (``ray_in_*``, ``ld_*``, ``cfg_*``, ``bist_*`` inputs, ``rst_n``, ``scan_in``, ``scan_en``)
     - ``func``, ``mbist``
     - [-40, 450] ps
     -
   * - every output (``ray_out_*``, ``bist_fail``, ``scan_out``)
     - ``func``, ``mbist``
     -
     - [0, 480] ps
   * - every port but ``scan_en``
     - ``shift``
     - [0, 2.5] ns
     - [0, 2.5] ns
   * - ``scan_en``
     - ``shift``
     - [0, 4.0] ns
     -

Setup uncertainty is 25 ps and hold uncertainty 8 ps in every mode. The top's 400 ps and 355 ps leave 463.8 ps and
508.8 ps inside the block. A slab brings each output to its pin within T - 480 = 408.8 ps and its neighbour assumes
450 ps, which leaves 41.2 ps for the 10 um channel and the clock difference between the two. The slab's minimum input
delay of -40 ps covers the clock difference for hold. The derivations are in the design specification (section
Timing).

``make maps`` reads each level's constraints behind its built tree and writes every port's delays back as resolved
numbers into ``build/maps/budgets.csv``, one row per level, pin group and mode. The delays are the same at every
corner. The mean arrivals they count from are in ``budget_clocks.csv`` (run maps-3):

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - level and session
     - SS
     - TT
     - FF
   * - ``drr_slab`` alone, own SPEF and constraints
     - 236.3 ps
     - 169.7 ps
     - 132.7 ps
   * - ``drr_top`` with the slab's models
     - 565.1 ps
     - 429.3 ps
     - 352.6 ps

The slab's 236.3 ps at SS lies 24.3 ps above its views' insertion of 212.0 ps, because the views are written without
the driving cell on ``clk``.

Sign-off times one corner a session and finds, at each corner, the register nearest that corner's mean arrival.
``make maps`` does the same and names the register in ``budget_clocks.csv`` (``u_fifo.g_entry[17].value[1]`` at SS,
``u_fifo.g_entry[45].value[44]`` at TT and ``u_fifo.g_entry[39].value[26]`` at FF in run maps-3). The top's layout
flow loads every corner in one session. From the clock tree on, it therefore reads
the budgets' maximum delays from the register nearest the mean at SS and their minimum delays from the one nearest
the mean at FF, as sign-off does.

The worst flat slack of each pin group across the slab and top pins is in ``budgets.csv`` too, setup at SS and hold
at FF. The main groups of run maps-3 (``func``, with ``mbist`` giving the same figures) are these:

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - pin group
     - level
     - setup slack at SS
     - hold slack at FF
   * - ``s_axis_tdata``
     - top
     - 28.8 ps
     - 7.4 ps
   * - ``m_axis_tdata``
     - top
     - 154.2 ps
     - 21.6 ps
   * - ``scan_out``
     - top
     - 121.4 ps
     - 49.7 ps
   * - ``ray_out_data``
     - slab
     - 267.5 ps (slab 7)
     - 62.5 ps (slab 7)
   * - ``bist_fail``
     - slab
     - 296.0 ps (slab 7)
     - 54.9 ps (slab 6)
   * - ``ld_valid``
     - slab
     - 246.0 ps (slab 4)
     - 107.3 ps (slab 7)
   * - ``scan_out``
     - slab
     - 73.7 ps (slab 7), half a cycle from the lockup latch
     - 469.7 ps (slab 7)

The design's tightest port margins lie at the top's west port and not at a slab boundary. The top's single-bit
inputs come next for setup (42.6 ps on ``s_axis_tvalid`` and 44.8 ps on ``m_axis_tready``), and among the slab
groups only ``scan_out`` has less setup slack than ``cfg_data`` (170.7 ps, slab 7). In sign-off the top meets setup
by 38.9 ps at SS and hold by 3.4 ps at FF (run clean-3). ``boundary.csv`` gives the flat slack of every pin group of
the top and of each slab instance, setup at SS and hold at FF (run maps-3).


Power
=====

The block has one supply pair, VDD and VSS, in one domain. The grids are:

- Slab: M1 and M2 rails, M5 straps every 1.8 um and M6 straps every 5.4 um. The M6 straps are the slab's only supply
  pins.
- Top: M1 and M2 rails in the spine and corridors, M7 straps of each rail every 5.4 um that land on the slabs' M6
  pins, a 2 um M8 strap of each rail every 6.25 um, and four 2 um M9 straps of each rail under every bump column.
  The supply pins are the M9 straps alone.
- Bumps: one array for each rail at 50 um pitch, VDD from x = 25 um and VSS halfway between, four rows at y = 22.5,
  72.5, 122.5 and 172.5 um. The sign-off analysis feeds each bump at three points along each of its four straps
  (1,248 points a rail).

The static drop limit of 2.5% per rail is split into 2.0% for the top and 0.5% for each slab, because their drops
add. Each of the 128 macros is charged 1.5 mW in the drop analysis, which bounds any choice of active macros (at most
32 are active at once).

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 14 32

   * - level
     - mode
     - power
     - VDD drop
     - VSS drop
     - run
   * - ``drr_slab``
     - ``func``
     - 81.3 mW
     - 0.16%
     - 0.18%
     - clean-6 (as clean-3)
   * - ``drr_slab``
     - ``mbist``
     - 80.8 mW
     - 0.16%
     - 0.18%
     - clean-6, ``make mbist-drop``
   * - ``drr_top``
     - ``func``
     - 664.4 mW
     - 1.25%
     - 0.96%
     - clean-6
   * - ``drr_top``
     - ``mbist``
     - 661.1 mW
     - 1.25%
     - 0.96%
     - clean-6, ``make mbist-drop``

The top's worst points lie in slab instances, slab 7 on VDD and slab 1 on VSS. With the slab's own drop added the
worst rail reaches 1.43% in ``func`` (1.253% and 0.180%, run clean-6). The ``mbist`` rows come from ``make
mbist-drop``, which runs in every ``make signoff`` from release 1.2 on: sign-off's power and drop checks once more at
each level with ``-D power_mode=mbist`` and the level's MBIST workload (``test=march`` in the slab, ``test=mbist`` at
the top), each into a folder of its own. At the top each slab counts with the power of its own whole run, as in
``func``. Each level's drop in ``mbist`` matches its drop in ``func``.


Test
====

MBIST
-----

A HEADER beat with opcode ``OP_MBIST`` (0x03) starts March C- on all 128 macros, one macro of every bank in every
slab at a time. The element order is::

    up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)

That is 10 operations a word, in 4 passes of 256 words, or 10,240 operation cycles. The whole test took 10,292 cycles
from the header to the report's last word in the top testbench's run ``mbist`` (run clean-3), against the
specification's 12,000. The gate-level simulation of the routed top in the same build gave 10,292 cycles from each of
its four start states. Every macro holds zeros afterwards.

The report is one packet of 9 words. Word 0 is ``OUT_MBIST_SUMMARY`` with the number of failing macros and N, and
word k + 1 is the ``OUT_MBIST_SLAB`` word of slab k with its 16 fail flags, ``tlast`` on word 8. The field layout is
in the interface specification (section Output words).

``make maps`` writes the BIST map into ``build/maps/bist_map.csv``, one row for each of the 128 macros, with these
fields: slab, bank, macro, routed instance, cell, columns, bank rule, macro rule, x and y values, word address,
voxels, report word and report bit. ``bist.txt`` gives the element order, the operation and cycle counts and the
report format. Both are parsed from the RTL and the netlists' macro instances (run maps-3), and the writer fails if
the March comment of the controller and its logic disagree.

Fail flag 4b + m of slab k's word belongs to macro m of bank b, the instance
``g_slab[k].u_slab/g_bank[b].u_bank.g_macro[m].u_sram.u_macro`` (the slab is its own module in the netlist). Column
c = ``{y[5:0], x[5:0]}`` lies in bank ``{y[0], x[0]}``, in macro ``y[5:4]`` and at word address ``{y[3:1], x[5:1]}``.
A word holds the slab's voxels 4k to 4k + 4 in bits [59:0], with voxel 4k in [11:0] and bits [63:60] written 0.

Scan
----

Eight chains run west to east, from ``scan_in[i]`` through the top's west part i, segment i of every slab and the
top's east part i to ``scan_out[i]``. Each chain enters slab k at ``scan_in[i]`` and leaves it at ``scan_out[i]``.
Shift runs at 10 ns. ``scan_en`` is not registered and reaches every scan flop and the test enable of every clock gate,
so shift and capture switch in the same cycle. The ``shift`` constraints time it against its budget of 2.5 ns at the
top's pin, setup and hold at every SE pin and test enable (section Scan enable).

.. list-table::
   :header-rows: 1
   :widths: 30 20 22 28

   * - chain part
     - flops
     - lockup latch
     - measured by
   * - top's west and east parts
     - 945 to 990 together
     - ``DLLx1`` at the end of the west part
     - ``make check-scan``, clean-3
   * - slab segment
     - 334 or 335
     - ``DLLx1`` at its end
     - ``make check-scan``, clean-3
   * - full chain
     - 3,617 to 3,666
     - nine
     - ``make check-scan``, clean-3, spread 1.34%

The latches are negative-level, so each hands its data to the next segment half a cycle later. The east parts end on a
flop and have no latch. Note that every scan flop passes its data on from its inverted output (QN), so the data is
inverted at every flop, and the pattern generator must take the inversions along each chain from the netlist or the
scan map. No chain has an inverter before ``scan_out`` (run clean-3). The shift and one capture were simulated in
four states, and the captured bits that stayed unknown were not compared (398 over the top, run clean-3).

Each half of the top is stitched within clock groups. A group is the registers of one clock gate, or the ungated
registers of one slab's clock tap, and a group is cut along x into pieces of at most 120 flops. The pieces are shared
out largest first, each to the chain with the fewest flops so far, so the eight full chains come out nearly equal.
Each part runs away from the die edge through every other piece of its own and back through the rest, so both of
its ends lie at the edge and no hop crosses the middle of the die. A hop between two clock groups needs hold delay
for the pessimism of their unshared clock paths, and the stitching removes most such hops:

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - hold buffers, by the path they delay
     - top-route-9
     - clean-3
     - clean-5
     - clean-6
   * - west port inputs
     - 586
     - 717
     - 273
     - 276
   * - scan hops
     - 2,658
     - 58
     - 79
     - 83
   * - lockup latches
     - 7
     - 6
     - 12
     - 11
   * - east port
     - 2
     - 18
     - 16
     - 24
   * - inside the spine, by their driver
     - 1,441
     - 1,556
     - 837
     - 77
   * - of these, on paths from or to a port
     -
     - 1,077
     - 674
     - 48
   * - spine to slab, slab to spine and slab to slab
     - 0
     - 0
     - 1
     - 4
   * - all
     - 4,694
     - 2,355
     - 1,218
     - 475
   * - hold cell area
     -
     - 195.3 um2
     - 83.2 um2
     - 40.4 um2

Release 1.1 (clean-5) hangs every unit from one clock tap, puts a hold-delay cell (HB4xp67) at each west data input,
lets hold repair take the kit's hold-delay cells and times the routed repair from a reference register chosen on the
extracted clock tree. Hold at FF was met by 9.2 ps in sign-off, against 3.4 ps in release 1.0.1 (run clean-3).
Release 1.2 (clean-6) keeps the ports' buffers and the hold-delay cells from the clock stage on, which setup repair
had taken out or resized on most west inputs, and hangs the west corridor's units from a root of their own, whose
late trees had delayed every other group of tap 0. Hold at FF is met by 10.4 ps in sign-off.
``make top-hold-report`` writes the table from the routed top and charges each buffer of the spine to the worst path
through it, by pair of clock groups.

``make maps`` writes the scan map into ``build/maps/scan_chains.txt``. Each chain has a header line with its ports,
length, latch count and the inverters before ``scan_out``, then a line for each segment with its owner (the top or a
slab instance and the slab pins it uses), then one line for every flop and latch in shift order with the inverters
on the wire into it. ``make check-scan`` holds this map against the routed netlist flop by flop, latch by latch and
inverter by inverter, and the slab's own map against each slab's part of every chain. Its self-test sees it fail on
a map with two flops swapped, one without a lockup latch and one with a wrong length. In the release build the check
found all eight chains of the map in agreement with the routed netlist (run clean-3).

Scan enable
-----------

``scan_en`` enters at the middle of the south edge and drives the eight slab pins and about 7,870 top scan flops and
clock gates through a placed tree, built right after the chains are stitched:

- a trunk of BUFx16f repeaters along the bottom of the spine, both ways from the pin and at most 80 um apart
  (18 cells)
- one BUFx4f branch for each slab pin, taken from the nearest trunk node
- at each trunk node, one BUFx12f branch buffer for the flops and gates nearest it, under which the loads are cut
  into clusters of at most 20 pins, each driven by a BUFx4f leaf (532 leaves), with BUFx6f nodes of at most eight
  in between (64 nodes)

In the release build the tree has 641 buffers, 532 of them leaves, behind five root-delay cells (run clean-3). Its
sizes keep every slew under three quarters of the 320 ps limit at SS, and repair may not resize or remove it.
``scan_en`` is held constant in ``func``, where the layout flow repairs, and the layout tool gives the cells behind a
constant no output slew, while sign-off's timer still measures it. The flow therefore repairs slew and capacitance
with ``scan_en`` free after placement and on global routes, and the routed report writes its electrical margins the
same way.

In ``shift`` ``scan_en`` may change at the mean clock arrival, so it must reach each SE pin later than that flop's own
clock edge plus the hold time and 8 ps of uncertainty. After the clock tree is built, each level delays the root of
its scan-enable buffers by BUFx4f cells at the pin until every path from ``scan_en`` meets hold by 25 ps at every
corner: four cells in the slab and five at the top. Paths from ``scan_en`` in ``shift`` (``make scan-enable-timing``,
run clean-3):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - slab alone
     - top, slabs by their views
     - flat
   * - setup at SS
     - +4,975.5 ps
     - +5,985.8 ps
     - +5,979.2 ps
   * - hold at FF
     - +26.9 ps
     - +31.5 ps
     - +35.0 ps
   * - endpoints
     - 2,716
     - 7,879 (8 slab pins)
     - 29,599

The slab's own budget for ``scan_en`` in ``shift`` is [0, 4.0] ns. Timed flat, the top brings ``scan_en`` to the
slab pins 2,988.9 ps at most after each slab's mean clock arrival at SS and 60.5 ps at least at FF (run clean-3), so
the slab's budget holds what the top drives.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at SS, ``scan_en`` free
     - top-route-9
     - clean-3
   * - worst slew anywhere
     - 361.4 ps, 12.9% over
     - 196.6 ps, 38.6% margin
   * - worst slew in the tree
     - 361.4 ps
     - 89.9 ps
   * - pins above 288 ps
     - 175
     - 0
   * - worst capacitance, of 23.0 fF
     - 10.7 fF
     - 7.3 fF
   * - buffers on ``scan_en``
     - 395, placed by repair
     - 641 in the tree and 5 at its root

Sign-off's electrical check, which failed on 78 pins in top-signoff-5 (worst 357.2 ps), passes at every mode and
corner in the release build, with a worst slew of 189.1 ps at SS (run clean-3). The record "Scan-enable distribution
of the top" under ``runs/`` gives the comparison of the two timers.


Not run
=======

- No ATPG pattern set was generated, so the fault coverage of the chains is not known.
- No crosstalk analysis was made.
- The SRAM's timing rests on its typical view, with 10% derates at every corner, since the kit has no slow or fast
  view.
- The stand-alone SDC files, the top's model and its abstract were read back by the layout tool alone. No third
  timer read the SDC files, and no other tool read the model or the abstract.
- MBIST was never run against a real failing macro. The testbenches imitate one through their own SRAM model
  (``+ram_fault``), which reads bit 63 of the chosen macros as 1.
- Flat boundary slack was read at SS for setup and FF for hold, and not at TT.


Known limits
============

- The host must keep ``|dx|`` and ``|dy|`` at most one column per slice (4096 in Q2.12) on every ray. The result of
  a steeper ray is not specified.
- A render before any brick load reads whatever the macros hold. That is unknown after power-up and zero after MBIST,
  and reset does not change it.
- Each model's instance must carry the block's 5% cell derates (section Timing models).
