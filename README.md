# Lorne-DRR

Lorne-DRR computes digitally reconstructed radiographs for the 2D/3D registration of an image-guided radiotherapy
processor. A ray-segment packet marches one slice per step along the CT volume's major axis, takes four trilinear
samples in each of eight identical partitions (`drr_slab`, one four-slice slab of a 64 x 64 x 32 brick in 16 SRAM
macros each) and leaves the east end of the row with its summed attenuation, which the thin top (`drr_top`) scales by
the ray's path length. It is built in ASAP7 for one clock of 1.125 GHz, and both levels carry spare cells for
metal-only ECOs.

<img src="doc/images/drr_top_routed.png" alt="Routed top: eight slabs in one row over the spine" width="60%">

## Layout revision B

Revision B is the block of release 1.3 with ECO 1 taken into the RTL and spare cells at both levels, rebuilt and
signed off from RTL. Its function is release 1.3's: bit 32 of every result word is the steep ray flag (Lorne-DRR
interface specification, section Output words), and no port, pin, pin order, outline, latency, throughput,
constraint or locked limit changes. The RTL, model, tests and testbench are the locked sources with ECO 1's changes,
and the bench gains the run `steep`. The ECO's patches, its configuration `drr_top_eco1` and its make rules left the
build; the ECO scripts stay in `flow/eco/` for the next ECO. Release 1.3 is still built by `git checkout v1.3` and
`make signoff THREADS=8`, which lays out the slab before the top (built the other way round, on the top's early
views, its top stopped at the scan-enable hold check, run revb-v13).

Each slab holds 12 groups of spare cells and the top 31, each group 17 cells: two NAND2, two NOR2, two inverters, two
buffers, an AOI21, an OAI21, an XOR2 and three scan flops of the design's type, all RVT at the design's usual drives,
with two tie-low cells that hold the group's inputs and a tie-high cell for the ECO's own use. They are fixed and
dont-touch from insertion, before global placement, on no scan chain, and every placed standard cell lies within
50 um of a group. A spare flop's clock pin is on an ungated clock leaf, since a flop with a tied clock is an
unclocked register that the constraint checks reject. The plan is Lorne-DRR spare cells (`doc/spares.rst`), its
review is rows B1 to B7 of the design review, and the record of the revision is `runs/revision_b.rst`.

<img src="doc/images/drr_top_spares.png" alt="Routed top with its 527 spare cells in red: 25 groups along the spine and three in each corridor" width="90%">

<img src="doc/images/drr_slab_spares.png" alt="Routed slab with its 204 spare cells in red: 12 groups in three rows over the logic band" width="30%">

The routed top and slab of clean-10 with the spare cells in red (`make spares-image`).

One clean `make signoff` from a fresh clone with an empty build folder and an empty HOME (run clean-10, commit
524b628, 67 minutes at `THREADS=8`, with a CI trial beside it part of the time) built both levels from RTL to
GDS, ran both whole sign-off runs and every own check, and ended with:

