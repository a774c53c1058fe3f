# Lorne-DRR

Lorne-DRR computes digitally reconstructed radiographs for the 2D/3D registration of an image-guided radiotherapy
processor. A ray-segment packet marches one slice per step along the CT volume's major axis, takes four trilinear
samples in each of eight identical partitions (`drr_slab`, one four-slice slab of a 64 x 64 x 32 brick in 16 SRAM
macros each) and leaves the east end of the row with its summed attenuation, which the thin top (`drr_top`) scales by
the ray's path length. It is built in ASAP7 for one clock of 1.125 GHz.

<img src="doc/images/drr_top_routed.png" alt="Routed top: eight slabs in one row over the spine" width="60%">

## Release 1.1

Release 1.1 recovers hold at the top: fewer hold cells, less hold-cell area and a wider hold margin at the same
clock. The slab, the RTL, the port budgets, the uncertainties, the derates and the locked limits are unchanged. One
clean `make signoff` from a fresh clone with an empty build folder (run clean-5, commit acd3be2, 80 minutes at `THREADS=8`) rebuilt
both levels from RTL to GDS and ended with:

```
commit acd3be2
wall time 80 min
SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS drr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
failed steps: none
```

Flat timing of the top with its eight slab netlists met setup and hold in every mode at every corner (setup
+17.5 ps at SS, hold +8.3 ps at FF), and every own check passed (scan, reset, SLVT, both floorplans and both
equivalence proofs). `make handoff` then ran in the same build folder, and every hand-off check passed (run handoff-5). The tag `v1.1` is on the commit that brings
this page to 1.1. The commits after acd3be2 change only documents, run records, pictures, this page and the pending
list, none of which a layout stage reads. The record `runs/release_1_1.rst` gives the summary and the hand-off lines.

What changed from 1.0.1 (record `runs/top_hold_recovery.rst`):

- Most of the top's hold cells served the west inputs, not the spine. Their minimum delay of 0 counts from the
  register nearest the mean clock arrival, which shares only the clock port with the capture registers, so their
  hold carries the derates on two whole trees. Each west data input now takes one hold-delay cell at its pin, shared
  by both registers that capture it.
- Every unit of the top hangs from one clock tap, each spine stage from its slab's tap. Split by place, the path
  scale spanned three taps.
- Hold repair may take the kit's hold-delay cells (HB1xp67 to HB4xp67), which the stock dont-use list left out.
- The routed repair times the port budgets from a reference register chosen on the extracted clock tree, no longer
  on global-route estimates that put it about 20 ps low and padded the west inputs by as much.
- `make top-hold-report` charges each hold cell to the worst path through it, by pair of clock groups, with their
  common point, unshared delay, pessimism, skew and balance pads, and gives the hold cell area.

