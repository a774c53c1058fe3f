Release 1.3 build
=================

Run clean-8 is one ``make signoff THREADS=8`` from a fresh clone of commit edc0ad9 with an empty build folder and an
empty HOME. It started at 05:00 on 2026-12-23 and took 164 minutes. For part of that time a CI trial (run ci-try-9)
and a run of the ECO's stages on the build folder of the stopped run clean-7 (run eco-test-7) ran beside it on the same
15 cores, so its wall time is longer than it would be alone (clean-6 took 60 minutes for the two levels without the
ECO). The ECO'd top's DEF of clean-8 is byte for byte that of eco-test-7.

Run clean-7, the first try at commit 6e86d5e, stopped at the ECO's first step: the rule that has sign-off extract the
base top wrote its log into ``build/eco1`` before anything had made that folder, which the development build had
always had. Commit 3c777c1 makes the folder first. Its base steps had passed (SIGNOFF PASS on ``drr_slab`` and
``drr_top``, base figures equal), and it was stopped there.

The summary that clean-8 wrote (``runs/reports/signoff_summary_clean8.txt``):

::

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
    flat timing, base top:
    mode   corner  setup WNS ps  setup TNS ps   hold WNS ps   hold TNS ps  violators
    func   SS              33.6           0.0          29.6           0.0          0
    func   TT             176.2           0.0          17.3           0.0          0
    func   FF             235.5           0.0          10.6           0.0          0
    mbist  SS              33.6           0.0          29.6           0.0          0
    mbist  TT             176.2           0.0          17.3           0.0          0
    mbist  FF             235.5           0.0          10.6           0.0          0
    shift  SS            4320.9           0.0          29.6           0.0          0
    shift  TT            4538.7           0.0          17.3           0.0          0
    shift  FF            4659.9           0.0          10.6           0.0          0
    flat timing, ECO'd top:
    mode   corner  setup WNS ps  setup TNS ps   hold WNS ps   hold TNS ps  violators
    func   SS              33.6           0.0          29.6           0.0          0
    func   TT             176.5           0.0          17.3           0.0          0
    func   FF             232.5           0.0          10.6           0.0          0
    mbist  SS              33.6           0.0          29.6           0.0          0
    mbist  TT             176.5           0.0          17.3           0.0          0
    mbist  FF             232.5           0.0          10.6           0.0          0
    shift  SS            4320.9           0.0          29.6           0.0          0
    shift  TT            4538.7           0.0          17.3           0.0          0
    shift  FF            4659.9           0.0          10.6           0.0          0
    flat shift FF setup scan_en endpoints 29599 worst 6622.4
    flat shift FF hold scan_en endpoints 29599 worst 28.7
    flat shift SS setup scan_en endpoints 29599 worst 5938.1
    flat shift SS hold scan_en endpoints 29599 worst 59.0
    slab shift FF setup scan_en endpoints 2716 worst 5470.7
    slab shift FF hold scan_en endpoints 2716 worst 26.9
    slab shift SS setup scan_en endpoints 2716 worst 4975.5
    slab shift SS hold scan_en endpoints 2716 worst 67.9
    top shift FF setup scan_en endpoints 7879 worst 6619.2
    top shift FF hold scan_en endpoints 7879 worst 32.1
    top shift SS setup scan_en endpoints 7879 worst 5932.4
    top shift SS hold scan_en endpoints 7879 worst 63.0
    flat shift FF setup scan_en endpoints 29659 worst 6619.8
    flat shift FF hold scan_en endpoints 29659 worst 28.0
    flat shift SS setup scan_en endpoints 29659 worst 5937.5
    flat shift SS hold scan_en endpoints 29659 worst 61.1
    slab shift FF setup scan_en endpoints 2716 worst 5470.7
    slab shift FF hold scan_en endpoints 2716 worst 26.9
    slab shift SS setup scan_en endpoints 2716 worst 4975.5
    slab shift SS hold scan_en endpoints 2716 worst 67.9
    top shift FF setup scan_en endpoints 7939 worst 6616.9
    top shift FF hold scan_en endpoints 7939 worst 33.3
    top shift SS setup scan_en endpoints 7939 worst 5930.7
    top shift SS hold scan_en endpoints 7939 worst 68.6
    eco: 106 cells added, 1 removed
    eco: 109 cells added, 1 removed, 117 s
    FLAG MUTANTS PASS: 53 of 53 killed, the clean copy passes 12 runs
    failed steps: none

The first two PASS lines are ``make base-figures``: the base build's sign-off figures of both levels equal those of
release 1.2's clean-6 (14 slab and 16 top figures, ``runs/reports/signoff_clean6.csv``). The mbist lines are ``make
mbist-drop`` on all three configurations. The first flat timing table is the base top, the second the ECO'd top,
each with its eight slab netlists and their parasitics, one corner a session; the scan_en lines are ``make
scan-enable-timing`` on the base top and ``make eco-scan-enable-timing`` on the ECO'd top. The two eco lines are the
ECO stage's own count (the cones' cells, then with the routed repair's buffers). Every own check passed on the base
(both floorplan checks, scan, reset, SLVT, both equivalence proofs) and on the ECO'd top (scan, reset, SLVT, the own
proof against the patched RTL).