```
commit 524b628
wall time 67 min
SIGNOFF PASS drr_slab: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS drr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
mbist drr_slab: power 81.0 mW, static drop 0.182% (1.27 mV); power pass, ir pass
mbist drr_top: power 662.6 mW, static drop 1.352% (9.46 mV); power pass, ir pass
mode   corner  setup WNS ps  setup TNS ps   hold WNS ps   hold TNS ps  violators
func   SS              35.3           0.0          28.9           0.0          0
func   TT             171.2           0.0          17.4           0.0          0
func   FF             235.1           0.0          10.9           0.0          0
mbist  SS              35.3           0.0          28.9           0.0          0
mbist  TT             171.2           0.0          17.4           0.0          0
mbist  FF             235.1           0.0          10.9           0.0          0
shift  SS            4326.8           0.0          28.9           0.0          0
shift  TT            4537.7           0.0          17.4           0.0          0
shift  FF            4656.6           0.0          10.9           0.0          0
flat shift FF setup scan_en endpoints 29659 worst 6777.0
flat shift FF hold scan_en endpoints 29659 worst 30.9
flat shift SS setup scan_en endpoints 29659 worst 6258.3
flat shift SS hold scan_en endpoints 29659 worst 70.5
slab shift FF setup scan_en endpoints 2716 worst 5615.5
slab shift FF hold scan_en endpoints 2716 worst 33.4
slab shift SS setup scan_en endpoints 2716 worst 5286.9
slab shift SS hold scan_en endpoints 2716 worst 85.4
top shift FF setup scan_en endpoints 7939 worst 6769.7
top shift FF hold scan_en endpoints 7939 worst 36.3
top shift SS setup scan_en endpoints 7939 worst 6247.1
top shift SS hold scan_en endpoints 7939 worst 79.1
level      part                         mW  source
drr_slab   total                    81.452  sign-off's power figure
drr_slab   macros, own views        50.624  16 instances of fakeram_256x64
drr_slab   macros, added            24.000  1.5 mW for each of 16
drr_slab   clock network             1.436  sign-off's clock power
drr_slab   spare cells               0.049  204 spare cells
drr_slab   logic                     5.343  every other cell
drr_top    total                   665.958  sign-off's power figure
drr_top    macros, own views       651.618  8 instances of drr_slab at 81.452 mW each, from the block's own run
drr_top    macros, added             0.000  none
drr_top    clock network             4.296  sign-off's clock power
drr_top    spare cells               0.127  527 spare cells
drr_top    logic                     9.917  every other cell
failed steps: none
```

Every own check passed: scan, reset, SLVT, spares, pins, both floorplans and both equivalence proofs. `lock` is not applicable in a clone that has no lock folder beside it; `signoff lock` passes in the working checkout.

`make handoff` and every hand-off check ran in the same build folder while its top sign-off ran (run handoff-10, 4
minutes 46 seconds at `THREADS=4`), and all passed, the spare maps among the views.

