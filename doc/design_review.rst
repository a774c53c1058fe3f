=============
Design review
=============

The plan was reviewed twice before design work. After RTL freeze, a closure pass went over the routed top and a
hand-off review over what the chip integrator receives. Each fault below was shown with a concrete failing case, and
the fix is in the Lorne-DRR design specification, the Lorne-DRR interface specification, the Lorne-DRR integration
notes or the flow. Rows R1 to R10 come from the first review of the plan and rows S1 to S5 from the second. Rows C1 to
C3 come from the closure pass and rows H1 to H3 from the hand-off review. Rows P1 to P3 come from reading release
1.0's constraints and views as a chip integrator will, for release 1.0.1, and rows Q1 to Q5 from the hold recovery of
release 1.1 (run record ``runs/top_hold_recovery.rst``), and rows T1 to T6 from the clock tree of release 1.2 (run
record ``runs/top_clock_tree.rst``). Rows E1 to E14 come from the review of ECO 1's plan (the specification change, the
patch, the steps on the routed database, the frozen table and the targets, in Lorne-DRR ECO 1). The review ran while
the ECO's script was first tried on a scratch copy (trials eco-trial-1 to eco-trial-5), and its fixes went into the
script before the release build. Rows B1 to B7 come from the review of the spare-cell plan of layout revision B
(Lorne-DRR spare cells), by a reviewer who had only the requirements, the specification and that plan.

The column 'test or run' names the testbench run (``+test=NAME``), the make target or the later stage that checks the
fix, and the last column says what has been run so far. The testbench runs and the rows that need the layout are those
of the release 1.0 build (run clean-2, commit ab51c57, tag v1.0) unless the row names another run. Rows P1 to P3 are
those of the release 1.0.1 build (run clean-3), rows Q1 to Q5 those of the release 1.1 build (run clean-5), and rows
T1 to T6 those of the runs that they name. Each build's ``make signoff`` ran both testbenches in sign-off's bench
check, laid out and signed off both levels on the RTL frozen at commit e821b60, and ran flat timing and every own
check on the final netlists. The hand-off views and maps were then written from it (runs handoff-2 and maps-2 for 1.0,
handoff-4 and maps-3 for 1.0.1).

