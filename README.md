# Lorne-DRR

Lorne-DRR computes digitally reconstructed radiographs for the 2D/3D registration of an image-guided radiotherapy
processor. A ray-segment packet marches one slice per step along the CT volume's major axis, takes four trilinear
samples in each of eight identical partitions (`drr_slab`, one four-slice slab of a 64 x 64 x 32 brick in 16 SRAM
macros each) and leaves the east end of the row with its summed attenuation, which the thin top (`drr_top`) scales by
the ray's path length. It is built in ASAP7 for one clock of 1.125 GHz.

<img src="doc/images/drr_top_placed.png" alt="Placed top: eight slabs in one row over the spine" width="100%">

The design is **not signed off**. The slab passes its whole sign-off run (SIGNOFF PASS, run signoff-3 on the routed
slab of slab-eco-2, `runs/drr_slab_routing.rst`). The top is routed with its clock trunk and meets setup and hold at
SS and FF on extracted wires, but its whole sign-off has failing and unjudged checks (equivalence, RTL match, gate
simulation, DRC, IR, levels), each listed with its cause in `signoff/pending`.

## Targets and measured results

| target (specification) | limit | measured | run |
|---|---|---|---|
| clock, slab | 1.125 GHz (888.8 ps), SS setup, FF hold | setup +40.4 ps at SS, hold +11.1 ps at FF, signed off | slab signoff-3 |
| clock, top | 1.125 GHz (888.8 ps), SS setup, FF hold | setup +38.2 ps at SS, hold +3.7 ps at FF, routed, not signed off | top-route-3 |
| throughput | one segment every 4 cycles | 4.000 cycles per segment | top bench `workload` |
| slab latency | at most 18 cycles | 17 | slab bench `workload` |
| result latency | at most 160 cycles | 155 | top bench `workload` |
| brick load | 8,192 cycles | 8,192 | top bench `workload` |
| MBIST | at most 12,000 cycles | 10,292 | top bench `mbist` |
| SRAM macros | 128 | 128 (16 per slab, 8 slabs) | design |
| placed cells | about 206,000 (estimate) | 110,288 at placement (10,465 per slab, 26,568 top); the routed slab has 12,275 | `make check-slvt` on slab-place-4 and top-place-8; signoff-3 |
| SLVT share | at most 32% | 2.9% slab, 5.9% top, 3.6% overall | `make check-slvt` |
| slab starting utilization | 53% | 52.8% (155.1 x 155.5 um) | slab-place-4 |
| channels | at most 12 um | 9.98 to 10.03 um, corridors 10.0 um, die 1,331 x 189 um (7.1:1) | `make check-top-floorplan` |
| static IR drop | 2.5% per rail, 0.5% slab and 2.0% top | slab 0.18% in func and mbist; top not judged yet | slab signoff-3 |
| scan chains | 8, within 10% | slab 334 to 335 flops, full chains 3,645 to 3,655 (0.27%) | `make check-scan` |
| coverage | 90% lines and branches | slab 100%, top 99.8% lines and 99.7% branches | `signoff run --only coverage` |
| mutants | 26 of 30, 14 of 20 control | slab 29/30 and 19/20, top 27/30 and 18/20 | `signoff run --only mutants` |

## Running it

```
make ci          # the test command: model tests, benches, coverage and mutants at both levels, both levels' flow
                 # through placement with the floorplan checks, the slab's equivalence proof, early sign-off of
                 # both levels, and the scan, reset and SLVT checks
make signoff     # every level to GDS, each level's whole sign-off run and the own checks (outside CI)
make slab-eco slab-views top-final top-timing
```

Every figure above names its run. The runs are listed in `runs/runs.csv`, and each deciding run has a record in
`runs/` with the commit of the RTL and flow that it ran on.

`.ci/run` installs what CI needs and calls `make ci`. The build folder is `build/`.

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
| `doc/` | specification, interface specification, design review, integration notes |
| `runs/` | table of runs and a record of each deciding run |
