run,date,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slab-synth-1,2026-12-21,synthesis,-43.9,-530.6,,,,12555.7
slab-place-1,2026-12-21,placement,13.0,0.0,16.5,0.099,not routed,13041.0
top-synth-1,2026-12-21,synthesis,,,,,,4569.1
top-synth-2,2026-12-21,synthesis,-87.5,-5348.5,,,,3476.8
top-place-1,2026-12-21,placement,-78.8,-331.9,32.5,0.087,not routed,4473.9
top-place-2,2026-12-21,placement,-124.8,-4757.4,31.4,0.087,not routed,4477.5
slab-place-2,2026-12-21,placement,10.2,0.0,15.7,0.099,not routed,13041.5
top-place-3,2026-12-21,placement,-68.6,-230.6,24.0,0.090,not routed,4448.3
slab-place-3,2026-12-21,placement,35.5,0.0,16.2,0.100,not routed,13088.4
top-place-4,2026-12-21,placement,-68.6,-177.5,24.0,0.090,not routed,4447.8
top-place-5,2026-12-21,placement,20.7,0.0,23.2,0.090,not routed,4481.3
top-place-6,2026-12-21,placement,30.5,0.0,26.3,0.090,not routed,4603.6
top-place-7,2026-12-21,placement,14.2,0.0,31.7,0.090,not routed,4600.7
slab-place-4,2026-12-21,placement,4.5,0.0,17.1,0.098,not routed,13092.1
top-place-8,2026-12-21,placement,23.5,0.0,31.3,0.090,not routed,4606.1
top-cts-1,2026-12-21,clock tree,-10.8,-21.2,0.1,,not routed,
top-route-1,2026-12-21,routing,38.4,0.0,3.9,0,0,5328.8
top-cts-2,2026-12-21,clock tree,9.9,0.0,4.5,,not routed,
top-route-2,2026-12-21,routing,31.8,0.0,2.6,0,0,5245.7
slab-cts-1,2026-12-21,clock tree,32.9,0.0,9.5,,not routed,13187.8
slab-route-1,2026-12-21,routing,40.4,0.0,-5.5,0.000,0,13216.3
slab-eco-1,2026-12-21,ECO,40.4,0.0,5.9,0.000,0,13224.9
slab-eco-2,2026-12-21,ECO,40.4,0.0,11.1,0.000,0,13224.4
top-cts-3,2026-12-21,clock tree,9.8,0.0,5.6,,not routed,
top-route-3,2026-12-21,routing,38.2,0.0,3.7,0,0,5293.1
top-route-4,2026-12-21,routing,38.2,0.0,3.7,0,0,5293.1
top-route-5,2026-12-21,routing,31.1,0.0,5.4,0,0,5268.2
top-route-6,2026-12-21,routing,18.9,0.0,0.5,0,0,5175.1
top-route-7,2026-12-21,routing,18.9,0.0,7.3,0,0,5345.7
top-route-8,2026-12-21,routing,38.1,0.0,8.3,0,0,5225.8
top-route-9,2026-12-21,routing,30.4,0.0,8.2,0,0,5248.9
top-route-10,2026-12-21,global route,-33.0,,9.6,0,not routed,
top-route-11,2026-12-21,routing,1.7,0.0,10.2,0,0,5150.3
top-route-12,2026-12-21,routing,23.0,0.0,11.3,0,0,5161.1
top-route-13,2026-12-21,routing,22.5,0.0,11.3,0,0,
top-route-14,2026-12-21,routing,14.1,0.0,11.0,0,0,5186.9
top-route-15,2026-12-21,routing,47.4,0.0,8.7,0,0,
clean-1,2026-12-21,sign-off (make signoff at af8fb1c),51.0,0.0,7.0,0,0,5170.8
clean-2,2026-12-21,sign-off (make signoff at ab51c57),51.0,0.0,7.0,0,0,5170.8
top-mbist-ir-clean2,2026-12-21,drop in mbist on clean-2,,,,,,
scan-enable-1,2026-12-22,paths from scan_en in shift on clean-2 (make scan-enable-timing),,,-8.3,,,
slab-shift-0,2026-12-22,sign-off slack of clean-2's slab with scan_en free in shift,40.4,0.0,-8.8,,,
top-shift-0,2026-12-22,sign-off slack of clean-2's top with scan_en free in shift,51.0,0.0,-3.6,,,
handoff-3,2026-12-22,models with scan_en arcs written on clean-2,,,,,,
model-check-1,2026-12-22,model check in every mode on handoff-3,,,,,,
rc-1,2026-12-22,sign-off (make signoff at 46d5a09 in the working build),38.9,0.0,3.4,0,0,5129.5
clean-3,2026-12-22,sign-off (make signoff at b34e510),38.9,0.0,3.4,0,0,5129.5
maps-3,2026-12-22,make maps on clean-3,,,,,,
handoff-4,2026-12-22,make handoff on clean-3 (at 351359e),,,,,,
model-check-2,2026-12-22,model check and self-test on handoff-4,,,,,,
hold-before,2026-12-22,top route and routed report,34.8,0.0,4.0,0,0,5129.5
hold-route-1,2026-12-22,top route and routed report,14.2,0.0,8.8,0,0,5035.1
hold-route-2,2026-12-22,top route and routed report,29.7,0.0,10.4,0,0,5109.8
hold-route-3,2026-12-22,top route and routed report,29.4,0.0,-3.0,0,0,5072.5
hold-route-5,2026-12-22,top route and routed report,21.0,0.0,10.4,0,0,5090.1
hold-route-6,2026-12-22,top route and routed report,32.2,0.0,10.4,0,0,5068.8
hold-route-7,2026-12-22,top route and routed report,32.9,0.0,10.4,0,0,5036.3
hold-route-8,2026-12-22,top route and routed report,32.5,0.0,10.4,0,0,5019.2
hold-route-9,2026-12-22,top route and routed report,29.9,0.0,11.2,0,0,5044.8
hold-route-10,2026-12-22,top route and routed report,26.2,0.0,11.3,0,0,5012.2
hold-route-11,2026-12-22,top route and routed report,24.1,0.0,8.0,0,0,5056.5
hold-route-12,2026-12-22,top route and routed report,21.3,0.0,8.3,0,0,4993.7
hold-route-13,2026-12-22,top route and routed report,21.4,0.0,11.4,0,0,5080.8
hold-route-14,2026-12-22,top route and routed report,22.1,0.0,1.0,0,0,5025.3
hold-route-12-signoff,2026-12-22,top sign-off (slack clocks electrical) on hold-route-12,29.2,0.0,9.2,,,
clean-4,2026-12-22,make signoff at 7f0a703 (stopped: top clocks failed port skew 44.9 ps),,,,,,
hold-before-power,2026-12-22,signoff --only power on hold-before (top own cells 14.45 mW),,,,,,
clean-5,2026-12-22,sign-off (make signoff at acd3be2),29.2,0.0,9.2,0,0,
handoff-5,2026-12-22,make handoff and hand-off checks on clean-5,,,,,,
tree-before,2026-12-22,release 1.1's top rebuilt from e32bb3d and read with make top-tree-report (pin skew 21.7 ps at SS),,,,,,
tree-1,2026-12-22,top from its clock stage: trunk NDR; path scale on the level-2 branch; shared gate root a tap,,,,,,
tree-2,2026-12-22,top roots from the wire into the tap cell (pin skew 30.4 ps at SS; 1444 hold cells),,,,,,
tree-3,2026-12-22,path scale back on tap 6 (351 pads; 1256 hold cells),,,,,,
tree-4,2026-12-22,no spine root (1411 hold cells),,,,,,
tree-5,2026-12-22,a gate root a unit (276 pads; 1424 hold cells),,,,,,
tree-6,2026-12-22,own gate root for units with 8 gates or more (233 pads; 1166 hold cells),,,,,,
tree-7,2026-12-22,slab pin trim on extracted wires (pin skew 12.2 ps at SS),,,,,,
tree-8,2026-12-22,west inputs' hold left to the routed repair (dropped: 1256 hold cells),,,,,,
tree-9,2026-12-22,far gate roots at their gates (dropped: 1396 hold cells),,,,,,
tree-10,2026-12-22,corridor units on a root of their own (773 hold cells; port_buffers failed on 4 inputs),,,,,,
tree-10-signoff,2026-12-22,top sign-off (slack electrical) on tree-10: electrical failed port_buffers,,,,,,
tree-11,2026-12-22,tree-10 with west hold left to the routed repair (dropped: 1114 hold cells),,,,,,
tree-12,2026-12-22,tree-10 with port buffers and hold-delay cells dont-touch (475 hold cells; pin skew 11.3 ps at SS),35.9,0.0,10.6,,,
tree-12-signoff,2026-12-22,top sign-off (slack clocks electrical sdc power) on tree-12: 664.39 mW,32.1,0.0,10.4,,,
tree-12-flat,2026-12-22,make flat-timing and make maps-slab-hold on tree-12,33.6,0.0,10.6,,,
mbist-drop-12,2026-12-22,make mbist-drop on tree-12: slab 0.180% at 80.8 mW; top 1.253% at 661.1 mW,,,,,,
ci-try-6,2026-12-22,.ci/run on a fresh clone of 1d7a9b5 with an empty HOME: 6 passed in 11 min 52 s,,,,,,
clean-6,2026-12-22,sign-off (make signoff at 1d7a9b5) with mbist drop; 60 min,32.1,0.0,10.4,0,0,
handoff-6,2026-12-22,make handoff and hand-off checks on clean-6,,,,,,
eco-trial-1,2026-12-23,ECO 1 trial: detailed route with nothing held (208 untouched nets rerouted),,,,,,
eco-trial-2,2026-12-23,ECO 1 trial: every untouched net held as a special wire (stopped at pin access DRT-0073),,,,,,
eco-trial-3,2026-12-23,ECO 1 trial: short nets over new cells released (64 violations; 55 touched nets unrouted),,,,,,
eco-trial-4,2026-12-23,ECO 1 trial: held wires as placement blockages; repair and routed repair (110 cells; 62 neighbours rerouted),35.4,0.0,10.6,,0,
eco-trial-5,2026-12-23,ECO 1 trial with the review's fixes (109 added; 1 removed; 92 s),35.2,0.0,10.6,,0,
eco-1,2026-12-23,ECO 1 layout and sign-off without simulation (parasitics failed on 165 unescaped register names),,,,,,
eco-2,2026-12-23,ECO 1 layout and whole sign-off of drr_top_eco1 (goals syntax and record failed; 29 passed),31.5,0.0,10.4,,,
eco-record,2026-12-23,make eco-signoff --record on eco-2's layout: SIGNOFF PASS drr_top_eco1 (30 passed),31.5,0.0,10.4,,,
eco-flag-mutants-1,2026-12-23,make eco-flag-mutants: 53 of 53 killed (15 min); workload alone leaves 22,,,,,,
ci-try-8,2026-12-23,.ci/run on a fresh clone of 6e86d5e with an empty HOME: 7 passed in 20 min 51 s (beside clean-7),,,,,,
clean-7,2026-12-23,make signoff at 6e86d5e: base steps passed; ECO stopped at its first rule (build/eco1 not made),32.1,0.0,10.4,,,
eco-test-7,2026-12-23,ECO stages and own checks at edc0ad9 on clean-7's build folder: all passed; SIGNOFF PASS drr_top_eco1,31.5,0.0,10.4,,0,
clean-8,2026-12-23,sign-off (make signoff at edc0ad9): SIGNOFF PASS drr_slab drr_top drr_top_eco1; 164 min,31.5,0.0,10.4,0,0,
ci-try-9,2026-12-23,.ci/run on a fresh clone of 9916e88 with an empty HOME: 7 passed in 20 min 11 s (beside clean-8),,,,,,
handoff-8,2026-12-23,make handoff and hand-off checks on clean-8 (ECO'd top): all passed; LEF equal to the base's,,,,,,
flag-selftest-8,2026-12-23,make eco-flag-mutants-selftest on clean-8's build folder: failed as expected (22 of 53 survive workload alone; 17 min),,,,,,
ci-try-10,2026-12-23,.ci/run on a fresh clone of 23fb322 (the tagged release page) with an empty HOME: 7 passed in 18 min 1 s,,,,,,
revb-base,2026-12-23,"routed top and slab of revision B's RTL without spares (make slab-views top-final, THREADS=8): top setup +28.8 ps SS, hold +10.9 ps FF, slab pin skew 16.8/14.1/12.6 ps, 601 hold buffers, 246 balance pads",28.8,0.0,10.9,,,5027.3
revb-v13,2026-12-23,"v1.3 rebuilt in a worktree (slab views, base top, the hand-off's base abstract) for the pin lists; an earlier try that built the top before the slab's views stopped at the top's scan-enable hold check",,,,,,
revb-slab-1,2026-12-23,placement with spares whose flop clocks were tied low: stopped on 36 unclocked register pins,,,,,,
revb-slab-2,2026-12-23,"slab with spares, flop clocks on the clock net, routed and its views written: SS setup +46.1 ps, FF hold +11.3 ps in the ECO round",46.1,0.0,11.3,,,
revb-slab-signoff-1,2026-12-23,"sign-off of revb-slab-2: 27 passed, structure failed on an [[allow]] constant_output entry for spare_* that matched no finding; setup +51.7 ps, hold +10.9 ps, 81.45 mW",51.7,0.0,10.9,0,0,2043.6
revb-top-1,2026-12-23,top with spares and each spare group a clock unit under its tap: setup -43.5 ps at SS at global route (floor 30 ps) on the west port's inputs,-43.5,,5.6,,,
revb-top-2,2026-12-23,"end groups of the spine 20 um in from the corridors: routed, setup +19.0 ps SS, hold +10.4 ps FF, pin skew 12.5/11.5/12.2 ps, 1,089 hold buffers (657 on the spine's own paths)",19.0,0.0,10.4,,,
revb-top-3,2026-12-23,"spare flops on the nearest direct leaf after the tree: setup +22.3 ps SS (sign-off timing the same), hold +10.4 ps, pin skew 15.4 ps at SS (the trim's whole pads stop there), 935 hold buffers",22.3,0.0,10.3,,,
revb-top-4,2026-12-23,"trim may give one pad another flavour, routed repair aims 30 ps high: setup +32.3 ps SS, hold +10.4 ps FF, pin skew 5.6/7.0/8.8 ps, 935 hold buffers, 240 balance pads",32.3,0.0,10.4,,,
revb-top-signoff-4,2026-12-23,"whole sign-off of revb-top-4 (own folder, no --record): 28 passed, levels failed on the development slab's report and record on the cell area held to 1.3's within 2%; setup +37.4 ps, hold +10.3 ps, 665.99 mW, drop 1.259%",37.4,0.0,10.3,0,0,5099.1
ci-try-11,2026-12-23,".ci/run on a fresh clone of 5471713 with an empty HOME: 5 passed, ci-checks failed in check-selftest (the scan-enable self-tests on the revised slab: one capture missed a stuck enable at chain 6 position 150); 13 min",,,,,,
ci-try-12,2026-12-23,.ci/run on a fresh clone of a5d7ad9 with an empty HOME: 6 passed in 14 min 3 s (beside clean-9),,,,,,
clean-9,2026-12-23,"make signoff from a fresh clone of 936ed00: SIGNOFF PASS drr_slab and drr_top; failed steps power-split (the top's slabs counted as zero) and check-pins (335 top pins moved by the pin placer); 74 min",37.4,0.0,10.3,0,0,5099.1
revb-top-5,2026-12-23,"top of 524b628 with every signal pin from release 1.3's list: 345 of 345 equal; setup +34.6 ps SS, hold +10.9 ps FF (own report), pin skew 8.4/5.5/5.9 ps, 1,462 hold cells",34.6,0.0,10.9,,,
ci-try-13,2026-12-23,.ci/run on a fresh clone of 524b628 with an empty HOME: 6 passed in 13 min 48 s (beside clean-10),,,,,,
handoff-10,2026-12-23,"make handoff and every hand-off check on clean-10 (while its top sign-off ran): all passed; models within 1.05 ps in 18 of 18 sessions, SDC within 0.001 ps, LEF 347 of 347 pins, both levels' pins equal release 1.3's lists, spare maps written; 4 min 46 s",,,,,,
clean-10,2026-12-23,"make signoff from a fresh clone of 524b628 with an empty build folder and HOME: SIGNOFF PASS drr_slab (27) and drr_top (28), failed steps none; top setup +35.2 ps, hold +10.8 ps, 665.96 mW (target 665.9 missed); 67 min",35.2,0.0,10.8,0,0,5124.9