Revision B is not released, and no tag `v1.4` is set: one target is missed. The top's power in `func` is 665.96 mW
against the 665.9 mW that the revision allows (release 1.3's 664.43 mW plus 1.5 mW). It stands in `signoff/pending`
with its cause, and no attempt to cut it has been made yet (see Open).

### Revision B against its targets

Every figure is from run clean-10 unless its row says otherwise.

| figure | target | measured | run |
|---|---|---|---|
| sources | `rtl/`, `model/`, `tests/`, `tb/` equal the lock; `design.json` differs from v1.3's by the run `steep` only | `signoff lock`: LOCK PASS, 114 files; `design.json` adds `+test=steep` and nothing else | `signoff lock` in the working checkout (the clone has no lock beside it, so its sign-off lists lock as not applicable) |
| sign-off, both levels, every mode | SIGNOFF PASS; setup at SS at least +25 ps and hold at FF at least +5 ps at each level | SIGNOFF PASS on both; slab setup +51.7 ps, hold +10.9 ps; top setup +35.2 ps, hold +10.8 ps | slab and top sign-off |
| flat timing, the top with its eight slab netlists | met in every mode at SS, TT and FF; hold at the slab pins read at SS and FF | setup +35.3 ps at SS, hold +10.9 ps at FF, no violating endpoint in any mode; hold through the slab pins +98.8 ps at SS, +43.1 ps at FF | `make flat-timing maps-slab-hold` |
| slab pin skew, slab hold budget | within 15 ps at every corner; within 40 ps at SS and FF | 8.4, 5.5 and 5.9 ps at SS, TT and FF; budget 29.1 ps at SS, 18.0 ps at FF | `make top-tree-report` |
| outline, pins, pin order | both levels as in 1.3: size, pin names, layers and places equal the pin lists written from 1.3's LEFs | equal at both levels: slab 155.142 x 155.52 um, 381 pins with 553 shapes; top 1,331.136 x 188.63 um, 347 pins with 556 shapes. The top's floorplan makes its signal pins from that list, since the pin placer had moved 335 of them for the netlist with ECO 1 (clean-9) | `make check-pins` against `flow/handoff/pins/` |
| spare cells | the group mix in every group; 1% to 3% of each level's placed standard cells; every placed standard cell within 50 um of a group; inputs tied, outputs open; each spare where inserted | slab 204 in 12 groups, 1.60% of 12,754, farthest cell 43.3 um; top 527 in 31 groups, 1.71% of 30,868, farthest 44.7 um; every input tied, every output open, every spare fixed where inserted | `make check-spares` |
| placed cells, with and without spares | the cell ceilings hold (slab 24,000, top 44,000) | slab 12,754 (12,550 without spares), top 30,868 (30,341 without); 132,900 in all | sign-off size, `make check-slvt` |
| power in `func`, drop | top at most 665.9 mW, with the spares' own share; drop in `func` and `mbist` within the limits at both levels | **missed: 665.96 mW**; the spares' own cells 0.52 mW (0.049 mW a slab, 0.127 mW at the top); drop in `func` 1.362% VDD, 0.958% VSS at the top and 0.180%, 0.156% in the slab; in `mbist` 1.352% at 662.6 mW (top) and 0.182% at 81.0 mW (slab) | sign-off power and ir; `make power-split mbist-drop` |
| scan | chains within 10% at every level; spare flops on no chain and listed by `make check-scan`; the scan map on the final netlists | slab 334 to 335 flops; full chains 3,634 to 3,682 (1.30%), 29,240 flops; 36 spare flops a slab and 381 in all on no chain, listed; the top's map agrees with the netlist flop by flop | `make check-scan` |
| reset, SLVT, floorplans | `check-reset`, `check-slvt`, `check-floorplan` and `check-top-floorplan` pass | all pass; SLVT 1.85% slab, 10.15% top, 3.78% overall | the own checks |
| equivalence | sign-off's equiv and rtl at both levels; own proofs of both final netlists against the RTL with `scan_en` at 0, spares present | equiv and rtl pass at both levels; own proofs of the slab and of the top (slabs as boxes) equivalent | sign-off; `make slab-equiv-final top-equiv` |
| bench | every run of both testbenches on the RTL and the final netlists, `steep` included; coverage at least 90%; mutants within the bars | bench 15 of 15 and gatesim 24 of 24 items at the top, the slab's all passed; lines and branches 100% and 100% (slab), 99.80% and 99.69% (top); mutants 30/30 and 19/20 (slab), 28/30 and 20/20 (top) | sign-off bench, gatesim, coverage, mutants |
| hand-off | `make handoff` passes, with the spare maps among its views | pass: models within 1.05 ps of the routed netlists in 18 of 18 sessions, stand-alone SDC within 0.001 ps, LEF 347 of 347 pins, both levels' pins equal to release 1.3's lists, both spare maps written | handoff-10 |

### Revision B beside release 1.3

| figure | 1.3 (clean-8, the ECO'd top) | revision B (clean-10) | why it moved |
|---|---|---|---|
| slab setup at SS, hold at FF | +47.7, +11.1 ps | +51.7, +10.9 ps | the slab's RTL is 1.3's; its new placement has the spares fixed before the placer, and the paths came out 4 ps shorter |
| top setup at SS, hold at FF | +31.5, +10.4 ps | +35.2, +10.8 ps | a new placement of the RTL with ECO 1 on release 1.3's pins; the routed repair now aims 30 ps high (20 ps before) |
| slab pin skew SS, TT, FF | 10.2, 9.8, 11.0 ps | 8.4, 5.5, 5.9 ps | the trim may give one pad the RVT or SLVT flavour, a step of +7.1 or -4.1 ps at SS, where whole pads of 19.9 ps left 15.4 ps |
| port registers' skew | 37.7 ps | 26.4 ps (slab 9.2 ps) | the new tree; limit 44.4 ps |
| hold cells at the top | 475 (1.2's, kept by the ECO) | 1,462 | the spine's own paths took 850 against 152 on the same RTL without spares and with the placer's pins (run revb-base): 248 on the receive unit's skid-to-head paths at the west port with release 1.3's pins, and pairs such as `u_config` to `u_setup` gates that differ by 5 to 10 ps more than before; not traced further |
| balance pads | 229 | 191 | the new tree |
| worst slew at SS | 259.8 ps at the top (an ECO gate), 258.8 ps in the slab | 173.8 ps at the top, 247.1 ps in the slab | no ECO gate; the ECO's logic is synthesized with the rest |
| SLVT share | 2.83% slab, 12.93% top | 1.85% slab, 10.15% top | repair chose fewer SLVT cells on the new placements; not examined further |
| placed cells | 12,241 a slab, 29,261 top | 12,754 and 30,868 (12,550 and 30,341 without spares) | the spares, and 309 more cells in the slab and 1,080 in the top, most of them hold cells |
| power in `func` | slab 81.28 mW, top 664.43 mW | slab 81.45 mW, top 665.96 mW | the spares' own 0.52 mW, the slab's tree with 36 more sinks, and the top's own cells |
| scan chains | 3,623 to 3,672 (1.33%) | 3,634 to 3,682 (1.30%) | the same 29,240 flops, stitched anew |

Power in `func`, split from sign-off's instance table (`make power-split`): the slab's 81.45 mW is 50.62 mW of the
16 macros' own Liberty power, 24.00 mW added for them (1.5 mW a macro, for the IR analysis), 1.44 mW in the clock
network, 0.05 mW in the spares and 5.34 mW in the rest of the logic. The top's 665.96 mW is 8 x 81.45 = 651.62 mW of
slabs, 4.30 mW in its clock network, 0.13 mW in its spares and 9.92 mW in its other cells. The power figure counts
the whole run of the bench's workload at TT, each slab at the power of its own run, and the macros with their adder.

## Targets and measured results

Every figure below is of revision B from run clean-10, where its row names clean-10. A row that names clean-3 (release
1.0.1, commit b34e510) is a figure that no later release could change: the outline and pins are frozen.

| target (specification) | limit | measured | run |
|---|---|---|---|
| clock, slab | 1.125 GHz (888.8 ps), setup at SS, hold at FF | setup +51.7 ps at SS, hold +10.9 ps at FF | clean-10, slab sign-off |
| clock, top | as above, in `func`, `mbist` and `shift` | setup +35.2 ps at SS, hold +10.8 ps at FF (+28.6 ps at SS, +17.2 ps at TT), the slabs timed by their views | clean-10, top sign-off |
| clock, flat (top with its eight slab netlists) | as above, every mode at SS, TT and FF | setup +35.3 ps at SS, hold +10.9 ps at FF, no violating endpoint in any mode; hold through the slab pins +98.8 ps at SS, +43.1 ps at FF | clean-10, `make flat-timing` |
| slab clock pins (the slab's hold budget) | within 15 ps; pin skew and the derates on two slab trees within the slab's 40 ps | 8.4, 5.5 and 5.9 ps at SS, TT and FF; budget 29.1 ps at SS and 18.0 ps at FF | clean-10, `make top-tree-report` |
| `scan_en` in `shift` (10 ns) | setup and hold met, top pin 2.5 ns | setup at SS: slab +5,286.9 ps, top +6,247.1 ps, flat +6,258.3 ps; hold at FF: slab +33.4 ps, top +36.3 ps, flat +30.9 ps; no endpoint misses | clean-10, `make scan-enable-timing` |
| steep ray flag | bit 32 of every result word as the interface specification gives it | run `steep` passes on the RTL, and on both final netlists from four start states | clean-10, sign-off bench and gatesim |
| throughput | one segment every 4 cycles | 4 cycles per segment | clean-10, bench `workload` |
| slab latency | at most 18 cycles | 17 | clean-10, slab bench `workload` |
| result latency | at most 160 cycles | 155 | clean-10, top bench `workload` |
| brick load | 8,192 cycles | 8,192 | clean-10, top bench `workload` |
| MBIST | at most 12,000 cycles, on RTL and netlist | 10,292 on the RTL; the gate-level run `final/test=mbist` passed from four start states | clean-10, bench `mbist` and gatesim |
| SRAM macros | 128 | 128 (16 per slab, 8 slabs) | design |
| placed cells | about 206,000 (estimate) | 132,900 (12,754 per slab, 30,868 top), 65% of the estimate | clean-10, `make check-slvt` |
| cell ceilings | slab 24,000, top 44,000 | 12,754 and 30,868 placed | clean-10, sign-off size |
| die area | slab at most 24,128 um2, top at most 251,093 um2 | 24,127.7 and 251,092.2 um2 | clean-10, sign-off figures |
| SLVT share | at most 32% | 1.85% slab, 10.15% top, 3.78% overall | clean-10, `make check-slvt` |
| channels and corridors | at most 12 um | channels 9.98 to 10.03 um, corridors 10.03 and 9.98 um, die 1,331 x 189 um (7.06:1) | clean-3, `make check-top-floorplan`; outline frozen since |
| static IR drop, slab | 0.5% per rail, in `func` and `mbist` | func 0.180% VDD, 0.156% VSS at 81.5 mW; mbist 0.182% at 81.0 mW | clean-10, slab sign-off and `make mbist-drop` |
| static IR drop, top | 2.0% per rail, in `func` and `mbist` | func 1.362% VDD, 0.958% VSS at 666.0 mW; mbist 1.352% at 662.6 mW | clean-10, top sign-off and `make mbist-drop` |
| slew, capacitance, fanout | Liberty's limits (320 ps at SS) | worst slew 173.8 ps at the top and 247.1 ps in the slab; capacitance 7.0 of 23.0 fF at the top | clean-10, sign-off electrical |
| scan chains | 8, within 10% | slab 334 to 335 flops, full chains 3,634 to 3,682 (1.30%), chain map held against the final netlists | clean-10, `make check-scan` |
| reset | no control output unknown after reset | none unknown in the RTL and in both final netlists | clean-10, `make check-reset` |
| coverage | 90% lines and branches | slab 100% and 100%, top 99.80% and 99.69% | clean-10 |
| mutants | 85% of all, 70% of control | slab 30/30 and 19/20, top 28/30 and 20/20 | clean-10, sign-off mutants; survivors in the design review |
| equivalence | final netlists equal to the RTL | slab, and the top with its slabs as boxes, equal with `scan_en` at 0 | clean-10, `make slab-equiv-final top-equiv` |

The drop in `mbist` is judged in every `make signoff` by sign-off's power and drop checks run once more on each
configuration with its `mbist` power mode and workload (`make mbist-drop`).

## History

### Release 1.3

Release 1.3 is commit 23fb322, tagged `v1.3`, built as commit edc0ad9 (run clean-8, 164 minutes at `THREADS=8`). It
added ECO 1, the steep ray flag, as a scripted functional ECO on release 1.2's routed top: 109 cells added, 1 removed,
397 nets rerouted, the base layout kept under sign-off's frozen check, and the ECO's time 9 min 54 s. The slab was
release 1.2's. Its record is `runs/eco1.rst` and `runs/release_1_3.rst` of that commit.

```
commit edc0ad9
SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS drr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
SIGNOFF PASS drr_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
failed steps: none
```

### Release 1.2

Release 1.2 is commit d745679, tagged `v1.2`. It mends the top's clock tree at its causes: the slab clock pins are back
within the 15 ps that the slab's hold budget assumes, the balance pads and the tree's latency are below release 1.0.1's,
and the top's hold cells fell from 1,218 to 475. The slab, the RTL, the testbenches, the port budgets, the
uncertainties, the derates and the locked limits are unchanged. One clean `make signoff` from a fresh clone with an
empty build folder (run clean-6, commit 1d7a9b5, 60 minutes at `THREADS=8`) rebuilt both levels from RTL to GDS and
ended with:

```
commit 1d7a9b5
wall time 59 min
SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS drr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
mbist drr_slab: power 80.8 mW, static drop 0.180% (1.26 mV); power pass, ir pass
mbist drr_top: power 661.1 mW, static drop 1.253% (8.77 mV); power pass, ir pass
failed steps: none
```

Flat timing of the top with its eight slab netlists met setup and hold in every mode at every corner, hold through the
slab pins was read at SS as well as FF, sign-off's power and drop checks passed in `mbist` at both levels, and every own
check passed (scan, reset, SLVT, both floorplans and both equivalence proofs). `make handoff` then ran in the same build
folder, and every hand-off check passed (run handoff-6). The record `runs/release_1_2.rst` gives the summary, the flat
timing table, the tree report and the hold report.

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


### Releases 1.1, 1.0.1 and 1.0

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

Closed in revision B: ECO 1 is in the RTL and both levels are rebuilt from it; both levels carry spare cells, checked
from the routed DEF by `make check-spares` and handed over as spare maps; the slab pin skew is 5.6 to 8.8 ps; the
worst slew at the top is no longer on an ECO gate; the pins of both levels are held to lists written from release
1.3's abstracts. Closed in 1.3: ECO 1 as a scripted functional ECO on the routed top. Closed in 1.2: the slab pin skew
and the slab hold budget, the balance pads and the tree's latency, the top's hold cells halved again, and the drop in
`mbist` in every `make signoff`. Closed in 1.1: the top's hold cells halved, hold at FF widened. Closed in 1.0.1:
`scan_en` timed in `shift` at both levels and flat, and models with an arc on every port path of every mode. Closed in
1.0: the top's scan-enable slew, the hold spent on scan hops, the west port's setup that only sign-off saw, and the
hand-off views and maps.

Open or not run:

- **The top's power in `func` is 665.96 mW against the revision's 665.9 mW** (release 1.3's 664.43 mW plus 1.5 mW;
  row `revision-b-power-top` in `signoff/pending`). Each slab is 0.17 mW above 1.3's (its spares' own 0.049 mW and a
  clock tree with 36 more sinks), and the top's own cells 0.20 mW (its spares' 0.13 mW, and more hold cells). No
  attempt to cut it has been made: the next ones are the spare flops on the leaf of a clock gate that is idle in
  `func`, and the top's hold cells below. The sign-off limits on power and drop hold with wide margins.
- The top has 1,462 hold cells against release 1.2's 475, 850 of them on the spine's own paths (152 on the same RTL
  without spares, run revb-base). The clock pairs that take them differ by 10 to 18 ps more than before; the cause
  was traced to the spare flops in the taps' trees (run revb-top-2) and only partly removed by hanging them from leaves
  after the tree (revb-top-3).
- The first release build of revision B (run clean-9, commit 936ed00) signed off both levels but failed two own
  steps: the power split, which counted the top's slabs as zero, and the pin check, since the pin placer had moved
  335 of the top's pins for the netlist with ECO 1. Both are fixed, and clean-10 is the build of record
  (`runs/revision_b.rst`).
- Sign-off lists no `[[allow]]` for the spares' constant outputs: it finds none, as no net leaves a spare, and an entry
  that matches no finding fails its structure check (run revb-slab-signoff-1).
- A metal-only ECO on the spares, the used-spare state in the spare map, and sign-off's frozen check with
  `base_layers` kept belong to the next release.
- The top's SLVT share (8.28%) was only reported.
- Hold pads are not shared between clock groups that lie together.
- The slab pin skew rests on a trim after detailed routing; the trunk's routes share the spine's M6 with its buses. A
  trunk on its own tracks was not built.
- The cone comparison's and the flag mutants' self-tests need an ECO's patch, so they left CI with ECO 1; the
  base-figures self-test stays.
- ATPG and fault coverage, crosstalk, and SRAM timing beyond the macro's typical view (every SRAM figure is an
  estimate on that view) were not run. MBIST ran only against the testbench's SRAM model.
- The handed-off constraints and views have been read only by the layout tool's timer.
- DRC runs on 510 of the top's 2,546 windows of 10 um and 52 of the slab's 256, as sign-off draws them.

## Hand-off

`make handoff` writes every view of both levels into `build/handoff/`, after `make signoff` in the same build folder,
and calls `make maps` for the integration maps in `build/maps/`. The integration notes (`doc/integration.rst`) give
the contents, the checks, what revision B changes for the integrator and how a metal-only ECO uses the spare maps.

| view | top | slab |
|---|---|---|
| GDS | slabs merged, SRAM cell left empty | SRAM cell left empty |
| LEF abstract | pins, obstructions up to M8, supply pins on M9; pins equal to release 1.3's list | pins equal to release 1.3's list |
| Liberty at SS, TT and FF | port timing against `clk` with the clock tree inside, one model for every mode | the same |
| netlist | routed, with and without supply pins | the same |
| SPEF | per corner | per corner |
| SDC | stand-alone, per mode and corner | the same |
| spare map | every spare's instance, cell, group and place (`drr_top_spares.csv`) | the same (`drr_slab_spares.csv`) |

| check | what it holds | result (handoff-10 on clean-10) |
|---|---|---|
| `make handoff-liberty-check` | each level's model against its routed netlist, every port path in every mode, within 5 ps | pass; 18 of 18 level, mode and corner sessions, largest difference 1.05 ps (the top's `scan_out[2]` in `shift` at SS) |
| `make handoff-sdc-check` | stand-alone constraints against the project's, every endpoint and port, within 0.1 ps | pass; 18 sessions, largest difference 0.001 ps |
| `make handoff-lef-check` | the abstract read back into an empty floorplan, pins and layers against the routed DEF, and both levels' abstracts against release 1.3's pin lists | pass; 347 of 347 pins, signal pins on M4 to M6, VDD and VSS on M9; both levels equal to their lists |
| `make handoff-selftest` | each check fails on a bad view | pass; every bad view failed its check, a pin moved 0.108 um against the list too |
| `make check-spares` | the spare maps from the routed DEFs | pass at both levels, as in the targets table |