.. list-table::
   :header-rows: 1
   :widths: 4 24 7 20 22 23

   * - id
     - failing case
     - severity
     - fix
     - test or run
     - state
   * - R1
     - The slab stage table left out the macro's own clock edge. Sample 0 reaches the read register at edge 4, not 3,
       so the slab took 18 cycles with no spare.
     - medium
     - Macro edge added. The accumulator starts from the packet's sum and is the output register, which removes the
       separate accumulate stage. 17 cycles with one spare.
     - Slab testbench, run ``workload``, ``slab_latency_cycles`` (at most 18, exactly 17 by design). The RTL's stage
       list is compared with the table in the design specification.
     - Passed. ``slab_latency_cycles`` 17 in run ``workload``, and each of the twelve runs of the slab testbench
       printed 17. The stage-by-stage comparison of the RTL with the table has not been made.
   * - R2
     - The credits had no way back. The FIFO pops at the east end 1.3 mm from the issuer, and the spine ran only west
       to east. With 18-cycle slabs the loop is 165 cycles, and 40 credits give one ray per 4.13 cycles.
     - high
     - Registered east-to-west return of the pop count along the spine. 48 FIFO entries and 48 credits.
     - Top testbench, run ``workload``, ``cycles_per_segment`` of 4.0 with the east port ready. Run
       ``backpressure`` checks that no result is lost and the FIFO never overflows.
     - Passed. ``cycles_per_segment`` 4.000 in run ``workload``. Run ``backpressure`` passed.
   * - R3
     - The MBIST report did not fit the east port. 128 fail bits in two words leave no room for a type, so a fail word
       can look like a result.
     - high
     - Report packet of one summary word and one word per slab, each with its type, ``tlast`` on the last.
     - Top testbench, run ``mbist``, checks the report and ``mbist_cycles`` (at most 12,000) on the RTL, and on the
       final netlist at the sign-off gate-level simulation.
     - Passed on the RTL, with ``mbist_cycles`` 10,292, and in the sign-off gate-level simulation of the synthesised
       and the routed top, all 11 runs from four start states, where the routed top's run ``mbist`` also printed
       10,292. Run ``faults``
       checks the report's macro indices and fail count with 25 faulty macros injected by the testbench's SRAM model
       (section Mutation checks).
   * - R4
     - The staged reset left the east end running about nine cycles after ``rst_n`` fell. It offered results during
       reset, and late credit returns drove the freshly reset count negative, so the next render never issued.
     - high
     - Equal reset stages to every destination. Both ports qualified by the reset stages. Credits and FIFO reset at
       the same edge.
     - Top testbench, run ``reset``, with a reset in mid-traffic and a render and a voxel beat right after it. The
       four-state reset simulation (``make check-reset``).
     - Passed. Run ``reset`` passed, and ``make check-reset`` passed on the top RTL, the final slab and the routed
       top, with 9 reset stages.
   * - R5
     - A SPACING write accepted just after a render's last issue reached the path scale ahead of about 32 rays still
       in the slabs, which were scaled with the new value.
     - high
     - One drain rule for register writes, a brick's first beat and an MBIST start.
     - Top testbench, run ``inflight``, with writes, loads and an MBIST start arriving while rays are in flight,
       checked against the model with the old state.
     - Passed. Run ``inflight`` passed.
   * - R6
     - A registered ``scan_en`` at the slab pin broke capture. The tester drops ``scan_en`` and pulses capture, but
       the registered copy still shifts, and case analysis stops at that register.
     - high
     - ``scan_en`` is a buffered net from its pin, exempt from the port-register rule, and held by case analysis in
       ``func`` and ``mbist``. Since C1 the buffers form a placed tree.
     - Scan shift and capture simulation through every chain (``make check-scan``), on the final netlists.
       Sign-off timing, sdc and constrained checks in every mode.
     - Passed on the final netlists (``make check-scan``): slab chains of 334 to 335 flops and full chains of 3,622
       to 3,674 (1.42%), where top-route-9 had 3,645 to 3,655 (0.27%) before the stitching within clock groups.
       Sign-off passed sdc and constrained in every mode at both levels.
   * - R7
     - The die ends left about 2 um for 125 ray and scan wires to climb 80 um beside slab 0 and slab 7, in 127 raw
       vertical tracks, with no horizontal top layer over a slab.
     - high
     - 10 um corridor at each end holding the issue and capture registers. Die about 1,386 x 195 um.
     - Top global routing without overflow, at the top's routing stage. Corridor and channel widths of at most
       12 um in the top's floorplan.
     - Passed. The top routes with no router violation and no open net, and every gcell edge that global routing
       leaves above its adjusted capacity keeps free tracks. ``make check-top-floorplan`` reads a die of
       1,331.136 x 188.63 um, channels of 9.978 to 10.026 um and corridors of 10.032 and 9.978 um, within 12 um.
       The issue register stands in the west corridor and the capture register in the spine at the east end.
   * - R8
     - Spine registers were clocked a whole slab tree before the slab registers. At FF the capture is 80 to 100 ps
       late against a 45 ps path, about -60 ps of hold slack on about 900 bits.
     - high
     - The top's tree balances spine and end registers to the slab's insertion delay from its timing model.
     - Flat timing across the hierarchy at FF in every mode, after the top's clock tree and routing. The hold-buffer
       count goes in the run record.
     - Passed. Flat timing of the routed top with its eight slab netlists (``make flat-timing``) meets hold by
       5.7 ps at FF, 17.2 ps at TT and 28.3 ps at SS in every mode, with 2,233 hold buffers in the top. Hold from
       slab to slab keeps 98.9 ps at FF and from spine to slab 87.2 ps.
   * - R9
     - The path length assumed cubic voxels. With 1.0 mm pixels, 2.5 mm slices and dx = 1 it gave 3.54 mm instead of
       2.69 mm, an error of 31% that varies from ray to ray.
     - high
     - Path length from the configured spacings sx, sy and dz, in the model and the RTL.
     - Model unit tests with non-cubic and unequal spacings. Top testbench runs ``inflight`` and ``backpressure``
       with unequal sx, sy and dz against the model.
     - Passed. The model's unit tests with non-cubic and unequal spacings pass (``python3 -m pytest model``), and runs
       ``inflight`` and ``backpressure`` passed.
   * - R10
     - A brick with a header beat took 8,193 port cycles against the limit of 8,192.
     - medium
     - Beat kind in bits [255:252] of every beat, no header for voxels. The figure counts the first to the last voxel
       beat, and the write tail is stated apart.
     - Top testbench, run ``workload``, ``brick_load_cycles`` with two bricks back to back.
     - Passed. ``brick_load_cycles`` 8192 in run ``workload``, which loads two bricks back to back.
   * - S1
     - With the east port stalled in mid-render, the issued rays all passed the path scale while the render still had
       rays to issue, so a new brick or a register write got in ahead of the remaining rays.
     - high
     - Drained now also requires that no accepted render has rays left to issue, as well as every issued ray having
       passed the path scale.
     - Top testbench, runs ``backpressure`` and ``inflight``, with the east port stalled in mid-render and register
       writes waiting behind the render.
     - Passed. Runs ``backpressure`` and ``inflight`` passed.
   * - S2
     - A brick load or a render was accepted while MBIST owned the macros, so its writes or reads met the March
       operations.
     - high
     - Voxel beats, renders and further MBIST starts wait from the start's acceptance until the last macro operation
       has finished.
     - Top testbench, run ``mbist``, with a brick and a render right after the start, and run ``inflight`` with a
       render on each side of an MBIST start.
     - Passed. Runs ``mbist`` and ``inflight`` passed.
   * - S3
     - A status word or an MBIST report had nowhere to wait at a stalled east port, so a second request could
       overwrite the first.
     - medium
     - One status word and one report are held at the east end. The next request of each kind waits for a 'sent'
       indication on the east-to-west return.
     - Top testbench, run ``status_stall``, with the east port stalled and the FIFO full.
     - Passed. Run ``status_stall`` passed.
   * - S4
     - The ports reopened before the delayed internal reset had finished, so a beat accepted in that window was lost
       in the reset that followed.
     - high
     - Both ports qualified with the AND of every reset stage, from the first to the last.
     - Top testbench, run ``reset``, with a one-cycle pulse and an access in the first cycle after reset.
     - Passed. Run ``reset`` passed.
   * - S5
     - Paths from the ``mbist_active`` register were timed in neither mode, because the functional constraints held it
       at 0 and the MBIST constraints at 1.
     - medium
     - The functional constraints leave ``mbist_active`` free, so its launch paths and both select settings are
       timed at 888.8 ps. The MBIST constraints hold it at 1.
     - Sign-off timing in ``func`` and ``mbist``, with the sdc and constrained checks and slack.
     - Passed. The early sign-off passed sdc and constrained in ``func`` and ``mbist`` on runs top-place-6 to
       top-place-8. The release build's sign-off of the routed top passed sdc, constrained and slack in every mode,
       54 of 54 slack items, with setup 51.0 ps at SS and hold 7.0 ps at FF.

   * - C1
     - The whole sign-off run of top-route-9 failed its electrical check on 78 pins of the scan-enable net, over
       the 320 ps slew limit at SS (worst 357.2 ps at ``load_slew7849/A``, top-signoff-5). ``scan_en`` is held by
       case analysis in every mode, and the layout tool gives the cells behind a constant no output slew, so its
       repair never saw the net.
     - high
     - A placed scan-enable tree, built after stitching and kept from repair: a BUFx16f trunk with repeaters at most
       80 um apart, a BUFx4f branch for each slab pin, and BUFx12f, BUFx6f and BUFx4f levels with at most 20 pins a
       leaf, sized to keep every slew under 240 ps at SS. Slew and capacitance are repaired once more with
       ``scan_en`` free after placement and on global routes, and the routed report measures margins the same way.
     - Sign-off's electrical check (``signoff run --only slack,electrical``). The routed report
       ``MODE.electrical.rpt``.
     - Passed in every mode and corner, with sign-off's worst slew at SS 182.4 ps. The routed report gives at SS a
       worst slew of 188.9 ps, 113.1 ps in the tree, with no pin above 288 ps, where top-route-9 reached 361.4 ps
       with 175 pins above it.
   * - C2
     - The top's chains were stitched by location across clock groups, and each hop between two groups needed hold
       delay for the pessimism of their unshared clock paths. Top-route-9 held 4,694 hold buffers, 2,658 of them on
       scan hops, and met hold at FF by 6.2 ps in sign-off (top-signoff-5).
     - medium
     - Each half is stitched within clock groups (the registers of one clock gate, or the ungated registers of one
       slab's tap), cut into pieces of at most 120 flops along x and shared out largest first to the shortest chain.
       Each part runs from the die edge through every other piece and back through the rest.
     - Hold buffers by path (``make top-hold-report``). Chain balance within 10% (``make check-scan`` on the final
       netlists). Hold at FF in sign-off's slack check.
     - Passed: 2,233 hold buffers, 56 on scan hops, chains of 3,622 to 3,674 flops (1.42%), hold at FF met by
       8.7 ps in the layout tool and 7.0 ps in sign-off. Hold pads are not shared between clock groups that lie side
       by side.
   * - C3
     - The port budgets count from the register nearest the mean clock arrival. Sign-off finds one for each corner,
       one corner a session, while the layout flow loaded every corner in one session and took one register for
       all, 38 ps below the mean at SS. Sign-off read the west port's setup at -7.4 ps on top-route-12
       (top-only-11) and -7.5 ps on top-route-13 (top-only-13), where the layout tool read +23.0 and +22.5 ps.
     - high
     - From the clock tree on, the layout flow reads a copy of the constraints whose maximum delays count from the
       register nearest the mean at SS and whose minimum delays from the one nearest it at FF. The routing session
       reads the constraints once before detailed routing, since a second read put the reference 34 ps late
       (top-route-10), and the west port's extra 10 ps of hold margin is dropped.
     - Sign-off's slack check against the layout tool's routed report on the same layout.
     - Passed: setup +47.4 ps at SS and hold +8.7 ps at FF in the layout tool's routed report, +51.0 ps and
       +7.0 ps in sign-off.
   * - H1
     - The project's constraints source sign-off's SDC library by absolute path and count port budgets from a
       reference pin, so an integrator's timer cannot read them alone. On top-route-9 a single file resolved at SS
       would time hold at FF on the inputs 189 ps too optimistically, and plain numbers without the shared clock path
       would lose 23.7 ps of pessimism credit on the east outputs.
     - high
     - ``make handoff`` writes one stand-alone file for each mode and corner, with every reference-pin delay
       resolved to a number for that corner's arrival and each output delay holding the pessimism credit of its
       worst path.
     - ``make handoff-sdc-check``, every endpoint of both levels in every mode and corner within 0.1 ps of the
       project's constraints. ``make handoff-selftest`` with a budget 1 ps late, a line that sources the library
       and the SRAM derates removed.
     - Passed in handoff-2, 18 of 18 within 0.001 ps, and all three bad files fail. On the clean-1 build the files
       had been resolved with the constraints read before the parasitics, which left the reference register chosen
       on bare pins and put the west port's hold at FF at -5.2 ps against sign-off's +7.0 ps. Both the writer and
       the check now read the parasitics first, as sign-off does, and in handoff-2 the top's worst hold at FF reads
       +8.7 ps, as in the layout tool's routed report. No timer but the layout tool's has read the files.
   * - H2
     - The integration notes had fallen behind the routed design. They said that no clock tree was built and
       nothing was signed off, gave the BIST map as none and no map for the top's chains, pointed the budgets at
       sign-off configuration files, and placed ``clk`` at 670.5 um where the routed DEF has 669.516 um.
     - medium
     - Integration notes brought to the routed design, each figure with its run, with sections on the hand-off
       views, the maps, the scan-enable tree, the stitching and what was not run.
     - Reading the notes against the maps, the hand-off checks and the run records.
     - Done for the release build and its runs maps-2 and handoff-2.
   * - H3
     - The top had no LEF abstract, no Liberty view, no stand-alone constraints, and no scan, BIST, pin-order or
       clock map, so the integrator would have had to read the layout database.
     - high
     - ``make handoff`` writes GDS, abstract, Liberty at SS, TT and FF, netlists with and without supply pins, SPEF
       and constraints of both levels. ``make maps`` writes the budgets, pin order, scan map, BIST map and clock
       budget.
     - ``make handoff-liberty-check``, ``make handoff-lef-check`` and ``make handoff-selftest``. ``make check-scan``
       holds the scan map against the netlist, and ``make check-selftest`` sees it fail on three bad maps.
     - Passed in handoff-2: model within 0.99 ps of the netlist, 347 of 347 abstract pins. ``make check-scan`` in
       the release build found the scan map in agreement with the routed netlist flop by flop. In release 1.0 the
       model covered ``func`` only and had no ``scan_en`` arc (row P2).

   * - P1
     - ``scan_en`` was held by case analysis in every mode at both levels (0 in ``func`` and ``mbist``, 1 in
       ``shift``), so no path from it was timed, although a tester changes it between the last shift cycle and the
       capture cycle at the shift clock. Timed with it free in ``shift``, the release 1.0 layouts missed hold at SE
       pins: the slab on 2 pins by 8.8 ps at FF (sign-off, slab-shift-0), the top on 44 to 50 pins by up to 3.6 ps
       (sign-off, top-shift-0), and flat on 64 pins by 8.3 ps at FF (scan-enable-1).
     - high
     - ``shift`` leaves ``scan_en`` free, against 2.5 ns at the top's pin and 4.0 ns at the slab's. Each level's clock
       tree stage delays the root of its scan-enable buffers by BUFx4f cells at the pin until every path from
       ``scan_en`` meets hold by 25 ps at every corner (four in the slab, five at the top). ``scan_en`` stays
       unregistered (R6).
     - Sign-off's slack check in ``shift`` at both levels, flat timing, ``make scan-enable-timing``.
     - Passed in clean-3. Sign-off's slack check passed in ``shift`` at both levels, with hold at FF of +11.1 ps in the
       slab and +3.4 ps at the top on paths not from ``scan_en``, and flat timing found no violating endpoint. From
       ``scan_en``, setup at SS is +4,975.5, +5,985.8 and +5,979.2 ps and hold at FF +26.9, +31.5 and +35.0 ps in the
       slab, at the top and flat (``make scan-enable-timing``).
   * - P2
     - The slab's views had ``scan_en`` as a bare pin, and the top's model was written for ``func`` alone, also
       without a ``scan_en`` arc, so an integrator could not time shift or the ``scan_en`` change at chip level.
     - high
     - Each level's model is written one corner a session from the functional constraints less their driving cells
       and less the case analysis on ``scan_en``, which gives one model a corner with an arc on every port path timed
       in any mode. ``make handoff-liberty-check`` compares both levels' models with their routed netlists in every
       mode at every corner.
     - ``make handoff-liberty-check`` and ``make handoff-selftest`` with a model that lacks its ``scan_en`` arcs.
     - Passed in model-check-2 on handoff-4: 18 of 18 level, mode and corner checks within LIB_GAP ps, ``scan_en`` in
       ``shift`` within 0.01 ps at both levels. The model without its ``scan_en`` arcs failed with 'scan_en has no
       setup arc in the model'.
   * - P3
     - A constraints file adds to what was read before it in a session. The slab's stages read the functional file,
       then the shift file for the shift hold repair. Once the shift file no longer set ``scan_en``, the functional
       case analysis at 0 stayed in force, and in a test session on the release 1.0 slab no path left ``scan_en``
       after both reads. The shift repair would have timed neither the SE pins nor the scan inputs behind them.
     - high
     - Each shift read in the slab's clock tree, routing and ECO stages is preceded by ``unset_case_analysis`` on
       ``scan_en``. The top's stages repair in ``func`` alone and free ``scan_en`` explicitly for the slew repair.
     - Sign-off's hold in ``shift`` at the slab, on the scan inputs and the SE pins.
     - Passed in clean-3. The slab's worst hold in ``shift`` (+11.1 ps at FF) ends at a scan input, and every SE pin
       meets hold by 26.9 ps or more.
   * - Q1
     - The top's west data inputs have a minimum delay of 0 counted from the register nearest the mean clock arrival,
       which shares only the clock port with the skid and head registers. Their hold carries the derates on two whole
       trees (about 36 ps at FF) against an input buffer of 12 ps, and in release 1.0.1 they took 1,794 of the top's
       2,355 hold buffers, 1,077 of them behind the input multiplexer where the report counted them on the spine's own
       paths (hold-before).
     - medium
     - Each west data input takes one HB4xp67 hold-delay cell between its pin and its input buffer, shared by both
       registers. The budget is unchanged. ``make top-hold-report`` charges every buffer to the worst path through it.
     - ``make top-hold-report``; sign-off's slack and clocks checks.
     - West port 273 and port paths behind the multiplexer 674 buffers (hold-route-12). Still the largest share, and
       the 1.0.1 count of the spine's own paths stayed above its target of 400. In release 1.2 the west port nets
       take 276 and the spine's own drivers 77, within the target (T4, T5, run tree-12).
   * - Q2
     - The top hung each register from the tap whose slab lay over it. The path scale spans taps 5 to 7, and its
       pipeline crossed two tap boundaries with 26 to 33 ps of pessimism and up to 24 ps of skew: about 230 hold
       buffers (hold-before).
     - medium
     - Every unit hangs from the tap nearest the mean place of its clock sinks, each spine stage from its slab's tap
       (``cts.taps.rpt``).
     - ``make top-hold-report``, pairs of clock groups.
     - No path-scale pair padded across a tap boundary (hold-route-12). The balance pads rose from 286 to 510,
       because tap 6 now held the latest tree. In release 1.2 the pads fell to 229 (run tree-12): the top roots hang
       one trunk cell ahead of the slab roots, a unit's gates share a pad before their gate root, and the corridor
       units have a root of their own (T2 to T4). The path scale still hangs from tap 6 alone.
   * - Q3
     - The routed repair timed the port budgets from a reference register chosen on global-route estimates, which put
       the clock 20 to 54 ps late and in another order. That register lay about 20 ps below the routed mean, and the
       repair padded the west inputs to 57 to 67 ps of hold (hold-route-3).
     - medium
     - The routed repair runs in a session of its own that extracts the routed design and chooses the reference on it.
     - Routed repair log against the final report.
     - Routed repair inserted 505 hold buffers instead of 1,344 on the same settings' predecessor (hold-route-12,
       hold-route-3).
   * - Q4
     - The stock dont-use list removes the kit's hold-delay cells with the weak cells, so every hold fix was a BUFx2
       or larger. Allowed to every repair, they were sized into input buffers and setup at SS fell to 14.2 ps
       (hold-route-1).
     - low
     - Hold repair alone takes HB1xp67 to HB4xp67 at every top stage. The reasons for the other patterns stand beside
       the list.
     - Router markers and sign-off's slack.
     - Hold cell area 195.3 to 83.2 um2 (hold-route-12), no router marker.
   * - Q5
     - Clocking the skid registers 30 ps ahead of their tap at FF removed their port hold, but took them 44.9 ps from
       the mean at SS, past sign-off's limit of 44.4 ps for port registers (clean-4).
     - high
     - No lead. The delay cell at each pin covers the port.
     - Sign-off's clocks check.
     - Passed in hold-route-12's sign-off run of slack, clocks and electrical.
   * - T1
     - The trunk's detailed routes set the slab pin skew. Its nets share the spine's M6 with the buses and step
       between tracks over M7 by chance (12 to 127 vias a segment), so the placement estimate's 3.9 ps of skew at SS
       became 21.7 ps routed, and the slab hold budget came to 42.9 ps against 40 (tree-before, release 1.1). A
       rule of double width and spacing made every segment jog (tree-1).
     - high
     - After detailed routing each slab pin's chain of pads loses one pad or gains up to two on extracted wires, the
       least skew at the worst corner, and the changed nets are routed again (``flow/top/clock_trim.tcl``).
     - ``make top-tree-report``; ``make maps-slab-hold``; flat timing.
     - 11.3, 9.3 and 8.6 ps at SS, TT and FF, budget 32.5 ps at SS (tree-12).
   * - T2
     - Each tap drove its slab root and its top registers' root from the same cell, so the top's trees, deeper than
       the slab pin's path at every tap, were padded up to by four pads on every slab pin, about 75 ps at SS
       (tree-before).
     - medium
     - The top roots hang from the wire into the tap cell, one trunk cell earlier; the tap cell drives only its slab
       root.
     - Tree report, mean arrival at the top registers.
     - One pad a slab pin before the trim; mean arrival 546.5 ps at SS against 598.2 (tree-12).
   * - T3
     - Every clock gate was padded alone to meet the latest group of its tap: tap 6's 355 pads sat one chain a gate,
       most of them on the FIFO's 50 gates (tree-before). A gate root for every unit took 194 hold cells between the
       receive unit's head and the loader, behind a common point at the spine root (tree-5).
     - medium
     - Units with eight gates or more have a gate root of their own and the others of a tap share one; the gates of a
       gate root share the least pad that any of them needs.
     - Tree report, pads by kind; hold report by pair.
     - 229 pads (tree-12).
   * - T4
     - The setup and configuration units sit in the west corridor, up to 100 um north of the trunk, and their gates
       were the latest groups of tap 0 by 30 ps at FF. Every group of tap 0 was padded after them, the west port's
       capture registers too, which then came 17 ps after the mean arrival that the port budgets count from and took
       hundreds of hold cells (tree-8).
     - high
     - A unit whose sinks' mean lies more than 20 um north of the trunk hangs from a spine root of its own at its tap,
       balanced to its slab apart from the other groups.
     - Hold report; sign-off's clocks check at port registers.
     - Spine hold cells by driver 252, then 77 with T5 (tree-10, tree-12).
   * - T5
     - Setup repair at the clock stage resized or removed the west inputs' hold-delay cells (113 of 257 stood in
       release 1.1's routed top) and, on four inputs, the input buffer too, which sign-off's port_buffers rule failed
       (tree-10). Hold repair then padded the same paths again.
     - high
     - The ports' buffers and the hold-delay cells are dont-touch from the clock stage on.
     - Sign-off's electrical check; hold report.
     - Electrical passed; 475 hold cells of 40.4 um2 at the top, 276 on the west port nets (tree-12).
   * - T6
     - Hanging the path scale from the level-2 branch point nearer its middle cut the pads, but its crossings to the
       FIFO and the output unit then had their common point at the branch, 31 ps of pessimism (tree-2).
     - low
     - Not done: the path scale hangs from tap 6 with the FIFO. The knob stays (``TOP_BRANCH_SPAN_TAPS``) at a span no
       unit has.
     - Hold report by pair.
     - 1,444 hold cells in tree-2 against 1,256 in tree-3.

   * - E1
     - ECO 1 plan: a new FIFO flop that took the clock leaf of the nearest frozen flop could land on another entry's
       gate, so bit 45 of entry 5 would load on entry 17's writes.
     - high
     - The patch names each new register's clock siblings by function (the registers whose clock pin has the same
       gate in the patched and frozen netlists), and the new flop takes the leaf of the nearest sibling. Entry i's
       flag bit joins entry i's gate, each path scale stage the ungated clock.
     - Scan stitch log of ``make eco-layout`` (each flop and its leaf), sign-off's equiv and rtl checks, run
       ``steep`` (flags alternate over neighbouring entries in a full FIFO).
     - Done in the patch step; release build clean-8: equiv 6 of 6, rtl 7 of 7, own proof equivalent, run
       ``steep`` passed on the RTL and both netlists.
   * - E2
     - A net that must gain a pin (capture slopes, read selects, clock and scan-enable leaves) could be always held
       if it is long, so the router could not reach the new pin.
     - high
     - A net whose pins change loses its wires in the incremental session and is routed whole; only untouched nets
       are held. The held classes are clock nets, nets of spine stages, reset distribution and slab pins, and nets
       over 60 um. The longest touched net spans 42 um (a FIFO read select), none is in a held class.
     - ``make eco-layout`` (its last route must end with no violation), sign-off's routing, lvs and frozen checks.
     - Trial eco-trial-5 and release build clean-8: the last route left no violation.
   * - E3
     - Repair allowed to resize frozen cells conflicts with locking them and with keeping ``placement``.
     - medium
     - Every start cell is dont-touch during the ECO's repairs, so none is resized, moved or removed by repair. The
       only removed cell is the dead gate of the old bit 32 logic, listed in ``[frozen] except``.
     - Goal ``cells_moved - cells_resized`` at most 0, sign-off's frozen check.
     - Frozen check passes with 1 placement and 60 clock tree exceptions.
   * - E4
     - Matching by random patterns can take a frozen gate that differs only at dx = -4096 or -8192 for the new term.
     - medium
     - Every frozen gate output that stands in for a patched net is proved equal by enumerating its inputs (at most
       22); a larger one stops the patch. Register outputs and ports match by name.
     - ``make eco-cones`` (6 gates proved), ``make eco-cones-selftest`` (a planted rare difference that the patterns
       miss stops the cones), ``make eco-equiv``.
     - Self-test fails as it should.
   * - E5
     - Short clock nets crossing a new cell could be released to the router and change the arrival at FIFO flops.
     - medium
     - Every clock net is held unless its pins change (the leaves that gain a flop), and held clock wires on M1 and M2
       are placement blockages while new cells are legalized.
     - ``make eco-tree-report`` against the base's, sign-off's clocks check.
     - Release build clean-8: every trunk segment has release 1.2's wire length, vias and layers; slab pin skew
       10.2, 9.8 and 11.0 ps at SS, TT and FF; sign-off's clocks check passed.
   * - E6
     - The goal of 500 rerouted nets had no estimate behind it.
     - medium
     - Set from the trial ECO: 385 nets touched by the patch and about 60 released neighbours.
     - Sign-off's ``nets_rerouted`` figure and goal.
     - Release build clean-8: 397 nets rerouted against the goal of 500; goal passed.
   * - E7
     - The round trip of held wires through special wires was unchecked.
     - medium
     - The held net's own wire object is detached and attached again, so its shapes are not rebuilt, and a held net
       that the router wired stops the ECO.
     - Sign-off's frozen figure ``nets_rerouted``, routing and drc checks.
     - Release build clean-8: frozen (7 of 7), routing (6 of 6) and drc (3 of 3) passed; no held net was wired.
   * - E8
     - A new scan flop could take a hop across clock groups or drive a scan output, and its scan enable could
       overload a leaf of the scan-enable tree.
     - medium
     - A new flop is put right behind a frozen flop of its own clock leaf whose output feeds exactly one scan input,
       so the hop it takes over was already within the leaf and no port moves. It takes the nearest scan-enable leaf
       with room (at most 20 pins).
     - ``make check-scan CHECK_STAGE=eco``, the scan map, ``make eco-scan-enable-timing``.
     - Release build clean-8: check-scan passed on the ECO'd netlist (8 chains, 3,623 to 3,672 flops, 1.33%), the
       scan map agrees flop by flop, scan-enable timing passed with no endpoint miss.
   * - E9
     - The cell budget of 159 ignores buffers, hold cells and removals.
     - medium
     - The trial ECO took 109 added and 1 removed (3 repair buffers); the budget stands.
     - Goal on ``cells_added + cells_removed + cells_resized``.
     - Release build clean-8: 109 added, 1 removed, 0 resized (110 of 159); goal passed.
   * - E10
     - The flag's rule named the packet's slopes, which the host never sees; a host could read DX0 in Q2.20.
     - medium
     - The interface specification gives dx and dy from the setup registers (bits [21:8] of the wrapped Q2.20 sum),
       with examples and a table of the flag by slope.
     - Model unit tests, run ``steep`` (slopes from odd setup bits).
     - Done.
   * - E11
     - The plan named no runs that kill the mutants of the new logic (``>`` as ``>=``, dy term dropped, neighbour
       entry read).
     - medium
     - Run ``steep``: every pair of the nine listed slope values, a full FIFO with interleaved flags, and resets
       with flagged results in flight followed by an access in the first cycle after reset.
     - Sign-off's bench, coverage and mutants on ``drr_top_eco1``.
     - Release build clean-8: bench 15 of 15 and gatesim 24 of 24 items with run ``steep``; lines 99.80%,
       branches 99.69%; mutants 28 of 30 and 20 of 20; the 53 mutants of the patch's lines all killed.
   * - E12
     - The routed repair was not followed by a final extraction, and antennas were not named.
     - low
     - The ECO extracts and times again after its last route, and stops if that route leaves violations. The kit has
       no antenna rules, so antennas are checked only, as in the frozen flow.
     - ``build/eco1/reports/slack.rpt``, sign-off's antenna check (not applicable).
     - Done.
   * - E13
     - The targets left out the SLVT share, the hand-off checks and the base power figure.
     - low
     - Added: ``make check-slvt CHECK_STAGE=eco``, the hand-off checks on the ECO'd views, and the base of 664.39 mW
       in func (run clean-6).
     - ``make eco-checks``, ``make handoff-*``.
     - Release build clean-8: SLVT 12.93% at the top, 5.15% overall; every hand-off check passed on the ECO'd
       views (run handoff-8), the top's LEF equal to release 1.2's.
   * - E14
     - A host cannot tell a 1.2 part from an ECO 1 part.
     - low
     - No status bit is added, since ECO 1 changes no other word. The interface specification and the integration
       notes say that the revision comes from the part's documentation.
     - Documents.
     - Done.
   * - B1
     - A spare that a later ECO uses has no state of its own, so the spare, scan and equivalence checks, which tell
       spares by their prefix, would judge the used flop as idle: its ties cut and its output on a net fail the spare
       check, and an equivalence script that set spares aside would drop the ECO's register.
     - high
     - Lorne-DRR spare cells, section How a spare is held: an ECO marks each spare it uses as used in the spare list
       of its release, only idle spares are held to the tie and open-output rules, and scan and equivalence treat used
       ones as design cells. The equivalence scripts do not set spares aside at all: the proofs run with every spare
       in the netlist.
     - The next release's metal-only ECO; ``make check-spares``, ``slab-equiv-final``, ``top-equiv``.
     - Rule written; no spare is used in revision B. The own proofs of both final netlists ran with the spares in
       them and passed (runs revb-slab-2 and revb-top-4).
   * - B2
     - Spare flops with the clock pin tied low are unclocked registers, which the flow's constraint check and
       sign-off's ``constrained`` check judge.
     - medium
     - The spare flops' clock pins are on the clock net from insertion on: in the slab the tree builder takes them as
       sinks, and at the top each takes the nearest leaf of a direct (ungated) root once the trees are built. The
       cost, about 0.36 mW for the block, is measured by the power split.
     - First slab placement with tied clocks (run revb-slab-1); sign-off's ``constrained`` check at both levels.
     - Run revb-slab-1 stopped on 36 unclocked register pins. With the clock on a leaf the slab's sign-off passed
       ``constrained`` (run revb-slab-signoff-1), and so did the top's timing sign-off of run revb-top-3. The spares'
       own cells take 0.52 mW in ``func`` (0.049 mW a slab, 0.127 mW at the top, ``make power-split`` on the
       sign-off of revb-top-4), and the slab's tree grew with its 36 extra sinks; the top's power misses the
       revision's 665.9 mW by 0.09 mW (``signoff/pending``).
   * - B3
     - "Connect CLK to the nearest clock leaf" is not a safe ECO rule: the nearest leaf may be a FIFO entry's gated
       leaf or another tap's, and a spare that joins a chain needs a scan-enable leaf with a free pin and a hold check
       on its hop.
     - medium
     - The plan names the leaf kind: the spare flops already sit on ungated direct leaves; an ECO moves ``CLK`` to the
       leaf of the register group that the flop joins, takes ``SE`` from a scan-enable leaf with a free pin, and
       rechecks skew and hold on the changed leaves.
     - The next release's metal-only ECO.
     - Rule written.
   * - B4
     - The check's rule "no spare output is on a net" fails every correct layout, since the two tie-low cells of each
       group drive the tie nets, and a self-test that only runs bad copies cannot see a check that rejects
       everything.
     - medium
     - A tie-low's output must drive its own tie net and nothing else; the tie-high's and every logic spare's output
       must be open. The self-test first requires the placed slab to pass, then eight bad copies to fail, one for each
       rule (moved, output on a net, input on a design net, clock off the clock, removed, unfixed, resized, a group
       gone).
     - ``make spares-selftest``.
     - Passed on the placed slab of run revb-slab-2: the slab passes and all eight copies fail with their lines.
   * - B5
     - Several figures disagreed with the specification: the slab's rows run from y = 42.66 to 112.86 um, the spine is
       93 rows (25.11 um), the corridors end at 188.46 um, the east corridor's middle is at x = 1,326.15 um.
     - low
     - Figures corrected from the floorplan; every distance stays within 50 um.
     - ``make check-spares``.
     - Farthest cell 43.3 um in the slab and 44.7 um at the top (run revb-top-4).
   * - B6
     - The claim that the rule holds "for every point of every row" relied on rows that the reviewer took to fill
       the top's core, channels included.
     - low
     - The top's floorplan keeps rows only in the spine and the two corridors (1,303 rows); the plan says so.
     - ``make check-top-floorplan``, ``make check-spares``.
     - Done.
   * - B7
     - The slab's groups at 1/8, 3/8, 5/8 and 7/8 of the width stood within 0.5 um of the middle of each pin channel,
       where the bank registers and 4:1 muxes take the macro pins' wires.
     - low
     - The columns face the middle of the first macro of each pair (x = 9.05, 47.49, 85.93 and 124.37 um); the
       farthest point is 42.5 um from a group.
     - ``make check-spares``.
     - Done (run revb-slab-2).

