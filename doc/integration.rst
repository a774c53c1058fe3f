============================
Lorne-DRR integration notes
============================

Lorne-DRR is a DRR engine in ASAP7 for one clock of 1.125 GHz. It is delivered as one hard block, ``drr_top``, which
contains eight instances of the hard partition ``drr_slab`` in a west-to-east row over a thin spine. Its die is
1,331.136 x 188.63 um (run top-route-9). Voxels and commands enter on a 256-bit AXI4-Stream port on
the west edge, and results, status words and MBIST reports leave on a 64-bit AXI4-Stream port on the east edge. The
function, the packet formats and the wait rules are given in the Lorne-DRR design specification and the Lorne-DRR
interface specification. These notes cover what the chip integrator needs beyond them.

Both levels are routed, filled and streamed to GDS, the slab passes its whole sign-off and the top's state is given
in the README. Every figure below names the run that measured it.


Deliverables
============

Each view is built by a make target from the project's root. The slab's views serve the top's own flow, and the
top's views are the ones the chip integrator receives.

.. list-table::
   :header-rows: 1
   :widths: 18 10 24 34 14

   * - view
     - level
     - make target
     - file
     - state
   * - GDS
     - slab
     - ``make slab-eco``
     - ``build/drr_slab/eco/drr_slab.gds``
     - built (slab-eco-2)
   * - GDS, slabs merged
     - top
     - ``make top-final``
     - ``build/drr_top/final.gds``
     - built (top-route-9)
   * - LEF abstract
     - slab
     - ``make slab-views``
     - ``build/drr_slab/views/drr_slab.lef``
     - built from slab-eco-2
   * - LEF abstract
     - top
     - none yet
     -
     - not built
   * - Liberty, SS, TT and FF
     - slab
     - ``make slab-views``
     - ``build/drr_slab/views/drr_slab_{SS,TT,FF}.lib``
     - built, one corner a session, propagated clock
   * - Liberty, per corner
     - top
     - none yet
     -
     - not built
   * - synthesis netlist
     - slab, top
     - ``make slab-synth``, ``make top-synth``
     - ``build/drr_slab/synth/drr_slab.v``, ``build/drr_top/synth/drr_top.v``
     - built
   * - routed netlist
     - slab, top
     - ``make slab-eco``, ``make top-final``
     - ``build/drr_slab/eco/drr_slab.v``, ``build/drr_top/final.v``, and ``.pg.v`` of the slab with supply pins
     - built
   * - routed DEF
     - slab, top
     - ``make slab-eco``, ``make top-final``
     - ``build/drr_slab/eco/drr_slab.def``, ``build/drr_top/final.def``
     - built
   * - SPEF
     - slab, top
     - ``make slab-views``, ``make top-timing``
     - ``build/drr_slab/views/drr_slab_{SS,TT,FF}.spef``, ``build/drr_top/final.{func,mbist,shift}.spef``
     - built; one extraction rule set serves every corner
   * - SDC, one per mode
     - slab, top
     - kept in the repository
     - ``constraints/drr_top.{func,mbist,shift}.sdc``, ``constraints/drr_slab.{func,mbist,shift}.sdc``, each
       with its ``common`` part
     - written
   * - partition budgets
     - slab, top
     - kept in the repository
     - ``signoff/drr_slab.toml``, ``signoff/drr_top.limits.toml``
     - written
   * - pin order
     - top
     - ``make top-final``
     - the routed DEF of the top
     - built
   * - scan map
     - slab
     - ``make slab-place``
     - ``build/drr_slab/place/scan_chains.map``
     - built
   * - BIST map
     - top
     - none, fixed by the RTL
     - section MBIST below
     - written

The slab's GDS holds the SRAM macro as an empty cell, because the kit has no layout for ``fakeram_256x64``, so the
macro's layout must be merged before the chip's GDS is complete. The top's own LEF abstract and Liberty views are
not written yet.

