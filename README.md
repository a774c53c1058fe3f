# Lorne-DRR

Lorne-DRR computes digitally reconstructed radiographs for the 2D/3D registration of an image-guided radiotherapy
processor. A ray-segment packet marches one slice per step along the CT volume's major axis, takes four trilinear
samples in each of eight identical partitions (`drr_slab`, one four-slice slab of a 64 x 64 x 32 brick in 16 SRAM
macros each) and leaves the east end of the row with its summed attenuation, which the thin top (`drr_top`) scales by
the ray's path length. It is built in ASAP7 for one clock of 1.125 GHz.

<img src="doc/images/drr_top_routed.png" alt="Routed top: eight slabs in one row over the spine" width="60%">

## Release 1.3

Release 1.3 is the block with ECO 1, a flag on the results of rays steeper than the specified range. The host keeps
`|dx|` and `|dy|` at most 4096 on every ray, and the result of a steeper ray is not specified (Lorne-DRR interface
specification, section Commands), so the host could not tell it from a good one. Bit 32 of `OUT_RESULT` now marks
it: the bit is 1 when the magnitude of the ray's `dx` or `dy`, as its packet carries them (signed Q2.12), is above
4096, -8192 included. Bits [43:33] stay 0, the scaled sum of a flagged ray stays unspecified, and no other word,
latency, throughput, wait rule, port, pin or pin order changes (Lorne-DRR design specification, section Steep ray
flag (ECO 1); interface specification, section Output words; integration notes, section ECO 1). A 1.2 part sends the
bit as 0.

The change is built as a functional ECO on release 1.2's routed top, as it would be after sign-off. The frozen RTL,
testbenches, scripts and make settings are those of v1.2, so make still rebuilds release 1.2's databases, and the
slab does not change. The patches in `eco/eco1/` (RTL, model, testbench, cases) are applied to copies in the build
folder. The patched top is synthesized with the base top's settings, and its netlist is the reference of every
equivalence check. A scripted stage (`make eco-layout`, `flow/eco/`) takes the base top's routed database and the
parasitics that sign-off extracts from it, copies the changed registers' fan-in cones from the patched netlist,
sweeps the dead gate, places only the new cells with every start cell held, makes the new flops scan flops on the
chains at the east end, routes the touched nets while every other net keeps its wire, repairs the new logic on
extracted wires, fills and writes the GDS. Its sign-off configuration, `drr_top_eco1`, includes drr_top's locked
limits unchanged, and its `[frozen]` table keeps ports, pins, pin order, outline, placement and clock tree against the
base top's routed database, with the 60 new clock sinks and the one removed gate as its exceptions. The plan, its
steps, its frozen table and its targets are in Lorne-DRR ECO 1 (`doc/eco1.rst`), the findings of the plan's review in
the design review (rows E1 to E14), and the run in `runs/eco1.rst`.

<img src="doc/images/drr_top_eco1_east.png" alt="East end of the ECO'd top, x 1030 to 1200 um, y 0 to 28 um: the ECO's 109 cells in red among the frozen cells" width="90%">

The east end of the ECO'd top (x 1,030 to 1,200 um, y 0 to 28 um), with the ECO's 109 cells in red among the frozen
cells of the path scale, the result FIFO and the output unit (`make eco-image`, run clean-8).