Mutation checks
---------------

The sign-off checks of bench, coverage and mutants ran against both testbenches in the release build (run clean-2),
as they had on commit 5237914 with the default draw. Both pass the bars of 85% of all mutants and 70% of the control
mutants caught, and both keep 100% (slab) and 99.79% (top) of lines and 100% and 99.69% of branches covered.

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - level
     - all mutants caught
     - control mutants caught
     - survivors
   * - ``drr_slab``
     - 29 of 30
     - 19 of 20
     - 12 and 92, both equivalent (below)
   * - ``drr_top``
     - 28 of 30
     - 20 of 20
     - 11 and 14, both equivalent (below)

A macro fault is injected through the testbenches' own SRAM model. The plusarg ``+ram_fault=HEX`` names the faulty
macros by bit 16k + 4b + m (slab k, bank b, macro m, the bit order of the MBIST report), and a faulty macro reads bit
63 as 1. MBIST's zero background sees it, and no functional read does, because the loader writes 0 there. The slab
runs March C- with five faulty macros (``+test=march +ram_fault=4825``), and the top testbench's run ``faults`` has
25 faulty macros in slabs 0, 2, 5 and 7.

The earlier survivors are now caught:

- Top 7, bit 0 of slab 3's ``command_macro`` inverted. The fail flag follows the macro actually read, so a fault alone
  does not show it. Run ``faults`` resets the design in the second MBIST pass and then renders rays that read only
  macro 0, which must hold zeros. In the slab testbench the runs ``flags``, ``reset``, ``mixed`` and the fault March
  catch the same change.
