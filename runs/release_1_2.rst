Release 1.2 build
=================

Run clean-6 is one ``make signoff THREADS=8`` from a fresh clone of commit 1d7a9b5 with an empty build folder and an
empty HOME. It started at 22:20 on 2026-12-22 and took 60 minutes (``real 59m53.364s``). Its top layout equals that of
run tree-12 line for line in the tree, trim and hold reports. The summary it wrote:

::

    commit 1d7a9b5
    wall time 59 min
    SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS drr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    mbist drr_slab: power 80.8 mW, static drop 0.180% (1.26 mV); power pass, ir pass
    mbist drr_top: power 661.1 mW, static drop 1.253% (8.77 mV); power pass, ir pass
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
    failed steps: none

The two mbist lines are ``make mbist-drop``: sign-off's power and drop checks in ``mbist`` at each level, each run
into a folder of its own (``build/drr_slab/signoff_mbist``, ``build/drr_top/signoff_mbist``); per rail the slab
dropped 0.162% on VDD and 0.180% on VSS at 80.8 mW and the top 1.253% and 0.955% at 661.1 mW. The table is flat
timing (``make flat-timing``), the top with its eight slab netlists and their parasitics, one corner a session. The
lines after it are ``make scan-enable-timing``. Every own check in the run passed: both floorplan checks, scan, reset,
SLVT (2.83% slab, 12.96% top, 5.15% overall of 127,081 cells) and both equivalence proofs with ``scan_en`` at 0.

Flat hold through the slab pins (``make maps-slab-hold``, in the run as the step 'slab pin hold'):

::

    corner pins             groups worst hold ps  worst at
    SS     slab inputs         136         204.9  g_slab[0].u_slab ray_in_data: u_setup.ray_data[16]$_DFF_P_/QN -> g_slab[0].u_slab/u_ray_in.ray_data[16]$_SDFF_PP0_/D
    SS     slab outputs         32         118.3  g_slab[6].u_slab bist_fail: g_slab[6].u_slab/u_bist.bist_fail[9]$_SDFF_PP0_/QN -> g_slab[6].u_spine.slot_flags_out[9]$_DFF_P_/D
    FF     slab inputs         136          87.7  g_slab[0].u_slab ray_in_data: u_setup.ray_data[96]$_DFF_P_/QN -> g_slab[0].u_slab/u_ray_in.ray_data[96]$_SDFF_PP0_/D
    FF     slab outputs         32          38.6  g_slab[6].u_slab bist_fail: g_slab[6].u_slab/u_bist.bist_fail[9]$_SDFF_PP0_/QN -> g_slab[6].u_spine.slot_flags_out[9]$_DFF_P_/D

Sign-off figures of the top (``build/signoff/drr_top/report.json``; the slab's sign-off gave the same figures as in
clean-3 and clean-5):

===================================  =======================  =======================
figure                               clean-5                  clean-6
===================================  =======================  =======================
setup at SS                          +29.2 ps                 +32.1 ps
hold at FF, every mode               +9.2 ps                  +10.4 ps
hold at SS and TT                    +29.0 ps and +16.9 ps    +28.7 ps and +16.7 ps
port registers' skew                 passed, not read here    30.8 ps (limit 44.4 ps)
power (func, workload)               664.4 mW                 664.4 mW (664.39)
drop, worst rail                     1.254%                   1.254% (VDD), VSS 0.956%
placed cells                         30,108                   29,153
hold cells, area                     1,218, 83.2 um2          475, 40.4 um2
===================================  =======================  =======================

The top's own cells drew 14.14 mW in ``func`` (14.18 mW in clean-5), of which the clock tree's trunk, roots and pads
1.28 mW (1.56 mW), the tree builder's buffers below the roots 2.99 mW and the hold cells 0.06 mW (0.22 mW), from
sign-off's ``power/instances.tsv``.

The reports of the release build stand in ``runs/reports/``: the tree report (``tree_clean6.rpt``, with
``tree_clean5.rpt`` as the 'before' on release 1.1's layout), the hold report (``hold_clean6.rpt``) and the trim
(``clock_trim_clean6.rpt``).

``make handoff handoff-liberty-check handoff-sdc-check handoff-lef-check handoff-selftest THREADS=8`` then ran in the
same build folder (run handoff-6, 2 minutes 26 seconds). The models agree with the routed netlists in 18 of 18 level,
mode and corner sessions within 1.16 ps; the stand-alone constraints agree with the project's within 0.0010 ps at
every endpoint and port; the top's abstract has 347 of 347 pins, signal pins on M4 to M6 and the supplies on M9; and
the self-test saw every bad view fail:

::

    late_arc: failed as expected (exit 1): liberty check drr_top func SS: FAIL, s_axis_tdata[7] setup -171.64 ps in the model, -191.64 ps in the netlist, +20.00 ps, beyond 5.0 ps
    no_scan_en: failed as expected (exit 1): liberty check drr_top shift SS: FAIL, scan_en has no setup arc in the model
    budget: failed as expected (exit 1): sdc check drr_top func SS: FAIL, port s_axis_tdata[7] setup slack 72.4554 ps against 73.4554 ps from the project's constraints
    helper: failed as expected (exit 1): sdc check drr_slab func SS: FAIL, build/handoff/selftest/helper/drr_slab.func.SS.sdc line 4 sources another file: source /opt/signoff/sdc.tcl
    derate: failed as expected (exit 1): sdc check drr_slab func SS: FAIL, endpoint g_bank[0].u_bank.read_word[0]$_SDFF_PP0_/D hold slack 154.8632 ps against 143.9633 ps from the project's constraints
    layer: failed as expected (exit 1): lef check drr_top: FAIL, pin m_axis_tdata[5] is on M3 in the abstract and on M6 in the routed DEF
    missing: failed as expected (exit 1): lef check drr_top: FAIL, pin scan_in[2] of the routed DEF is missing from the abstract
    HANDOFF SELFTEST PASS: every bad view failed its check

A fresh-clone CI trial with an empty HOME on 1d7a9b5 passed (``.ci/run``: 6 passed, 0 failed, 11 minutes 52 seconds,
run ci-try-6), beside this build.
