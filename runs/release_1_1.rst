Release 1.1 build
=================

Run clean-5 is one ``make signoff THREADS=8`` from a fresh clone of commit acd3be2 with an empty build folder and an
empty HOME. It started at 17:07 on 2026-12-22 and took 81 minutes (``real 80m44.569s``). Its top layout equals that of
run hold-route-12 line for line in the hold report. The summary it wrote:

::

    commit acd3be2
    wall time 80 min
    SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS drr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    mode   corner  setup WNS ps  setup TNS ps   hold WNS ps   hold TNS ps  violators
    func   SS              17.5           0.0          29.4           0.0          0
    func   TT             161.3           0.0          17.2           0.0          0
    func   FF             218.8           0.0           8.3           0.0          0
    mbist  SS              17.5           0.0          29.4           0.0          0
    mbist  TT             161.3           0.0          17.2           0.0          0
    mbist  FF             218.8           0.0           8.3           0.0          0
    shift  SS            4357.3           0.0          29.4           0.0          0
    shift  TT            4556.3           0.0          17.2           0.0          0
    shift  FF            4665.9           0.0           8.3           0.0          0
    flat shift FF setup scan_en endpoints 29599 worst 6636.1
    flat shift FF hold scan_en endpoints 29599 worst 33.9
    flat shift SS setup scan_en endpoints 29599 worst 5979.8
    flat shift SS hold scan_en endpoints 29599 worst 71.9
    slab shift FF setup scan_en endpoints 2716 worst 5470.7
    slab shift FF hold scan_en endpoints 2716 worst 26.9
    slab shift SS setup scan_en endpoints 2716 worst 4975.5
    slab shift SS hold scan_en endpoints 2716 worst 67.9
    top shift FF setup scan_en endpoints 7879 worst 6636.1
    top shift FF hold scan_en endpoints 7879 worst 33.1
    top shift SS setup scan_en endpoints 7879 worst 5984.1
    top shift SS hold scan_en endpoints 7879 worst 69.9
    failed steps: none

The table is flat timing (``make flat-timing``), the top with its eight slab netlists and their parasitics, one corner
a session. The lines after it are ``make scan-enable-timing``. Every own check in the run passed: both floorplan
checks, scan, reset, SLVT (2.83% slab, 7.59% top, 3.95% overall of 128,036 cells) and both equivalence proofs with
``scan_en`` at 0. Flat setup at SS is thinner than in release 1.0.1 (28.8 ps, clean-3): its worst path runs from the
east input ``m_axis_tready`` to ``u_fifo.count[6]``, through two hold cells that the east input's minimum delay of 0
asks for.

Sign-off figures of the top (``build/signoff/drr_top/report.json``; the slab is unchanged and gave the same figures
as in clean-3):

===================================  =======================  =======================
figure                               clean-3                  clean-5
===================================  =======================  =======================
setup at SS                          +38.9 ps                 +29.2 ps
hold at FF, every mode               +3.4 ps                  +9.2 ps
hold at SS and TT                    from runs/signoff.csv    +29.0 ps and +16.9 ps
power (func, workload)               664.7 mW                 664.4 mW
drop, worst rail                     1.254%                   1.254%
placed cells                         30,998                   30,108
hold cells, area                     2,355, 195.3 um2         1,218, 83.2 um2
===================================  =======================  =======================

``make top-hold-report`` on clean-5:

::

    group             buffers
    west port             273
    scan hops              79
    spine to slab           0
    slab to slab            0
    slab to spine           1
    lockup latches         12
    east port              16
    south port              0
    spine internal        837
    undriven                0
    unloaded                0
    total                1218
    
    hold cell area 83.193 um2
    BUFx2_ASAP7_75t_L             6
    BUFx2_ASAP7_75t_R            93
    BUFx4_ASAP7_75t_R            55
    HB1xp67_ASAP7_75t_R         738
    HB1xp67_ASAP7_75t_SL          3
    HB2xp67_ASAP7_75t_R         194
    HB3xp67_ASAP7_75t_R          11
    HB4xp67_ASAP7_75t_R         118

Hand-off
--------

``make handoff``, ``handoff-liberty-check``, ``handoff-sdc-check``, ``handoff-lef-check`` and ``handoff-selftest`` ran
in the same build folder right after the top's sign-off, beside the run's last own checks (5 min 48 s). Every check
passed: each level's model against its routed netlist in every mode at SS, TT and FF within 1.01 ps, the stand-alone
constraints within 0.0005 ps, the abstract's 347 pins, and every bad view failed its check. Sample lines:

::

    liberty check drr_top shift SS: 269 inputs and 75 outputs timed; largest model minus netlist: setup -0.01 ps (s_axis_tdata[49]), hold -0.00 ps (s_axis_tdata[206]), max +1.01 ps (m_axis_tdata[32]),
    sdc check drr_top shift FF: setup 4666.5278 ps, hold 8.3033 ps, endpoints 25477 setup, 25477 hold, 0 unconstrained; 345 ports, largest difference 0.0005 ps at a port and 0.0005 ps at an endpoint
    lef check drr_top: 347 pins in the abstract (345 signal, VDD, VSS with 211 shapes), 347 in the routed DEF; signal pins on M4 M5 M6; obstructions on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M
    HANDOFF SELFTEST PASS: every bad view failed its check
