# Lorne-DRR

Lorne-DRR computes digitally reconstructed radiographs for the 2D/3D registration of an image-guided radiotherapy
processor. A ray-segment packet marches one slice per step along the CT volume's major axis, takes four trilinear
samples in each of eight identical partitions (`drr_slab`, one four-slice slab of a 64 x 64 x 32 brick in 16 SRAM
macros each) and leaves the east end of the row with its summed attenuation, which the thin top (`drr_top`) scales by
the ray's path length. It is built in ASAP7 for one clock of 1.125 GHz.

<img src="doc/images/drr_top_routed.png" alt="Routed top: eight slabs in one row over the spine" width="60%">

## Release 1.0

Release 1.0 is commit ab51c57, tagged `v1.0`. One clean `make signoff` from a fresh clone with an empty build folder
(run clean-2, 80 minutes at `THREADS=8`) rebuilt both levels from RTL to GDS, the slab's ECO round included, and
ended with:

```
commit ab51c57
wall time 80 min
SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS drr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
failed steps: none
```

Flat timing of the top with its eight slab netlists met setup and hold in every mode at every corner, and every own
check passed (scan, reset, SLVT, both floorplans and both equivalence proofs). The commits after ab51c57 change only
documents, run records and this page, none of which the build reads. `make handoff` then wrote the integrator's views
and maps in the same build folder (runs handoff-2 and maps-2), and every hand-off check passed. Once `scan_en` was
timed in `shift`, run handoff-3 wrote both levels' models again with an arc for every mode's port paths, and run
model-check-1 checked them in every mode.

## Targets and measured results

Every figure below comes from clean-2 at commit ab51c57 unless its row names another run.

| target (specification) | limit | measured | run |
|---|---|---|---|
| clock, slab | 1.125 GHz (888.8 ps), setup at SS, hold at FF | setup +40.4 ps at SS, hold +11.1 ps at FF | clean-2, slab sign-off |
| clock, top | as above, in `func`, `mbist` and `shift` | setup +51.0 ps at SS, hold +7.0 ps at FF, the slabs timed by their views | clean-2, top sign-off |
| clock, flat (top with its eight slab netlists) | as above, every mode at SS, TT and FF | setup +24.5 ps at SS, hold +5.7 ps at FF, no violating endpoint; hold slab to slab 98.9 ps and spine to slab 87.2 ps at FF | clean-2, `make flat-timing` |
| throughput | one segment every 4 cycles | 4 cycles per segment | clean-2, top bench `workload` |
| slab latency | at most 18 cycles | 17 | clean-2, slab bench `workload` |
| result latency | at most 160 cycles | 155 | clean-2, top bench `workload` |
| brick load | 8,192 cycles | 8,192 | clean-2, top bench `workload` |
| MBIST | at most 12,000 cycles, on RTL and netlist | 10,292 on the RTL and on the routed top's netlist | clean-2, top bench `mbist` and gate-level run `final/test=mbist` |
| SRAM macros | 128 | 128 (16 per slab, 8 slabs) | design |
| placed cells | about 206,000 (estimate) | 129,567 (12,275 per slab, 31,367 top), 63% of the estimate | clean-2, `make check-slvt` |
| cell ceilings | slab 24,000, top 44,000 | 12,275 and 31,367 placed | clean-2, sign-off size |
| die area | slab at most 24,128 um2, top at most 251,093 um2 | 24,127.7 and 251,092.2 um2 | clean-2, sign-off goals |
| SLVT share | at most 32% | 3.51% slab, 14.96% top, 6.28% overall | clean-2, `make check-slvt` |
| channels and corridors | at most 12 um | channels 9.98 to 10.03 um, corridors 10.03 and 9.98 um, die 1,331 x 189 um (7.06:1) | clean-2, `make check-top-floorplan` |
| static IR drop, slab | 0.5% per rail | func 0.181% VDD, 0.170% VSS at 81.3 mW; mbist 0.183% and 0.173% | clean-2; mbist by slab-mbist-ir-2 on slab-eco-2, whose sign-off figures clean-2 repeats |
| static IR drop, top | 2.0% per rail | func 1.255% VDD, 0.956% VSS at 664.9 mW; mbist 1.255% and 0.956% at 661.3 mW | clean-2; mbist by `--only power,ir -D power_mode=mbist` on clean-2 (top-mbist-ir-clean2) |
| slew, capacitance, fanout | Liberty's limits (320 ps at SS) | worst slew 182.4 ps in sign-off; scan-enable tree 113.1 ps and no pin above 288 ps in the routed report; capacitance 11.2 of 23.0 fF | clean-2, top sign-off and `func.electrical.rpt` |
| scan chains | 8, within 10% | slab 334 to 335 flops, full chains 3,622 to 3,674 (1.42%), chain map held against the netlist | clean-2, `make check-scan` |
| reset | no control output unknown after reset | none unknown in the top's RTL and in both final netlists; 9 stages, ports ready after 9 edges | clean-2, `make check-reset` |
| coverage | 90% lines and branches | slab 100% and 100%, top 99.79% and 99.69% | clean-2 |
| mutants | 85% of all, 70% of control | slab 29/30 and 19/20, top 28/30 and 20/20 | clean-2; survivors in the design review |
| equivalence | final netlists equal to the RTL | slab and top (slabs as boxes) equal with `scan_en` at 0 | clean-2, `make slab-equiv-final top-equiv` |

## Closed and open

Closed in this release: the top's scan-enable slew (a placed scan-enable tree, `runs/drr_top_scan_enable.rst`), the
hold spent on scan hops (chains stitched within clock groups, `runs/drr_top_hold_structure.rst`), the west port's
setup that only sign-off saw (port budgets from sign-off's reference registers, `runs/drr_top_closure.rst`), and the
hand-off views and maps. `signoff/pending` is empty.

Open or not run:

- Hold pads are not shared between clock groups that lie together. Hold buffers on the spine's own paths (1,365 of
  2,233) are the largest share left.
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

| check | what it holds | result (on clean-2) |
|---|---|---|
| `make handoff-liberty-check` | each level's model against its routed netlist, every port path in every mode, within 5 ps | pass (model-check-1 on handoff-3); 18 of 18, largest difference 0.99 ps |
| `make handoff-sdc-check` | stand-alone constraints against the project's, every endpoint and port, within 0.1 ps | pass (handoff-2); 18 sessions, largest difference 0.001 ps |
| `make handoff-lef-check` | the abstract read back into an empty floorplan, pins and layers against the routed DEF | pass (handoff-2); 347 of 347 pins, signal pins on M4 to M6, VDD and VSS on M9 |
| `make handoff-selftest` | each check fails on a bad view | pass (model-check-1); 7 of 7 bad views failed their check |
| `make check-scan` | the scan map against the routed netlist, every chain shifted in simulation | pass; 8 chains agree flop by flop and latch by latch |

## Running it

```
make ci          # the test command: model tests, benches, coverage and mutants at both levels, both levels' flow
                 # through placement with the floorplan checks, the slab's equivalence proof, early sign-off of
                 # both levels, the scan, reset and SLVT checks on the placed layouts, and every own check's
                 # bad-input run
make signoff     # every level to GDS, both whole sign-off runs, flat timing and the own checks (outside CI)
make handoff     # views and maps for the integrator, after make signoff
make slab-eco slab-views top-final top-timing top-hold-report flat-timing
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