The top's chains are stitched on its database but no map file is written for them. ``make check-scan`` traces them
in the routed netlist and checks them against the slab's map. The slab's Liberty views carry its clock tree and
routed wires (slab-eco-2). The SRAM macro
(``fakeram_256x64``) has a typical view only, which serves at every corner.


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
     - x = 670.5 um, the only clock
   * - ``rst_n``
     - in
     - 1
     - south
     - M5
     - x = 660.6 um, synchronous reset, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - M5
     - x = 660.7 um, shift enable
   * - ``s_axis_tdata``
     - in
     - 256
     - west
     - M4, M6
     - y = 7.2 to 23.7 um, input beat
   * - ``s_axis_tvalid``
     - in
     - 1
     - west
     - M4, M6
     - among the data pins
   * - ``s_axis_tlast``
     - in
     - 1
     - west
     - M4, M6
     - among the data pins
   * - ``s_axis_tready``
     - out
     - 1
     - west
     - M4, M6
     - among the data pins, from a register
   * - ``scan_in``
     - in
     - 8
     - west
     - M4, M6
     - y = 24.2 to 24.6 um, chain inputs
   * - ``m_axis_tdata``
     - out
     - 64
     - east
     - M4, M6
     - y = 14.2 to 23.9 um, output word, from a register
   * - ``m_axis_tvalid``
     - out
     - 1
     - east
     - M4, M6
     - among the data pins, from a register
   * - ``m_axis_tlast``
     - out
     - 1
     - east
     - M4, M6
     - among the data pins, from a register
   * - ``m_axis_tready``
     - in
     - 1
     - east
     - M4, M6
     - among the data pins
   * - ``scan_out``
     - out
     - 8
     - east
     - M4, M6
     - y = 24.2 to 24.6 um, chain outputs

The positions are those of the floorplan of run top-place-8, which placement keeps. Both streams meet the die edge at
the spine's height, and the three south pins lie within 5 um of the middle of the south edge (665.6 um). Note that the
bus bits are not in index order. The layout tool orders them within each edge range by wire length, so the pin order
must be taken from the placed DEF, and later from the top's LEF abstract, and never from this table. The order can
change whenever the top is placed again.


Clock and reset
===============

``clk`` is the only clock, with a period of 888.8 ps in functional operation and MBIST and 10 ns in scan shift. It
drives a balanced trunk along the spine to one tap under each slab (Lorne-DRR design specification, section Clocking).
The clock tree is not built yet, so no insertion delay or skew is available for the chip's clock budget.

``rst_n`` is synchronous and active low, and must be driven from the ``clk`` domain within the input budget below.
It reaches every register through D = 9 stages (``RESET_STAGES`` = N + 1 in the RTL), counted by the four-state
reset check (``make check-reset``) on the RTL and on the placed top. A reset of one cycle is a full reset. The ports
behave as follows, with e0 the first edge that samples ``rst_n`` low and e1 the first later edge that samples it high:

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
     - held 1
     - free
     - none

``mbist_active`` is free in ``func``, so its own launch paths and both settings of the selects it drives are timed at
speed. Its flops have an inverted output only, so the ``mbist`` constraints hold that output at 0. The hand-over from
each slab's last lockup latch to the next slab's ``scan_in`` is timed in ``shift`` alone. This rests on the slab's
equivalence check with ``scan_en`` held at 0, which proves that no slab output but ``scan_out`` depends on
``scan_in`` (``make slab-equiv``, run slab-place-4). No equivalence check of the top's netlist has been run, so
nothing yet proves the same for the top's own chains.


Port timing budgets
===================

The budgets count from the mean clock arrival at the registers once the tree is built. The top's budgets are the
specification's. The slab's are the project's own, and the chip integrator needs them only to read the slab's views.

.. list-table::
   :header-rows: 1
   :widths: 42 16 21 21

   * - ports of ``drr_top``
     - modes
     - input delay [min, max]
     - output delay [min, max]
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``, ``scan_in``, ``rst_n``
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

The constraints also give ``scan_en`` an input budget of 400 ps. Setup uncertainty is 25 ps and hold uncertainty
8 ps in every mode.

