Release 1.0.1 build
===================

Run clean-3 is one ``make signoff THREADS=8`` from a fresh clone of commit b34e510 with an empty build folder and an
empty HOME. It started at 02:46 on 2026-12-22 and took 113 minutes. For its first 26 minutes the DRC of another whole
run (rc-1) shared the machine, so the wall time is not a clean figure for planning. The summary it wrote:

::

    commit b34e510
    wall time 113 min
    SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS drr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    mode   corner  setup WNS ps  setup TNS ps   hold WNS ps   hold TNS ps  violators
    func   SS              28.8           0.0          19.5           0.0          0
    func   TT             164.0           0.0          11.8           0.0          0
    func   FF             228.9           0.0           7.4           0.0          0
    mbist  SS              28.8           0.0          19.5           0.0          0
    mbist  TT             164.0           0.0          11.8           0.0          0
    mbist  FF             228.9           0.0           7.4           0.0          0
    shift  SS            4360.9           0.0          19.5           0.0          0
    shift  TT            4549.5           0.0          11.8           0.0          0
    shift  FF            4656.4           0.0           7.4           0.0          0
    flat shift FF setup scan_en endpoints 29599 worst 6634.9
    flat shift FF hold scan_en endpoints 29599 worst 35.0
    flat shift SS setup scan_en endpoints 29599 worst 5979.2
    flat shift SS hold scan_en endpoints 29599 worst 74.7
    slab shift FF setup scan_en endpoints 2716 worst 5470.7
    slab shift FF hold scan_en endpoints 2716 worst 26.9
    slab shift SS setup scan_en endpoints 2716 worst 4975.5
    slab shift SS hold scan_en endpoints 2716 worst 67.9
    top shift FF setup scan_en endpoints 7879 worst 6635.9
    top shift FF hold scan_en endpoints 7879 worst 31.5
    top shift SS setup scan_en endpoints 7879 worst 5985.8
    top shift SS hold scan_en endpoints 7879 worst 72.0
    failed steps: none

The table is flat timing (``make flat-timing``), the top with its eight slab netlists and their parasitics, one corner
a session. The lines after it are ``make scan-enable-timing``. Every own check in the run passed: both floorplan
checks, scan (chains of 334 to 335 flops in the slab and 3,617 to 3,666 in full, 1.34%), reset (9 stages), SLVT
(2.83% slab, 10.77% top, 4.74% overall of 128,926 cells) and both equivalence proofs with ``scan_en`` at 0.

Sign-off figures (``build/signoff/drr_top/report.json`` and ``build/drr_slab/signoff/report.json``):

===================================  =======================  =======================
figure                               drr_slab                 drr_top
===================================  =======================  =======================
setup at SS                          +47.7 ps                 +38.9 ps
hold at FF                           +11.1 ps                 +3.4 ps
power (func, workload)               81.3 mW                  664.7 mW
drop VDD / VSS                       0.161% / 0.178%          1.254% / 0.956%
placed cells                         12,241                   30,998
worst slew at SS                     258.8 ps                 189.1 ps
coverage, lines / branches           100% / 100%              99.79% / 99.69%
mutants, all / control               29 of 30 / 19 of 20      28 of 30 / 20 of 20
DRC windows                          52 of 256                510 of 2,546
===================================  =======================  =======================

The top's hold at FF, 3.4 ps, is on ``s_axis_tdata[197]`` into ``u_rx.head_data[197]`` in every mode, against 7.0 ps
in release 1.0 (clean-2). The top was placed again on the slab's new views, and the west port's hold pads came out
differently. It meets the limit without a listed miss.

Hand-off
--------

``make handoff``, ``handoff-liberty-check``, ``handoff-sdc-check``, ``handoff-lef-check`` and ``handoff-selftest``
ran in the same build folder at commit 351359e, whose build inputs equal b34e510's but for the self-test's expected
message (runs handoff-4, maps-3 and model-check-2, 7 min 20 s in all). Every check passed:

::

    liberty check drr_top shift SS: 269 inputs and 75 outputs timed; largest model minus netlist: setup +0.01 ps
      (s_axis_tdata[11]), hold +0.01 ps (s_axis_tdata[170]), max +0.98 ps (m_axis_tdata[40]), min -0.59 ps
    liberty check drr_slab shift SS: 237 inputs and 141 outputs timed; largest model minus netlist: setup -0.01 ps
      (ld_data[39]), hold -0.01 ps (cfg_data[9]), max +0.60 ps (scan_out[6]), min -0.44 ps (bist_fail[9])
    sdc check drr_top shift FF: setup 4657.0000 ps, hold 3.9833 ps, endpoints 25477 setup, 25477 hold,
      0 unconstrained; 345 ports, largest difference 0.0000 ps at a port and 0.0000 ps at an endpoint
    lef check drr_top: 347 pins in the abstract (345 signal, VDD, VSS with 211 shapes), 347 in the routed DEF
    HANDOFF SELFTEST PASS: every bad view failed its check

The 18 model checks (two levels, three modes, three corners) lie within 0.98 ps and the 18 stand-alone constraint
checks within 0.001 ps.

Not run again
-------------

The drop in ``mbist`` was measured on release 1.0's layouts only (top-mbist-ir-clean2, slab-mbist-ir-2).
