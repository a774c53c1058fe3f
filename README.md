# Lorne-DRR

Lorne-DRR computes digitally reconstructed radiographs for the 2D/3D registration of an image-guided radiotherapy
processor. A ray-segment packet marches one slice per step along the CT volume's major axis, takes four trilinear
samples in each of eight identical partitions (`drr_slab`, one four-slice slab of a 64 x 64 x 32 brick in 16 SRAM
macros each) and leaves the east end of the row with its summed attenuation, which the thin top (`drr_top`) scales by
the ray's path length. It is built in ASAP7 for one clock of 1.125 GHz.

<img src="doc/images/drr_top_routed.png" alt="Routed top: eight slabs in one row over the spine" width="100%">

The design is **not signed off**. The slab passes its whole sign-off run (SIGNOFF PASS, 28 passed, run signoff-6 at
commit e821b60). The top's whole run on the routed top of top-route-9 passes 28 checks, DRC, LVS, drop, gate-level
simulation, equivalence and the levels check among them, and fails one: electrical, with a slew above 0.32 ns at SS on
78 pins of the scan-enable tree (SIGNOFF FAIL, run top-signoff-5 at commit 41a370d). That miss is listed with its
cause in `signoff/pending`.

The RTL is frozen at commit e821b60 (`doc/plan.rst`, section RTL freeze). From then on an RTL change needs a reason
from a report, a review or a failing test, recorded in `runs/`. At freeze a starting slab utilization of 53% gives
these outlines. The core is the area that the cell rows cover, as sign-off counts it.

| level | die (um) | core (um) | run |
|---|---|---|---|
| `drr_slab` | 155.142 x 155.520 | 155.142 x 70.200, the logic band between the macro rows (y = 42.66 to 112.86) | slab-place-4, unchanged to slab-eco-2; signoff-6 |
| `drr_top` | 1,331.136 x 188.630 | 1,331.136 x 188.460 (698 rows) | top-route-9; top-signoff-5 |

## Targets and measured results

| target (specification) | limit | measured | run, commit |
|---|---|---|---|
| clock, slab | 1.125 GHz (888.8 ps), SS setup, FF hold | setup +40.4 ps at SS, hold +11.1 ps at FF, signed off | signoff-6 on slab-eco-2, e821b60 |
| clock, top | as above | setup +20.4 ps at SS, hold +6.2 ps at FF in func, mbist and shift, the slabs timed by their views | top-signoff-5 on top-route-9, 41a370d |
| clock, flat (top with its eight slab netlists) | as above, every mode at SS, TT and FF | setup +10.4 ps at SS, hold +6.0 ps at FF, no violating endpoint in func, mbist or shift | flat-timing-6 on top-route-9 and slab-eco-2 |
| throughput | one segment every 4 cycles | 4.000 cycles per segment | top bench `workload`, top-signoff-5 |
| slab latency | at most 18 cycles | 17 | slab bench `workload`, signoff-6 |
| result latency | at most 160 cycles | 155 | top bench `workload`, top-signoff-5 |
| brick load | 8,192 cycles | 8,192 | top bench `workload`, top-signoff-5 |
| MBIST | at most 12,000 cycles | 10,292 | top bench `mbist`, top-signoff-5 |
| SRAM macros | 128 | 128 (16 per slab, 8 slabs) | design |
| placed cells | about 206,000 (estimate) | 131,498 routed (12,275 per slab, 33,298 top); the design needs about half the estimate | `make check-slvt` on slab-eco-2 and top-route-9 |
| SLVT share | at most 32% | 3.51% slab, 5.18% top, 3.93% overall | `make check-slvt` on slab-eco-2 and top-route-9 |
| slab starting utilization | 53% | 52.8% (155.1 x 155.5 um) | slab-place-4 |
| channels and corridors | at most 12 um | channels 9.98 to 10.03 um, corridors 10.03 and 9.98 um, die 1,331 x 189 um (7.06:1) | `make check-top-floorplan` on top-route-9 |
| static IR drop, slab | 0.5% per rail | func 0.18% VDD, 0.17% VSS; mbist 0.18% VDD, 0.17% VSS (81.3 and 80.8 mW) | signoff-6; mbist by `--only power,ir -D power_mode=mbist` on slab-eco-2 |
| static IR drop, top | 2.0% per rail | func 1.26% VDD, 0.96% VSS (664.7 mW); mbist 1.26% VDD, 0.96% VSS (661.2 mW) | top-signoff-5 on top-route-9; mbist by `--only power,ir -D power_mode=mbist` |
| scan chains | 8, within 10% | slab 334 to 335 flops, full chains 3,645 to 3,655 (0.27%) | `make check-scan` on slab-eco-2 and top-route-9 |
| coverage | 90% lines and branches | slab 100% and 100%, top 99.79% and 99.69% | signoff-6, top-signoff-5 |
| mutants | 26 of 30, 14 of 20 control | slab 29/30 and 19/20, top 28/30 and 20/20 | signoff-6, top-signoff-5; survivors in the design review |
| equivalence | final netlists equal to the RTL | slab and top (slabs as boxes) equal with `scan_en` at 0 | `make slab-equiv-final top-equiv` on slab-eco-2 and top-route-9 |

Every figure names its run. The runs are listed in `runs/runs.csv` and `runs/signoff.csv`, and each deciding run has a
record in `runs/`. The sign-off runs of this pass are in `runs/signoff_first_pass.rst`, with excerpts of their reports.

## Running it

```
make ci          # the test command: model tests, benches, coverage and mutants at both levels, both levels' flow
                 # through placement with the floorplan checks, the slab's equivalence proof, early sign-off of
                 # both levels, the scan, reset and SLVT checks on the placed layouts, and every own check's
                 # bad-input run
make signoff     # every level to GDS, each level's whole sign-off run and the own checks (outside CI)
make slab-eco slab-views top-final top-timing flat-timing
make check-scan check-reset check-slvt slab-equiv-final top-equiv
```

`.ci/run` installs what CI needs and calls `make ci`. The build folder is `build/`. A stage reruns when the content of
its sources or its make settings change, not their dates. A build folder made before the stamps existed is taken in
once with `make stamps-adopt`.

Required tools: the `signoff` command (the project's sign-off, configured in `signoff/`), and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD (pictures) and KLayout. The
ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `model/`, `tests/cases/` | testbenches, the bit-exact Python model and the vectors it writes |
| `constraints/` | SDC per level and mode (`func`, `mbist`, `shift`) |
| `flow/` | stage scripts per level, make rules and the project's own checks |
| `tools/` | everything that names a tool: make include, synthesis script, hooks, versions |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | specification, interface specification, design review, integration notes, layout pictures |
| `runs/` | table of runs and a record of each deciding run |
