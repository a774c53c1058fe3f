===============================
Lorne-DRR ECO 1: steep ray flag
===============================

ECO 1 adds a flag to the result word of a ray whose slopes are steeper than the Lorne-DRR interface specification
allows (section Commands). The host keeps ``|dx|`` and ``|dy|`` at most 4096, and the scaled sum of a steeper ray is
not specified, so the host could not tell such a result from a good one. Bit 32 of ``OUT_RESULT`` now marks it. The
change is made as a functional ECO on the routed top of release 1.2, as it would be after sign-off: the frozen RTL,
testbench and scripts stay as they are, so that make still rebuilds release 1.2's databases, and the slab does not
change at all.

The function is given in the Lorne-DRR design specification (section Steep ray flag (ECO 1)) and the word in the
interface specification (section Output words). In short, ``steep`` is 1 when the ray's ``dx`` or ``dy`` as its
packet carries them (signed Q2.12) is above 4096 or below -4096. It is worked out from the slopes in the path scale's
capture register, travels beside the sum through the path scale and the result FIFO, and leaves as bit 32. Bits
[43:33] stay 0. Nothing else changes: no port, pin, pin order, latency, throughput, wait rule or other word.

Patch
=====

``eco/eco1/`` holds the patches, which make applies to copies of the frozen sources in ``build/eco1/src``
(``make eco-sources``). Every file of the frozen design stays as in release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - patch
     - change
   * - ``rtl.patch``
     - ``drr_path_scale``: ``capture_steep`` from the captured slopes, twelve pipeline registers ``side_steep`` to
       ``result_steep`` beside the sum, output ``result_steep``. ``drr_top``: FIFO width 45 to 46 bits, the flag
       above tag and scaled sum. ``drr_axis_tx``: bit 32 of the result word from the FIFO head's flag.
   * - ``model.patch``
     - Reference model: the flag in the result word, steep rays accepted with their sum left unchecked; new cases in
       the case generator.
   * - ``tests.patch``
     - The new case files that the patched generator writes.
   * - ``tb.patch``
     - Top testbench: bit 32 and bits [43:33] of every result word checked, the sum skipped where flagged, new runs.
   * - ``bench.txt``
     - The new runs, added to the patched copy's design description.

The patched top is synthesized with the frozen top's script and settings (``make eco-synth``). Its netlist is the
reference of the ECO and sign-off's ``files.synth`` for ``drr_top_eco1``.

Cones
=====

Synthesis does not keep gate names between two runs, and the patched netlist differs from the frozen one in gates far
from the change. ``flow/eco/cone_diff.py`` therefore compares the two netlists by function: every net gets a value
over 8,192 random patterns of the register outputs and input ports (Liberty functions of the cells), and a register
input, macro input or output port is changed when its value differs. The cone of each changed or new register is
walked back until a net whose value equals a frozen net, and only the cells above that point are new. A net whose
value is constant over the patterns is never matched, so a rare function is not taken for another one. A register
output or port matches by name. A frozen gate output that stands in for a patched net is then proved equal to it by
enumerating every value of their inputs (at most 22), and a match that fails or is too large stops the patch
(``make eco-cones-selftest`` plants a difference that the patterns miss). Sign-off's equivalence checks and the own
proof of the ECO'd netlist against the patched RTL check the whole result.

On the patched synthesis this gives (``make eco-cones``):

.. list-table::
   :header-rows: 1
   :widths: 50 15

   * - item
     - cells
   * - new registers (12 path scale stages, 48 FIFO entries)
     - 60
   * - new logic (slope compare, FIFO read of the new bit)
     - 46
   * - changed logic of the patched synthesis
     - 106
   * - changed frozen register: ``u_tx.m_axis_tdata[32]``, its D input
     - 0

ECO steps
=========

The ECO runs from make on the routed database of the base top (``build/drr_top/5_route.odb``, before fill) with the
parasitics that sign-off extracts from the base top (``make eco-layout``). Its databases and reports are in
``build/eco1``. The steps below include the fixes of the plan's review (Design review, rows E1 to E14).

1. Patch. Each new cell is created, named ``eco1_*`` for gates and with its RTL name for registers, and joined to new
   nets or to the output of the frozen cell that computes the matched function. The changed register input is moved
   to its new cone. Cells that then drive nothing are removed, back through their own inputs.
2. Place. New cells start at the middle of the frozen pins that they reach, and a new register also leans on its
   clock siblings (the frozen registers whose clock comes from the same gate). Every start cell is locked while
   detailed placement legalizes the new ones, and the M1 and M2 wires of held nets near them are placement blockages
   meanwhile. No start cell moves.
3. Clock and scan. A new register takes the clock leaf of its nearest sibling, so entry i's flag bit joins entry
   i's gate. It is a scan flop (``SDFH``, the scan twin of its cell) and joins the chain right behind a frozen flop of
   its own leaf whose output feeds exactly one scan input, so the hop it takes over was already within one leaf and
   no scan output moves. It takes the nearest scan-enable leaf that has room (at most 20 pins). All 60 go into east
   parts of the chains.
