# Lorne-DRR

Lorne-DRR computes digitally reconstructed radiographs for the 2D/3D registration of an image-guided radiotherapy
processor. A ray-segment packet marches one slice per step along the CT volume's major axis, takes four trilinear
samples in each of eight identical partitions (`drr_slab`, one four-slice slab of a 64 x 64 x 32 brick in 16 SRAM
macros each) and leaves the east end of the row with its summed attenuation, which the thin top (`drr_top`) scales by
the ray's path length. It is built in ASAP7 for one clock of 1.125 GHz.

<img src="doc/images/drr_top_routed.png" alt="Routed top: eight slabs in one row over the spine" width="60%">

## Release 1.2

Release 1.2 mends the top's clock tree at its causes: the slab clock pins are back within the 15 ps that the slab's
hold budget assumes, the balance pads and the tree's latency are below release 1.0.1's, and the top's hold cells fell
from 1,218 to 475. The slab, the RTL, the testbenches, the port budgets, the uncertainties, the derates and the locked
limits are unchanged. One clean `make signoff` from a fresh clone with an empty build folder (run clean-6, commit
1d7a9b5, 60 minutes at `THREADS=8`) rebuilt both levels from RTL to GDS and ended with:

```
commit 1d7a9b5
wall time 59 min
SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS drr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
mbist drr_slab: power 80.8 mW, static drop 0.180% (1.26 mV); power pass, ir pass
mbist drr_top: power 661.1 mW, static drop 1.253% (8.77 mV); power pass, ir pass
failed steps: none
```

Flat timing of the top with its eight slab netlists met setup and hold in every mode at every corner, hold through
the slab pins was read at SS as well as FF, sign-off's power and drop checks passed in `mbist` at both levels, and
every own check passed (scan, reset, SLVT, both floorplans and both equivalence proofs). `make handoff` then ran in
the same build folder, and every hand-off check passed (run handoff-6). The tag `v1.2` is on the commit that brings
this page to 1.2. The commits after 1d7a9b5 change only documents, run records, pictures and this page, none of which
a layout stage reads. The record `runs/release_1_2.rst` gives the summary, the flat timing table, the tree report and
the hold report.

What changed from 1.1 (record `runs/top_clock_tree.rst`, design review rows T1 to T6):

- The trunk's detailed routes set the slab pin skew: its nets share the spine's M6 with the buses and step between
  tracks by chance, so the placement estimate's 3.9 ps became 21.7 ps routed. Once the top is routed, each slab
  pin's chain of pads loses one pad or gains up to two on extracted wires, and the changed nets are routed again.
- The top registers hang from the wire into each tap cell, one trunk cell ahead of the slab pin's root, so the slab
  pins need one pad where they needed four, and the tap cell drives only its slab root.
- A unit's clock gates share a pad before their gate root (units with eight gates or more have one of their own),
  and the west corridor's setup and configuration units hang from a root of their own, so that their deeper trees no
  longer delay every other group of tap 0.
- The ports' buffers and the west inputs' hold-delay cells are dont-touch from the clock stage on. Setup repair had
  taken out or resized most of the delay cells, and hold repair then padded the same paths again.
- `make top-tree-report` gives every trunk segment (wire by layer, vias, load, delays), tap, root and pad; `make
  maps-slab-hold` times flat hold through every slab pin group at SS and FF; `make signoff` runs sign-off's power and
  drop checks in `mbist` at both levels (`make mbist-drop`).

| figure | 1.1 (clean-5) | 1.2 (clean-6) |
|---|---|---|
| slab pin skew at SS, TT, FF (target 15 ps) | 21.7, 19.4, 17.3 ps | 11.3, 9.3, 8.6 ps |
| slab hold budget at SS, FF: pin skew and the derates on two slab trees (target 40 ps) | 42.9, 29.7 ps | 32.5, 21.0 ps |
| balance pads in the clock tree (target at most 286) | 510 | 229 |
| mean clock arrival at the top registers, SS (target at most 565.1 ps) | 598.2 ps | 546.5 ps |
| hold cells at the top, their area | 1,218, 83.2 um2 | 475, 40.4 um2 |
| of these: west port nets, spine by driver (target 400), scan hops | 273, 837, 79 | 276, 77, 83 |
| hold at FF, top sign-off, every mode (at least +5, aim +9.2 ps) | +9.2 ps | +10.4 ps |
| setup at SS, top sign-off (at least +25 ps) | +29.2 ps | +32.1 ps |
| flat timing: setup at SS, hold at FF | +17.5, +8.3 ps | +33.6, +10.6 ps |
| flat hold through the slab pins at SS, FF | not read at SS, +45.1 ps | +118.3, +38.6 ps |
| top power in `func` (top's own cells; clock cells) | 664.4 mW (14.18; 1.56 mW) | 664.4 mW (14.14; 1.28 mW) |
| static drop in `mbist`, slab and top worst rail | measured on 1.0's layouts only | 0.180% at 80.8 mW, 1.253% at 661.1 mW |

The skew, pads, arrivals and the slab hold budget come from `make top-tree-report` on each build (clean-5's layout
rebuilt as run tree-before), the hold cells from `make top-hold-report`, the margins from sign-off and flat timing,
and the power from sign-off's `power/instances.tsv` (the top's own cells; clock cells are the trunk, the roots and
the pads).