| figure | 1.0.1 (clean-3) | 1.1 (clean-5) |
|---|---|---|
| hold cells at the top | 2,355 | 1,218 |
| west port, on the port nets | 717 | 273 |
| spine, by their driver (target 400) | 1,556 | 837, in `signoff/pending` |
| of these, on paths from or to a port | 1,077 | 674 |
| of these, on register paths | 479 | 163 |
| scan hops, lockup latches, east port, slab | 58, 6, 18, 0 | 79, 12, 16, 1 |
| hold cell area (target at most 97.6 um2) | 195.3 um2 | 83.2 um2 |
| top cells | 30,998 | 30,108 |
| balance pads in the clock tree | 286 | 510 |
| hold at FF, top sign-off, every mode | +3.4 ps | +9.2 ps |
| setup at SS, top sign-off | +38.9 ps | +29.2 ps |
| top power in `func` (top's own cells; hold cells, clock cells) | 664.7 mW (14.45 mW; 0.66, 1.22 mW) | 664.4 mW (14.18 mW; 0.22, 1.56 mW) |

The hold-cell counts, areas and pads come from `make top-hold-report` and the tree report on each build (clean-3's
layout rebuilt as run hold-before). The 1.0.1 count by driver was the target's base. Of its 1,556 cells, 1,077 sit
behind the west input multiplexer on port paths, and the port's hold at the locked budget is the largest share that
remains. That target is missed and stands in `signoff/pending` with its attempts.

## Targets and measured results

Every figure below comes from the release build clean-5 at commit acd3be2 where its row names clean-5, and from the
release 1.0.1 build clean-3 at commit b34e510 otherwise. The slab, the RTL and the testbenches did not change between
them.

| target (specification) | limit | measured | run |
|---|---|---|---|
| clock, slab | 1.125 GHz (888.8 ps), setup at SS, hold at FF | setup +47.7 ps at SS, hold +11.1 ps at FF | clean-3, slab sign-off |
| clock, top | as above, in `func`, `mbist` and `shift` | setup +29.2 ps at SS, hold +9.2 ps at FF, the slabs timed by their views | clean-5, top sign-off |
| clock, flat (top with its eight slab netlists) | as above, every mode at SS, TT and FF | setup +17.5 ps at SS, hold +8.3 ps at FF, no violating endpoint | clean-5, `make flat-timing` |
| `scan_en` in `shift` (10 ns) | setup and hold met, top pin 2.5 ns | setup at SS: slab +4,975.5 ps, top +5,984.1 ps, flat +5,979.8 ps; hold at FF: slab +26.9 ps, top +33.1 ps, flat +33.9 ps; no endpoint misses | clean-5, `make scan-enable-timing`; sign-off slack in `shift` at both levels |
| throughput | one segment every 4 cycles | 4 cycles per segment | clean-3, top bench `workload` |
| slab latency | at most 18 cycles | 17 | clean-3, slab bench `workload` |
| result latency | at most 160 cycles | 155 | clean-3, top bench `workload` |
| brick load | 8,192 cycles | 8,192 | clean-3, top bench `workload` |
| MBIST | at most 12,000 cycles, on RTL and netlist | 10,292 on the RTL and on the routed top's netlist | clean-3, top bench `mbist` and gate-level run `final/test=mbist` |
| SRAM macros | 128 | 128 (16 per slab, 8 slabs) | design |
| placed cells | about 206,000 (estimate) | 128,036 (12,241 per slab, 30,108 top), 62% of the estimate | clean-5, `make check-slvt` |
| cell ceilings | slab 24,000, top 44,000 | 12,241 and 30,108 placed | clean-5, sign-off size |
| die area | slab at most 24,128 um2, top at most 251,093 um2 | 24,127.7 and 251,092.2 um2 | clean-3, sign-off goals |
| SLVT share | at most 32% | 2.83% slab, 7.59% top, 3.95% overall | clean-5, `make check-slvt` |
| channels and corridors | at most 12 um | channels 9.98 to 10.03 um, corridors 10.03 and 9.98 um, die 1,331 x 189 um (7.06:1) | clean-3, `make check-top-floorplan` |
| static IR drop, slab | 0.5% per rail | func 0.161% VDD, 0.178% VSS at 81.3 mW | clean-3 |
| static IR drop, top | 2.0% per rail | func 1.254% on the worst rail at 664.4 mW | clean-5 |
| slew, capacitance, fanout | Liberty's limits (320 ps at SS) | worst slew 189.1 ps at the top and 258.8 ps in the slab in sign-off; capacitance 7.6 of 23.0 fF | clean-3, sign-off electrical |
| scan chains | 8, within 10% | slab 334 to 335 flops, full chains 3,617 to 3,666 (1.34%), chain map held against the netlist | clean-3, `make check-scan` |
| reset | no control output unknown after reset | none unknown in the top's RTL and in both final netlists; 9 stages, ports ready after 9 edges | clean-3, `make check-reset` |
| coverage | 90% lines and branches | slab 100% and 100%, top 99.79% and 99.69% | clean-3 |
| mutants | 85% of all, 70% of control | slab 29/30 and 19/20, top 28/30 and 20/20 | clean-3; survivors in the design review |
| equivalence | final netlists equal to the RTL | slab and top (slabs as boxes) equal with `scan_en` at 0 | clean-3, `make slab-equiv-final top-equiv` |

The drop in `mbist` was measured on release 1.0's layouts (top 1.255% VDD and 0.956% VSS at 661.3 mW,
top-mbist-ir-clean2; slab 0.183% and 0.173%, slab-mbist-ir-2) and not again on 1.0.1's.

## History

Release 1.0.1 is commit 0c006a6, tagged `v1.0.1`, built as commit b34e510 (run clean-3, 113 minutes):

```
commit b34e510
SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS drr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
failed steps: none
```

It timed `scan_en` in `shift` at both levels, delayed the root of each scan-enable tree for hold, and handed over
models with `scan_en` arcs (`runs/scan_enable_shift.rst`, `runs/release_1_0_1.rst`).

Release 1.0 is commit ab51c57, tagged `v1.0`. Its clean build (run clean-2, 80 minutes at `THREADS=8`) ended with:

```
commit ab51c57
wall time 80 min
SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS drr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
failed steps: none
```

It held `scan_en` in every mode and handed over models without `scan_en` arcs (design review rows P1 and P2). Its
figures stand in `runs/signoff.csv` of that commit and in the run records.

## Closed and open