4. Repair. Every start cell and every net between start cells is dont-touch, so repair can only size and buffer the
   new logic. Slew, capacitance, setup and hold are repaired on placement estimates for the new nets and sign-off's
   parasitics for the rest, with the frozen flow's margins and hold cells, and new buffers are legalized as in step 2.
5. Route. Global routing of the changed nets in an incremental session, then detailed routing. A net whose pins
   change loses its wires in the session and is routed whole. While the router runs, every other routed net lends its
   wire to a special wire of its own and takes its own wire object back afterwards, so the router can neither move nor
   rip it up. Clock nets, nets of the spine stages, the reset distribution and the slab pins (the spine's and the
   corridors' buses), and other nets over 60 um are always held. Other short nets whose M1 to M3 wires cross a new cell
   are released to the router, because a new pin may lie under them.
6. Routed repair. Extraction, timing at every corner, a hold and setup repair of the new logic, and a route as in
   step 5. The ECO then extracts and times once more, and stops if its last route leaves a violation. The kit has no
   antenna rules, so antennas are checked only, as in the frozen flow.
7. Fill and GDS by the frozen top's final stage, then the frozen top's routed timing, hold-buffer and clock tree
   reports, all on the ECO's database (``make eco-final eco-timing eco-hold-report eco-tree-report``).

Sign-off configuration
======================

``signoff/drr_top_eco1.toml`` (name ``drr_top_eco1``) includes the locked ``signoff/drr_top_eco1.limits.toml``,
which holds drr_top's limits unchanged. It uses the 1.2 slab's views and GDS, the patched copy's design description,
RTL, testbench and cases, and the patched synthesis as ``files.synth``. Its ``[frozen]`` table starts at the base
top's routed database (``build/drr_top/5_route.def``):

.. code-block:: toml

   [frozen]
   start = "build/drr_top/5_route.def"
   keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
   except = ["u_path_scale.*_steep$_DFF_P_", "u_fifo.g_entry*.value[45]$_DFF_P_", "_30684_"]

The excepted cells are the new clock sinks (the 60 new registers) and the one cell that the patch removes, with the
reason in the configuration. Fillers are added after the ECO, as in the frozen flow, and the start database has none.

Targets
=======

The goals below are set from the patch before the first ECO run. Sign-off's frozen figures (``cells_added``,
``cells_removed``, ``cells_resized``, ``cells_moved``, ``nets_rerouted``) measure them.

.. list-table::
   :header-rows: 1
   :widths: 30 50

   * - figure
     - target
   * - frozen
     - sign-off's frozen check passes with ports, pins, pin order, outline, placement and clock tree kept
   * - cells added, removed, resized
     - at most 159 together (1.5 x 106, the changed logic of the patched synthesis)
   * - start cells moved
     - none (no start cell is resized)
   * - nets rerouted
     - at most 500 (the patch touched 385 nets and the router moved about 60 released neighbours in the trial ECO);
       no clock trunk, root, pad, slab pin chain or spine bus net
   * - top sign-off of ``drr_top_eco1``
     - SIGNOFF PASS in every mode; setup at SS at least +25 ps, hold at FF at least +5 ps
   * - flat timing with the eight slab netlists
     - met in every mode at SS, TT and FF; hold at the slab pins read at SS and FF
   * - slab pin skew, slab hold budget
     - within 15 ps at every corner; within 40 ps at SS and FF
   * - top power in func, drop
     - at most 664.9 mW (664.39 mW in func at release 1.2, run clean-6, plus 0.5 mW); drop in func and mbist within
       the limits
   * - SLVT share
     - at most 32% of cells at the top and overall (``make check-slvt``)
   * - hand-off
     - every hand-off check passes on the ECO'd views; the top's LEF equals release 1.2's
   * - scan
     - every new flop on a chain, chains within 10% of each other; ``make check-scan`` and the scan map
   * - reset
     - ``make check-reset``: no control output unknown after reset
   * - equivalence
     - sign-off's equiv and rtl against the patched RTL; own proof of the ECO'd netlist with ``scan_en`` at 0
   * - bench
     - patched testbench passes on the patched RTL and the ECO'd netlist, coverage at least 90%, mutants within
       the bars and every mutant in the new logic killed
   * - ECO time
     - under 30 minutes at ``THREADS=8`` from the base routed database to the GDS
   * - base
     - the base build's sign-off figures of both levels equal release 1.2's (run clean-6)

Result
======

In the release build clean-8 (commit edc0ad9) every target above was met: SIGNOFF PASS on ``drr_top_eco1`` with
setup +31.5 ps at SS and hold +10.4 ps at FF, 110 cells changed (109 added, 1 removed, 0 resized), none moved, 397
nets rerouted, power 664.43 mW, and 9 min 54 s from the base top's routed database to the ECO'd GDS. The README's
release 1.3 page gives each figure against its target, ``runs/eco1.rst`` the ECO's run and ``runs/release_1_3.rst``
the release build.