## Targets and measured results

Every figure below comes from the release build clean-6 at commit 1d7a9b5 where its row names clean-6, and from the
release 1.0.1 build clean-3 at commit b34e510 otherwise. The slab, the RTL and the testbenches did not change between
them, and clean-6's slab gave the same sign-off figures as clean-3's.

| target (specification) | limit | measured | run |
|---|---|---|---|
| clock, slab | 1.125 GHz (888.8 ps), setup at SS, hold at FF | setup +47.7 ps at SS, hold +11.1 ps at FF | clean-3, slab sign-off |
| clock, top | as above, in `func`, `mbist` and `shift` | setup +32.1 ps at SS, hold +10.4 ps at FF (+28.7 ps at SS, +16.7 ps at TT), the slabs timed by their views | clean-6, top sign-off |
| clock, flat (top with its eight slab netlists) | as above, every mode at SS, TT and FF | setup +33.6 ps at SS, hold +10.6 ps at FF, no violating endpoint | clean-6, `make flat-timing` |
| slab clock pins (the slab's hold budget) | within 15 ps; pin skew and the derates on two slab trees within the slab's 40 ps | 11.3, 9.3 and 8.6 ps at SS, TT and FF; budget 32.5 ps at SS and 21.0 ps at FF; flat hold through the slab pins +118.3 ps at SS, +38.6 ps at FF | clean-6, `make top-tree-report`, `make maps-slab-hold` |
| `scan_en` in `shift` (10 ns) | setup and hold met, top pin 2.5 ns | setup at SS: slab +4,975.5 ps, top +5,932.4 ps, flat +5,938.1 ps; hold at FF: slab +26.9 ps, top +32.1 ps, flat +28.7 ps; no endpoint misses | clean-6, `make scan-enable-timing`; sign-off slack in `shift` at both levels |
| throughput | one segment every 4 cycles | 4 cycles per segment | clean-3, top bench `workload` |
| slab latency | at most 18 cycles | 17 | clean-3, slab bench `workload` |
| result latency | at most 160 cycles | 155 | clean-3, top bench `workload` |
| brick load | 8,192 cycles | 8,192 | clean-3, top bench `workload` |
| MBIST | at most 12,000 cycles, on RTL and netlist | 10,292 on the RTL and on the routed top's netlist | clean-3, top bench `mbist` and gate-level run `final/test=mbist` |
| SRAM macros | 128 | 128 (16 per slab, 8 slabs) | design |
| placed cells | about 206,000 (estimate) | 127,081 (12,241 per slab, 29,153 top), 62% of the estimate | clean-6, `make check-slvt` |
| cell ceilings | slab 24,000, top 44,000 | 12,241 and 29,153 placed | clean-6, sign-off size |
| die area | slab at most 24,128 um2, top at most 251,093 um2 | 24,127.7 and 251,092.2 um2 | clean-3, sign-off goals |
| SLVT share | at most 32% | 2.83% slab, 12.96% top, 5.15% overall | clean-6, `make check-slvt` |
| channels and corridors | at most 12 um | channels 9.98 to 10.03 um, corridors 10.03 and 9.98 um, die 1,331 x 189 um (7.06:1) | clean-3, `make check-top-floorplan` |
| static IR drop, slab | 0.5% per rail, in `func` and `mbist` | func 0.161% VDD, 0.178% VSS at 81.3 mW; mbist 0.162% and 0.180% at 80.8 mW | clean-6, slab sign-off and `make mbist-drop` |
| static IR drop, top | 2.0% per rail, in `func` and `mbist` | func 1.254% VDD, 0.956% VSS at 664.4 mW; mbist 1.253% and 0.955% at 661.1 mW | clean-6, top sign-off and `make mbist-drop` |
| slew, capacitance, fanout | Liberty's limits (320 ps at SS) | worst slew 189.1 ps at the top and 258.8 ps in the slab in sign-off; capacitance 7.6 of 23.0 fF | clean-3, sign-off electrical |
| scan chains | 8, within 10% | slab 334 to 335 flops, full chains 3,617 to 3,666 (1.34%), chain map held against the netlist | clean-3, `make check-scan` |
| reset | no control output unknown after reset | none unknown in the top's RTL and in both final netlists; 9 stages, ports ready after 9 edges | clean-3, `make check-reset` |
| coverage | 90% lines and branches | slab 100% and 100%, top 99.79% and 99.69% | clean-3 |
| mutants | 85% of all, 70% of control | slab 29/30 and 19/20, top 28/30 and 20/20 | clean-3; survivors in the design review |
| equivalence | final netlists equal to the RTL | slab and top (slabs as boxes) equal with `scan_en` at 0 | clean-3, `make slab-equiv-final top-equiv` |

The drop in `mbist` is judged in every `make signoff` from release 1.2 on, by sign-off's power and drop checks run
once more at each level with the configuration's `mbist` power mode and workload (`make mbist-drop`). In `mbist` the
top counts each slab with the power of the slab's own whole run, as in `func`.

## History

Release 1.1 is commit e32bb3d, tagged `v1.1`, built as commit acd3be2 (run clean-5, 80 minutes at `THREADS=8`):

```
commit acd3be2
wall time 80 min
SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS drr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
failed steps: none
```

It recovered hold at the top: every unit on one clock tap, a hold-delay cell at each west data input, the kit's
hold-delay cells for hold repair and the routed repair's reference register chosen on extracted wires. Its hold cells
fell from 2,355 to 1,218 (195.3 to 83.2 um2) and hold at FF in sign-off rose from +3.4 to +9.2 ps, but its slab pins
were 21.7 ps apart at SS and its balance pads rose from 286 to 510 (`runs/top_hold_recovery.rst`,
`runs/release_1_1.rst`).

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

Closed in 1.2: the slab pin skew within its 15 ps at every corner and the slab hold budget within its 40 ps, the
balance pads and the tree's latency below release 1.0.1's, the top's hold cells and their area more than halved
again, and the drop in `mbist` measured at both levels in every `make signoff`. Closed in 1.1: the top's hold cells
halved, their area more than halved, hold at FF widened. Closed in 1.0.1: `scan_en` timed in `shift` at both levels
and flat, its hold met by the tree's root delay, and both levels' models with an arc on every port path of every
mode. Closed in 1.0: the top's scan-enable slew (`runs/drr_top_scan_enable.rst`), the hold spent on scan hops
(`runs/drr_top_hold_structure.rst`), the west port's setup that only sign-off saw (`runs/drr_top_closure.rst`), and
the hand-off views and maps. `signoff/pending` holds no row: release 1.1's two rows of the project's own, the hold
cells behind the spine's own drivers (837, target 400) and the slab pin skew (21.7 ps, target 15 ps), are met in
release 1.2 (77 cells and 11.3 ps).

Open or not run:

- The slab pin skew rests on a trim after detailed routing: the trunk's routes share the spine's M6 with its buses
  and came out 21.7 to 33.2 ps apart at SS before any trim (runs tree-before to tree-12). A trunk route held to its own
  tracks was not built.
- The FIFO's 50 clock gates still take most of the balance pads (127 of 229), one chain a gate, because its read gate
  is the latest group of tap 6 and the others differ by up to 18 ps.
- The slab registers' mean arrival lies 10.9 ps before the top registers' at SS (6.4 ps at FF); the tree is balanced
  at FF one pad at a time.
- The top's SLVT share rose from 7.59% to 12.96% of its cells (limit 32%; 5.15% overall), and its placed cells fell
  from 30,108 to 29,153 (run clean-6). Why repair on the new tree chose more SLVT cells was not examined.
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

| check | what it holds | result (on clean-6) |
|---|---|---|
| `make handoff-liberty-check` | each level's model against its routed netlist, every port path in every mode, within 5 ps | pass (handoff-6); 18 of 18, largest difference 1.16 ps |
| `make handoff-sdc-check` | stand-alone constraints against the project's, every endpoint and port, within 0.1 ps | pass (handoff-6); 18 sessions, largest difference 0.0010 ps |
| `make handoff-lef-check` | the abstract read back into an empty floorplan, pins and layers against the routed DEF | pass (handoff-6); 347 of 347 pins, signal pins on M4 to M6, VDD and VSS on M9 |
| `make handoff-selftest` | each check fails on a bad view | pass (handoff-6); every bad view failed its check |
| `make check-scan` | the scan map against the routed netlist, every chain shifted in simulation | pass; 8 chains agree flop by flop and latch by latch |

## Running it

```
make ci          # the test command: model tests, benches, coverage and mutants at both levels, both levels' flow
                 # through placement with the floorplan checks, the slab's equivalence proof, early sign-off of
                 # both levels, the scan, reset and SLVT checks on the placed layouts, and every own check's
                 # bad-input run
make signoff     # every level to GDS, both whole sign-off runs, the drop in mbist at both levels, flat timing, hold
                 # at the slab pins, the paths from scan_en and the own checks (outside CI)
make handoff     # views and maps for the integrator, after make signoff
make slab-eco slab-views top-final top-timing top-hold-report top-tree-report flat-timing scan-enable-timing
make mbist-drop maps-slab-hold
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