.. list-table::
   :header-rows: 1
   :widths: 42 16 21 21

   * - ports of ``drr_slab``
     - modes
     - input delay [min, max]
     - output delay [min, max]
   * - every input
     - ``func``, ``mbist``
     - [-40, 450] ps
     -
   * - every output
     - ``func``, ``mbist``
     -
     - [0, 480] ps
   * - every port
     - ``shift``
     - [0, 2.5] ns
     - [0, 2.5] ns

On the routed layouts, with extracted wires and propagated clocks, the slab meets setup by 40.4 ps at SS and hold by
11.1 ps at FF in its sign-off (run signoff-6 on slab-eco-2). The top with its eight slab netlists, timed flat, meets
setup by 10.4 ps at SS and hold by 6.0 ps at FF in every mode (run flat-timing-6 on top-route-9 and slab-eco-2).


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
32 are active at once). The slab dropped 0.39% on each rail at SS with the layout tool's default activity, without
that charge (run slab-place-4). The top's drop has not been analysed.


Test
====

MBIST
-----

A HEADER beat with opcode ``OP_MBIST`` (0x03) starts March C- on all 128 macros, one macro of every bank in every
slab at a time. The block then sends one report packet of N + 1 words: an ``OUT_MBIST_SUMMARY`` word with the number
of failing macros and N, and one ``OUT_MBIST_SLAB`` word per slab with its 16 fail flags, ``tlast`` on the last. The
whole test took 10,292 cycles from the header to the report's last word in the top testbench's run ``mbist``,
against the specification's 12,000. Every macro holds zeros afterwards.

Fail flag 4b + m of slab k's word belongs to macro m of bank b, which is the instance
``g_slab[k].u_slab.g_bank[b].u_bank.g_macro[m].u_sram.u_macro``. Bank b holds the columns with ``{y[0], x[0]}`` = b,
and macro m the columns with ``y[5:4]`` = m.

Scan
----

Eight chains run west to east, from ``scan_in[i]`` through the top's west part i, segment i of every slab and the
top's east part i to ``scan_out[i]``. Shift runs at 10 ns with ``scan_en`` held at 1. ``scan_en`` is not registered
and reaches every scan flop and the test enable of every clock gate, so shift and capture switch in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - chain part
     - flops
     - lockup latch
     - measured by
   * - slab segment
     - 334 or 335
     - ``DLLx1`` at its end
     - ``make check-scan``, run slab-place-4
   * - top's west and east parts
     - 973 to 975 together
     - ``DLLx1`` at the end of the west part
     - ``make check-scan``
   * - full chain
     - 3,645 to 3,655
     - nine
     - ``make check-scan``, spread 0.27%

The latches are negative-level, so each hands its data to the next segment half a cycle later. Note that every scan flop
passes its data on from its inverted output (QN), so the data is inverted at every flop, and the pattern generator must
take the inversions along each chain from the netlist. The shift and one capture were simulated in four states on the
placed netlists, and 446 captured bits of the top that stayed unknown were not compared.


Known limits
============

- The host must keep ``|dx|`` and ``|dy|`` at most one column per slice (4096 in Q2.12) on every ray. The result of
  a steeper ray is not specified.
- A render before any brick load reads whatever the macros hold. That is unknown after power-up and zero after MBIST,
  and reset does not change it.
- The testbenches make a macro fail only through their own SRAM model (``+ram_fault``), which reads bit 63 of the
  chosen macros as 1. The report's macro index and fail count are checked that way (Design review, section Mutation
  checks), not with a fault inside a real macro.
- Nothing is signed off yet. No clock tree or routing has a recorded run, so there is no SPEF, no Liberty or LEF view of
  the top and no GDS of the top. Slack at every corner, hold at FF, the static drop of the top and with the macro
  charge, DRC, LVS and antenna checks and gate-level simulation of the final netlists remain open.
- The macro's timing rests on a typical view only, with 10% derates at every corner.