One clean `make signoff` from a fresh clone with an empty build folder (run clean-8, commit edc0ad9, 164 minutes at
`THREADS=8`, with a CI trial and a run of the ECO's stages on another build folder beside it for part of the time) built
the slab, the base top and the ECO'd top from RTL to GDS, ran the three whole sign-off runs and every own check, and
ended with (the flat timing tables and the scan_en lines of the summary are in `runs/release_1_3.rst`):

```
commit edc0ad9
wall time 164 min
SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
SIGNOFF PASS drr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
SIGNOFF PASS drr_top_eco1: 30 passed; not applicable: antenna, rebuilt, faults, record
PASS drr_slab: 14 figures equal the release build's
PASS drr_top: 16 figures equal the release build's
mbist drr_slab: power 80.8 mW, static drop 0.180% (1.26 mV); power pass, ir pass
mbist drr_top: power 661.1 mW, static drop 1.253% (8.77 mV); power pass, ir pass
mbist drr_top_eco1: power 661.1 mW, static drop 1.253% (8.77 mV); power pass, ir pass
eco: 106 cells added, 1 removed
eco: 109 cells added, 1 removed, 117 s
FLAG MUTANTS PASS: 53 of 53 killed, the clean copy passes 12 runs
failed steps: none
```

The two PASS lines after the verdicts are `make base-figures`: the base build's sign-off figures of both levels
against release 1.2's clean-6 (`runs/reports/signoff_clean6.csv`).

`make handoff` then ran in the same build folder and handed over the ECO'd top with the 1.2 slab, and every hand-off
check passed (run handoff-8, 3 minutes); the ECO'd top's LEF equals the one written from the base top line for line. The
tag `v1.3` is on the commit that brings this page to 1.3. The commits after edc0ad9 change only `.ci/run` (GNU patch
installed where missing), documents, run records, pictures and this page, none of which a stage reads; a CI trial on the
last of them that touches `.ci/run` passed (run ci-try-9, 7 of 7, 20 minutes). The record `runs/release_1_3.rst` gives
the summary and the reports of the release build, and `runs/eco1.rst` the ECO's run.

### ECO 1 against its targets

Every figure is from run clean-8 unless its row says otherwise.

| figure | target | measured | run |
|---|---|---|---|
| frozen | sign-off's frozen check passes with ports, pins, pin order, outline, placement and clock tree kept, every except with its reason | pass (7 of 7 items); excepted: the 60 new registers (new clock sinks) and `_30684_`, the gate that the patch leaves without a load | drr_top_eco1 sign-off |
| cells added, removed, resized | at most 1.5 x 106 = 159, the changed logic of the patched synthesis (60 registers, 46 gates) | 110: 109 added (the 106 of the cones, 3 repair buffers), 1 removed, 0 resized; each listed in `build/eco1/reports/eco_cells.rpt` and `runs/eco1.rst` | sign-off's frozen figures, goal `cells_changed` |
| start cells moved | none but those the ECO resized | 0 moved, 0 resized | goal `cells_moved_not_resized` |
| nets rerouted | at most 500, set before the first ECO run from the 385 nets that the patch touches; no trunk, slab pin chain or spine bus net | 397; no clock trunk, root or pad net and no slab pin chain or spine bus net among them, and every trunk segment has the wire length, vias and layers of release 1.2's | goal `nets_rerouted`; `make eco-tree-report` |
| top sign-off of `drr_top_eco1`, every mode | SIGNOFF PASS; setup at SS at least +25 ps, hold at FF at least +5 ps | SIGNOFF PASS, 30 checks; setup +31.5 ps at SS, hold +10.4 ps at FF (+28.7 ps at SS, +16.7 ps at TT) | drr_top_eco1 sign-off |
| flat timing, ECO'd top with the eight slab netlists | met in every mode at SS, TT and FF; hold at the slab pins read at SS and FF | setup +33.6 ps at SS, hold +10.6 ps at FF, no violating endpoint; hold through the slab pins +111.7 ps at SS, +34.0 ps at FF | `make eco-flat-timing eco-slab-hold` |
| slab pin skew, slab hold budget | within 15 ps at every corner; within 40 ps at SS and FF | 10.2, 9.8 and 11.0 ps at SS, TT and FF; 31.4 ps at SS, 23.4 ps at FF | `make eco-tree-report` |
| top power in `func`, drop | at most 664.9 mW; the drop in `func` and `mbist` within the limits | 664.43 mW (1.2: 664.39 mW); drop in `func` 1.254% (limit 2.0%); in `mbist` 1.253% at 661.1 mW | drr_top_eco1 sign-off; `make mbist-drop` |
| scan | every new flop on a chain, the chains within 10% of each other; check and scan map on the ECO'd netlist | the 60 new flops on all eight chains (17, 7 and six on each of the others); 29,240 flops, chains 3,623 to 3,672 (1.33%); scan map agrees flop by flop and latch by latch; every chain shifted | `make eco-checks` (`check-scan`) |
| reset | no control output unknown after reset | none unknown in the patched RTL and the ECO'd netlist; 9 stages, ports ready after 9 edges | `make eco-checks` (`check-reset`) |
| equivalence | sign-off's equiv and rtl against the patched RTL; own proof of the ECO'd netlist with `scan_en` at 0 | equiv 6 of 6, rtl 7 of 7; own proof: equivalent | drr_top_eco1 sign-off; `make eco-equiv` |
| bench | patched testbench passes on the patched RTL and the ECO'd netlist; coverage at least 90%; mutants within the bars, every mutant in the new logic killed | sign-off's bench on the patched RTL (15 of 15 items) and gatesim on the ECO'd netlist (24 of 24); lines 99.80%, branches 99.69%; mutants 28/30 and 20/20 of control (none of the 50 drawn names a flag signal, FIFO bit 45 or result bit 32); the patch's own 53 mutants all killed | drr_top_eco1 sign-off; `make eco-flag-mutants` |
| ECO time | under 30 minutes at `THREADS=8`, from the base top's routed database to its GDS | 9 min 54 s: sign-off's extraction of the base top 7 min 12 s, the patched copies, their synthesis and the cones 13 s, the ECO stage 1 min 57 s, fill and GDS 24 s. The base top's own layout, synthesis to GDS, took 2 min 3 s in the same run | clean-8, file times and the ECO's log |
| base | the base build's sign-off figures of both levels equal clean-6's | equal: 14 slab and 16 top figures | `make base-figures` |

## Targets and measured results (the ECO'd top)

Every figure below is of release 1.3: the ECO'd top (`drr_top_eco1`) with the 1.2 slab, from the release build
clean-8 at commit edc0ad9, where its row names clean-8. A row that names clean-3 (release 1.0.1, commit b34e510) is a
figure that neither release 1.2 nor ECO 1 can change: the outline and pins are frozen, and the slab's sign-off
figures in clean-8 equal clean-6's, which equalled clean-3's.

| target (specification) | limit | measured | run |
|---|---|---|---|
| clock, slab | 1.125 GHz (888.8 ps), setup at SS, hold at FF | setup +47.7 ps at SS, hold +11.1 ps at FF | clean-8, slab sign-off |
| clock, top | as above, in `func`, `mbist` and `shift` | setup +31.5 ps at SS, hold +10.4 ps at FF (+28.7 ps at SS, +16.7 ps at TT), the slabs timed by their views | clean-8, drr_top_eco1 sign-off |
| clock, flat (top with its eight slab netlists) | as above, every mode at SS, TT and FF | setup +33.6 ps at SS, hold +10.6 ps at FF, no violating endpoint | clean-8, `make eco-flat-timing` |
| slab clock pins (the slab's hold budget) | within 15 ps; pin skew and the derates on two slab trees within the slab's 40 ps | 10.2, 9.8 and 11.0 ps at SS, TT and FF; budget 31.4 ps at SS and 23.4 ps at FF; flat hold through the slab pins +111.7 ps at SS, +34.0 ps at FF | clean-8, `make eco-tree-report eco-slab-hold` |
| `scan_en` in `shift` (10 ns) | setup and hold met, top pin 2.5 ns | setup at SS: slab +4,975.5 ps, top +5,930.7 ps, flat +5,937.5 ps; hold at FF: slab +26.9 ps, top +33.3 ps, flat +28.0 ps; no endpoint misses | clean-8, `make eco-scan-enable-timing`; sign-off slack in `shift` |
| steep ray flag (ECO 1) | bit 32 of every result word as the interface specification gives it | every result of run `steep` checked: slopes at -8192, -4097, -4096, -1, 0, 4095, 4096, 4097 and 8191, one at a time and both; flags interleaved through a full FIFO with the east port stalled; reset in mid-render. Run `steep` passes on the patched RTL, its synthesis and the ECO'd netlist, the last two from four start states | clean-8, drr_top_eco1 sign-off bench and gatesim |
| throughput | one segment every 4 cycles | 4 cycles per segment | clean-8, drr_top_eco1 bench `workload` |
| slab latency | at most 18 cycles | 17 | clean-8, slab bench `workload` |
| result latency | at most 160 cycles | 155 | clean-8, drr_top_eco1 bench `workload` |
| brick load | 8,192 cycles | 8,192 | clean-8, drr_top_eco1 bench `workload` |
| MBIST | at most 12,000 cycles, on RTL and netlist | 10,292 on the patched RTL; the gate-level run `final/test=mbist` on the ECO'd netlist passed from four start states | clean-8, drr_top_eco1 bench `mbist` and gatesim |
| SRAM macros | 128 | 128 (16 per slab, 8 slabs) | design |
| placed cells | about 206,000 (estimate) | 127,189 (12,241 per slab, 29,261 top), 62% of the estimate | clean-8, `make eco-checks` (`check-slvt`) |
| cell ceilings | slab 24,000, top 44,000 | 12,241 and 29,261 placed | clean-8, sign-off size |
| die area | slab at most 24,128 um2, top at most 251,093 um2 | 24,127.7 and 251,092.2 um2 | clean-8, sign-off figures |
| SLVT share | at most 32% | 2.83% slab, 12.93% top, 5.15% overall | clean-8, `make eco-checks` (`check-slvt`) |
| channels and corridors | at most 12 um | channels 9.98 to 10.03 um, corridors 10.03 and 9.98 um, die 1,331 x 189 um (7.06:1) | clean-3, `make check-top-floorplan`; outline frozen since |
| static IR drop, slab | 0.5% per rail, in `func` and `mbist` | func 0.161% VDD, 0.178% VSS at 81.3 mW; mbist 0.162% and 0.180% at 80.8 mW | clean-8, slab sign-off and `make mbist-drop` |
| static IR drop, top | 2.0% per rail, in `func` and `mbist` | func 1.254% VDD, 0.956% VSS at 664.4 mW; mbist 1.253% and 0.955% at 661.1 mW | clean-8, drr_top_eco1 sign-off and `make mbist-drop` |
| slew, capacitance, fanout | Liberty's limits (320 ps at SS) | worst slew 259.8 ps at the top (an ECO gate's input) and 258.8 ps in the slab; capacitance 10.1 of 23.0 fF | clean-8, sign-off electrical |
| scan chains | 8, within 10% | slab 334 to 335 flops, full chains 3,623 to 3,672 (1.33%), chain map held against the ECO'd netlist | clean-8, `make eco-checks` (`check-scan`) |
| reset | no control output unknown after reset | none unknown in the patched RTL and in both final netlists; 9 stages, ports ready after 9 edges | clean-8, `make eco-checks` (`check-reset`) |
| coverage | 90% lines and branches | slab 100% and 100%, top 99.80% and 99.69% | clean-8 |
| mutants | 85% of all, 70% of control | slab 30/30 and 19/20 (29/30 in clean-3), top 28/30 and 20/20; the ECO's own 53 mutants of its new lines all killed | clean-8, sign-off mutants and `make eco-flag-mutants`; survivors in the design review |
| equivalence | final netlists equal to the RTL | slab, and the ECO'd top (slabs as boxes) against the patched RTL, equal with `scan_en` at 0 | clean-8, `make eco-equiv` |

The drop in `mbist` is judged in every `make signoff` by sign-off's power and drop checks run once more on each
configuration with its `mbist` power mode and workload (`make mbist-drop`). In `mbist` the top counts each slab with
the power of the slab's own whole run, as in `func`.

## History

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

Closed in 1.3: ECO 1 is in the ECO'd top, built as a scripted functional ECO on release 1.2's routed top from the
patches in `eco/eco1/`, with every target of the table above met in one clean build (clean-8); the base build gives
release 1.2's sign-off figures at both levels; `make signoff` builds and judges all three configurations, and `make
handoff` hands over the ECO'd top. Closed in 1.2: the slab pin skew within its 15 ps at every corner and the slab hold
budget within its 40 ps, the balance pads and the tree's latency below release 1.0.1's, the top's hold cells and their
area more than halved again, and the drop in `mbist` measured at both levels in every `make signoff`. Closed in 1.1:
the top's hold cells halved, their area more than halved, hold at FF widened. Closed in 1.0.1: `scan_en` timed in
`shift` at both levels and flat, its hold met by the tree's root delay, and both levels' models with an arc on every
port path of every mode. Closed in 1.0: the top's scan-enable slew (`runs/drr_top_scan_enable.rst`), the hold spent on
scan hops (`runs/drr_top_hold_structure.rst`), the west port's setup that only sign-off saw
(`runs/drr_top_closure.rst`), and the hand-off views and maps. `signoff/pending` holds no row.

Open or not run:

- The base has no spare cells, so ECO 1 changes every layer from the cells up; a metal-only ECO is not possible on
  this layout. Spare cells were not added.
- The ECO's new wires beside the east end of the clock trunk add 0.8 and 1.7 fF to two trunk segments, and taps 6 and
  7 arrive 2.6 and 1.5 ps later at SS; the slab pin skew stays within its target (10.2 ps at SS against 11.3 ps in
  1.2). The router gave no way to keep neighbours' new wires off a held net's tracks.
- The port registers' skew in sign-off rose from 30.8 ps (1.2) to 37.7 ps (limit 44.4 ps) on the ECO'd top. The 60
  new sinks at the east end join the arrivals that the figure is read against; the cause was not traced further.
- The worst slew at the top is now at an ECO gate's input (`eco1_30632/A3`, 259.8 ps at SS, limit 320 ps; 196.5 ps
  on the base top in clean-8). The ECO's repair fixes slew only above the limit.
- The mutants of the ECO's new lines (`make eco-flag-mutants`, 53 of 53 killed) run in `make signoff`; the check's own
  bad-input run (`make eco-flag-mutants-selftest`, 17 minutes) is in neither `make signoff` nor CI. It ran on the
  release build's folder after `make signoff` (run flag-selftest-8) and failed as it should: 22 of the 53 mutants
  survive the frozen workload run alone.
- The top's SLVT share rose from 7.59% to 12.96% of its cells in 1.2 (12.93% after the ECO; limit 32%; 5.15%
  overall). Why repair on the new tree chose more SLVT cells was not examined.
- Hold pads are not shared between clock groups that lie together (in release 1.0 the spine's own paths carried
  1,365 of 2,233 hold buffers; in 1.2, 77 of the top's 475 hold cells sit behind the spine's own drivers).
- The slab pin skew rests on a trim after detailed routing: the trunk's routes share the spine's M6 with its buses
  and came out 21.7 to 33.2 ps apart at SS before any trim (runs tree-before to tree-12). A trunk route held to its own
  tracks was not built.
- The FIFO's 50 clock gates still take most of the balance pads (127 of 229), one chain a gate, because its read gate
  is the latest group of tap 6 and the others differ by up to 18 ps.
- The slab registers' mean arrival lies 10.9 ps before the top registers' at SS (6.4 ps at FF); the tree is balanced
  at FF one pad at a time.
- The weak logic cells of the dont-use list (`*xp*`, `*x1p*` but for the hold-delay cells) were not tried.
- ATPG and fault coverage, crosstalk, and SRAM timing beyond the macro's typical view (every SRAM figure is an
  estimate on that view) were not run.
- MBIST against a real failing macro: only the testbench's SRAM model can inject a fault.
- Each model's clock-to-output arcs need the block's 5% cell derates on its instance. The handed-off constraints and
  views have been read only by the layout tool's timer.
- DRC runs on 510 of the top's 2,546 windows of 10 um and 52 of the slab's 256, as sign-off draws them.

## Hand-off

`make handoff` writes every view of both levels into `build/handoff/`, after `make signoff` in the same build folder,
and calls `make maps` for the integration maps in `build/maps/`. From release 1.3 on it hands over the ECO'd top
(`build/eco1`) with the 1.2 slab; `HANDOFF_TOP_BUILD=build/drr_top` hands over the base top. The integration notes
(`doc/integration.rst`) give the contents, the checks and what ECO 1 changes for the integrator: one result bit and
the top's timing views, no pin.

| view | top | slab |
|---|---|---|
| GDS | slabs merged, SRAM cell left empty | SRAM cell left empty |
| LEF abstract | pins, obstructions up to M8, supply pins on M9; equal to release 1.2's | as written for the top's flow |
| Liberty at SS, TT and FF | port timing against `clk` with the clock tree inside, one model for every mode | the same |
| netlist | routed, with and without supply pins | the same |
| SPEF | per corner | per corner |
| SDC | stand-alone, per mode and corner | the same |

| check | what it holds | result (handoff-8 on clean-8) |
|---|---|---|
| `make handoff-liberty-check` | each level's model against its routed netlist, every port path in every mode, within 5 ps | pass; 18 of 18 level, mode and corner sessions, largest difference 1.16 ps (the ECO'd top's `m_axis_tdata[39]` at SS) |
| `make handoff-sdc-check` | stand-alone constraints against the project's, every endpoint and port, within 0.1 ps | pass; 18 sessions, largest difference 0.0010 ps |
| `make handoff-lef-check` | the abstract read back into an empty floorplan, pins and layers against the routed DEF, and compared with the abstract written from release 1.2's top | pass; 347 of 347 pins, signal pins on M4 to M6, VDD and VSS on M9; the ECO'd top's abstract equals the base's line for line |
| `make handoff-selftest` | each check fails on a bad view | pass; every bad view failed its check, a moved pin in the LEF comparison too |
| `make check-scan` | the scan map against the routed netlist, every chain shifted in simulation | pass on the ECO'd netlist (clean-8, `make eco-checks`); 8 chains agree flop by flop and latch by latch |

## Running it

```
make ci          # the test command: model tests, benches, coverage and mutants at both levels and of the ECO'd top,
                 # both levels' flow through placement with the floorplan checks, the slab's equivalence proof,
                 # early sign-off of both levels, the scan, reset and SLVT checks on the placed layouts, and every
                 # own check's bad-input run
make signoff     # every level to GDS, the ECO on the routed top, the three whole sign-off runs, the drop in mbist,
                 # flat timing, hold at the slab pins, the paths from scan_en and the own checks, on the base and on
                 # the ECO'd top (outside CI)
make handoff     # views and maps of the ECO'd top and the slab for the integrator, after make signoff
make slab-eco slab-views top-final top-timing top-hold-report top-tree-report flat-timing scan-enable-timing
make mbist-drop maps-slab-hold
make check-scan check-reset check-slvt slab-equiv-final top-equiv
make eco-sources eco-synth eco-cones eco-layout eco-final eco-timing eco-hold-report eco-tree-report eco-signoff
make eco-flat-timing eco-slab-hold eco-scan-enable-timing eco-checks eco-equiv eco-flag-mutants base-figures
make eco-cones-selftest eco-flag-mutants-selftest base-figures-selftest eco-image
```

`.ci/run` installs what CI needs and calls `make ci`. The build folder is `build/`; the ECO's copies, databases and
reports are in `build/eco1/`. A stage reruns when the content of its sources or its make settings change, not their
dates. A build folder made before the stamps existed is taken in once with `make stamps-adopt`. Layout runs repeat
exactly at a fixed thread count, so give `THREADS=8` as the release build did.

Required tools: the `signoff` command (the project's sign-off, configured in `signoff/`), and the synthesis, layout,
simulation and equivalence tools named in `tools/README.rst`, with Verilator, OpenROAD (pictures), KLayout and GNU
patch. The ASAP7 platform is read in place from `$FLOW_HOME/platforms/asap7`.

## Where things are

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file (release 1.2's, frozen) |
| `tb/`, `model/`, `tests/cases/` | testbenches, the bit-exact Python model and the vectors it writes (frozen) |
| `eco/eco1/` | ECO 1's patches to the RTL, model, testbench and cases, and its new bench runs |
| `constraints/` | SDC per level and mode (`func`, `mbist`, `shift`) |
| `flow/` | stage scripts per level and for the ECO (`flow/eco/`), make rules, the project's own checks and the hand-off |
| `tools/` | everything that names a tool: make include, synthesis script, hooks, versions |
| `signoff/` | sign-off configurations (`drr_slab`, `drr_top`, `drr_top_eco1`), the locked limits and the pending list |
| `doc/` | specification, interface specification, ECO 1, design review, integration notes, layout pictures |
| `runs/` | table of runs and a record of each deciding run |