Sign-off figures of the ECO'd top against the base top (``build/signoff/drr_top_eco1/report.json`` and
``build/signoff/drr_top/report.json``):

===================================  =======================  =======================
figure                               drr_top (clean-8)        drr_top_eco1 (clean-8)
===================================  =======================  =======================
setup at SS                          +32.1 ps                 +31.5 ps
hold at FF, every mode               +10.4 ps                 +10.4 ps
hold at SS and TT                    +28.7 ps and +16.7 ps    +28.7 ps and +16.7 ps
port registers' skew                 30.8 ps                  37.7 ps (limit 44.4 ps)
power in func                        664.39 mW                664.43 mW (goal 664.9 mW)
drop in func, VDD and VSS            1.254%, 0.956%           1.254%, 0.956%
power and drop in mbist              661.1 mW, 1.253%         661.1 mW, 1.253%
placed cells                         29,153                   29,261
cell area                            4,987.4 um2              5,014.3 um2
wire length                          548,278 um               553,284 um
worst slew at SS                     196.5 ps                 259.8 ps (``eco1_30632/A3``)
synthesized cells                    21,706                   21,865 (the patched top)
timed endpoints                      60,544                   60,964
lines and branches covered           99.79%, 99.69%           99.80%, 99.69%
mutants, all and control             28/30, 20/20             28/30, 20/20
===================================  =======================  =======================

The frozen figures of ``drr_top_eco1``: 109 cells added, 1 removed, 0 resized, 0 moved, 397 nets rerouted, all within
the goals set before the first ECO run (at most 159 changed, none moved but resized, at most 500 rerouted). The
ECO's cells and its own timing at each step stand in ``runs/reports/eco_cells_clean8.rpt``, the tree report of the
ECO'd top in ``runs/reports/tree_clean8_eco1.rpt`` (against ``tree_clean6.rpt``), and its hold cells in
``runs/reports/hold_clean8_eco1.rpt``: 475 hold cells, 40.4 um2, as in release 1.2; the ECO added no hold cell.

Flat hold through the slab pins of the ECO'd top (``make eco-slab-hold``):

::

    corner pins             groups worst hold ps  worst at
    SS     slab inputs         136         204.9  g_slab[0].u_slab ray_in_data: u_setup.ray_data[16]$_DFF_P_/QN -> g_slab[0].u_slab/u_ray_in.ray_data[16]$_SDFF_PP0_/D
    SS     slab outputs         32         111.7  g_slab[6].u_slab bist_fail: g_slab[6].u_slab/u_bist.bist_fail[9]$_SDFF_PP0_/QN -> g_slab[6].u_spine.slot_flags_out[9]$_DFF_P_/D
    FF     slab inputs         136          87.7  g_slab[0].u_slab ray_in_data: u_setup.ray_data[96]$_DFF_P_/QN -> g_slab[0].u_slab/u_ray_in.ray_data[96]$_SDFF_PP0_/D
    FF     slab outputs         32          34.0  g_slab[6].u_slab bist_fail: g_slab[6].u_slab/u_bist.bist_fail[9]$_SDFF_PP0_/QN -> g_slab[6].u_spine.slot_flags_out[9]$_DFF_P_/D

ECO time in clean-8, from the file times of the build folder and the ECO's log, at ``THREADS=8``: sign-off's
extraction of the base top 7 min 12 s, the patched copies, their synthesis and the cones 13 s, the ECO stage 1 min
57 s, fill and GDS 24 s: 9 min 54 s from the base top's routed database to the ECO'd GDS. The ECO's routed timing,
hold and tree reports took another 45 s. The base top's own layout from its synthesis to its GDS took 2 min 3 s.

``make handoff handoff-liberty-check handoff-sdc-check handoff-lef-check handoff-selftest THREADS=8`` then ran in the
same build folder on the ECO'd top (run handoff-8, 3 minutes 3 seconds). The models agree with the routed netlists in
18 of 18 level, mode and corner sessions within 1.16 ps; the stand-alone constraints agree with the project's within
0.0010 ps at every endpoint and port; the ECO'd top's abstract has 347 of 347 pins, signal pins on M4 to M6 and the
supplies on M9, and equals the abstract written from the base top line for line; and the self-test saw every bad view
fail, a moved pin in the LEF comparison among them:

::

    moved: failed as expected (exit 1): lef compare drr_top: FAIL, pin s_axis_tdata[7] differs from the base, line 6 of the part is 'RECT  0.108 22.272 0.192 22.296 ;' here and 'RECT  0 22.272 0.084 22.296 ;' in the base
    HANDOFF SELFTEST PASS: every bad view failed its check

``make eco-flag-mutants-selftest`` ran in the same folder after the hand-off (run flag-selftest-8, 17 minutes) and
failed as it should: with the frozen workload run alone, 22 of the 53 mutants of the patch's lines survive.

A fresh-clone CI trial with an empty HOME on commit 9916e88 (run ci-try-9; the commits after edc0ad9 up to it add the
installation of GNU patch to ``.ci/run`` and change records only) passed: ``ci: 7 passed, 0 failed`` in 20 minutes 11
seconds, beside clean-8. It includes ``signoff run --only lock,design,bench,coverage,mutants`` of ``drr_top_eco1`` on
the patched copies (mutants 476 s).