- Top 105, the count of failing macros updated outside the fail flag slots. Run ``faults`` holds its second report
  behind a status word at a stalled east port, and the count must not change meanwhile.
- Top 101, the clock gate of FIFO entry 42 opened without a push. Run ``fifo_full`` lets one word leave every 220
  cycles, so the FIFO is full with its head at each of its 48 entries in turn, and the entry waiting to be written is
  also the head. Copies of the FIFO with this change at entries 0, 1, 42 and 47 all fail the run.

The remaining survivors change no behaviour that the specifications define:

- Slab 12, the reset value of the valid bit of ``flags_lookup`` inverted. It reaches ``flags_multiply`` only in the
  first cycle after reset, when the lookup registers still hold their reset zeros, so the contribution it enables is
  0.
- Slab 92 and top 14, the clock-gate enable of the accumulator's field register, open in every cycle (92) or in
  every cycle but the last sample's (14). In the cycle of ``ray_out_valid`` the register holds the same packet,
  because the read pointer and the head entry of the packet buffer do not change in the cycle before the last
  sample. Only ``ray_out_data`` without ``ray_out_valid`` differs, which the Lorne-DRR interface specification
  (section Slab port rules) leaves undefined.
- Top 11, the voxel-low select of slab 7 given a negative index, whose read is unknown. Verilator reduces the index
  to six bits and reads the same voxel, so no run in the sign-off simulator can see it. In a four-state simulation
  of a copy with this change, the slab testbench's run ``workload`` fails on unknown sums.