Closed in 1.1: the top's hold cells halved, their area more than halved, hold at FF widened. Closed in 1.0.1:
`scan_en` timed in `shift` at both levels and flat, its hold met by the tree's root delay, and both levels' models
with an arc on every port path of every mode. Closed in 1.0: the top's scan-enable slew
(`runs/drr_top_scan_enable.rst`), the hold spent on scan hops (`runs/drr_top_hold_structure.rst`), the west port's
setup that only sign-off saw (`runs/drr_top_closure.rst`), and the hand-off views and maps. `signoff/pending` holds
one row of the project's own, the hold-cell count above.

Open or not run:

- The west inputs' hold at the locked 0 ns minimum delay still takes most of the top's hold cells (273 on the port
  nets and 674 behind the input multiplexer in clean-5), and the count of hold cells behind the spine's own drivers
  stays above its target of 400 (`signoff/pending`).
- The balance pads of the clock tree rose from 286 to 510, and the clock latency at FF from about 373 to 392 ps,
  because the path scale's registers on one tap made tap 6's tree the latest. The pads were not moved onto shared
  path.
- The weak logic cells of the dont-use list (`*xp*`, `*x1p*` but for the hold-delay cells) were not tried.
- ATPG and fault coverage, crosstalk, and SRAM timing beyond the macro's typical view (every SRAM figure is an
  estimate on that view) were not run.
- MBIST against a real failing macro: only the testbench's SRAM model can inject a fault.
- Each model's clock-to-output arcs need the block's 5% cell derates on its instance. The handed-off constraints and
  views have been read only by the layout tool's timer.
- DRC runs on 510 of the top's 2,546 windows of 10 um and 52 of the slab's 256, as sign-off draws them.

## Hand-off

`make handoff` writes every view of both levels into `build/handoff/`, after `make signoff` in the same build folder,
and calls `make maps` for the integration maps in `build/maps/`. The integration notes (`doc/integration.rst`) give
the contents and the checks.

| view | top | slab |
|---|---|---|
| GDS | slabs merged, SRAM cell left empty | SRAM cell left empty |
| LEF abstract | pins, obstructions up to M8, supply pins on M9 | as written for the top's flow |
| Liberty at SS, TT and FF | port timing against `clk` with the clock tree inside, one model for every mode | the same |
| netlist | routed, with and without supply pins | the same |
| SPEF | per corner | per corner |
| SDC | stand-alone, per mode and corner | the same |

| check | what it holds | result (on clean-5) |
|---|---|---|
| `make handoff-liberty-check` | each level's model against its routed netlist, every port path in every mode, within 5 ps | pass (handoff-5); 18 of 18, largest difference 1.01 ps |
| `make handoff-sdc-check` | stand-alone constraints against the project's, every endpoint and port, within 0.1 ps | pass (handoff-5); 18 sessions, largest difference 0.0005 ps |
| `make handoff-lef-check` | the abstract read back into an empty floorplan, pins and layers against the routed DEF | pass (handoff-5); 347 of 347 pins, signal pins on M4 to M6, VDD and VSS on M9 |
| `make handoff-selftest` | each check fails on a bad view | pass (handoff-5); every bad view failed its check |
| `make check-scan` | the scan map against the routed netlist, every chain shifted in simulation | pass; 8 chains agree flop by flop and latch by latch |

## Running it

```
make ci          # the test command: model tests, benches, coverage and mutants at both levels, both levels' flow
                 # through placement with the floorplan checks, the slab's equivalence proof, early sign-off of
                 # both levels, the scan, reset and SLVT checks on the placed layouts, and every own check's
                 # bad-input run
make signoff     # every level to GDS, both whole sign-off runs, flat timing, the paths from scan_en and the own
                 # checks (outside CI)
make handoff     # views and maps for the integrator, after make signoff
make slab-eco slab-views top-final top-timing top-hold-report flat-timing scan-enable-timing
make check-scan check-reset check-slvt slab-equiv-final top-equiv
```

`.ci/run` installs what CI needs and calls `make ci`. The build folder is `build/`. A stage reruns when the content of
its sources or its make settings change, not their dates. A build folder made before the stamps existed is taken in
once with `make stamps-adopt`. Layout runs repeat exactly at a fixed thread count, so give `THREADS=8` as the
release build did.

Required tools: the `signoff` command (the project's sign-off, configured in `signoff/`), and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD (pictures) and KLayout. The
ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbenches, the bit-exact Python model and the vectors it writes |
| `constraints/` | SDC per level and mode (`func`, `mbist`, `shift`) |
| `flow/` | stage scripts per level, make rules, the project's own checks and the hand-off |
| `tools/` | everything that names a tool: make include, synthesis script, hooks, versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface specification, design review, integration notes, layout pictures |
| `runs/` | table of runs and a record of each deciding run |