## Running it

```
make ci          # the test command: model tests, benches, coverage and mutants at both levels, both levels' flow
                 # through placement with the floorplan checks, the slab's equivalence proof, early sign-off of
                 # both levels, the scan, reset, SLVT and spare checks on the placed layouts, and every own check's
                 # bad-input run
make signoff     # both levels to GDS, both whole sign-off runs, the drop in mbist, flat timing, hold at the slab
                 # pins, the paths from scan_en, the power split and the own checks, the spare and pin checks among
                 # them (outside CI)
make handoff     # views, spare maps and maps of both levels for the integrator, after make signoff
make slab-eco slab-views top-final top-timing top-hold-report top-tree-report flat-timing scan-enable-timing
make mbist-drop maps-slab-hold power-split
make check-scan check-reset check-slvt check-spares check-pins slab-equiv-final top-equiv spares-image
make check-selftest spares-selftest pins-selftest mbist-drop-selftest base-figures-selftest
```

`.ci/run` installs what CI needs and calls `make ci`. The build folder is `build/`. A stage reruns when the content of
its sources or its make settings change, not their dates. A build folder made before the stamps existed is taken in
once with `make stamps-adopt`. Layout runs repeat exactly at a fixed thread count, so give `THREADS=8` as the release
build did.

Required tools: the `signoff` command (the project's sign-off, configured in `signoff/`), and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD (pictures) and KLayout. The
ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, with ECO 1 (locked) |
| `tb/`, `model/`, `tests/cases/` | testbenches, the bit-exact Python model and the vectors it writes (locked) |
| `constraints/` | SDC per level and mode (`func`, `mbist`, `shift`) |
| `flow/` | stage scripts per level, the spare insertion (`flow/spares.tcl`) and check, the ECO scripts (`flow/eco/`), make rules, the project's own checks and the hand-off with its pin lists |
| `tools/` | everything that names a tool: make include, synthesis script, hooks, versions |
| `signoff/` | sign-off configurations (`drr_slab`, `drr_top`), the locked limits and the pending list |
| `doc/` | specification, interface specification, spare cells, ECO 1, design review, integration notes, layout pictures |
| `runs/` | table of runs and a record of each deciding run |
