Closure of the top and the clean full build
===========================================

The first full pass left the top with one failing class, electrical (run top-signoff-5). The fixes of the
scan-enable tree and of the stitching are recorded in ``runs/drr_top_scan_enable.rst`` and
``runs/drr_top_hold_structure.rst``. Between layouts, sign-off ran only the checks that the fixes touch
(``signoff run signoff/drr_top.toml --only slack,electrical -j 8``), and the whole run came with the clean build.

Layouts of this pass
--------------------

============  =========================================================  =======================================
run           change                                                     result
============  =========================================================  =======================================
top-route-10  scan parts stitched within clock groups, scan-enable tree  stopped at global route, setup -33.0 ps
top-route-11  constraints no longer read twice before detailed routing   setup +1.7 ps, hold +10.2 ps
top-route-12  routed repair aims setup 20 ps high                        setup +23.0 ps, hold +11.3 ps
top-route-13  extra 10 ps of port hold margin dropped                    setup +22.5 ps, hold +11.3 ps
top-route-14  port budgets from sign-off's registers after the tree      setup +14.1 ps, hold +11.0 ps
top-route-15  the same after global routing, on routed estimates         setup +47.4 ps, hold +8.7 ps
============  =========================================================  =======================================

The results are the layout tool's own, setup at SS and hold at FF. Sign-off's readings:

===========  ============  ==================================================  ==========
check run    layout        slack                                               electrical
===========  ============  ==================================================  ==========
top-only-11  top-route-12  setup -7.4 ps at SS (4 ends), hold +11.0 ps at FF   pass
top-only-13  top-route-13  setup -7.5 ps at SS (12 ends), hold +11.0 ps at FF  pass
top-only-15  top-route-15  setup +51.0 ps at SS, hold +7.0 ps at FF            pass
===========  ============  ==================================================  ==========

Top-route-10 stopped at its own floor of 30 ps. A second read of the constraints in one session, of the shift mode's
and then the functional one's, measured the port budgets' reference register 34 ps late, which a fresh session on the
same database did not. The routing script now keeps the first read and sets the case analysis back by itself.

Port budgets and their reference register
-----------------------------------------

On top-route-12 sign-off missed setup by 7.4 ps on ``s_axis_tdata[186]`` into ``u_rx.head_data[186]``, where the
layout tool read +23.0 ps on the same path. The port budgets count from the register nearest the mean clock arrival,
which the constraints take from sign-off's SDC library. Sign-off times one corner a session and finds that register
for each corner by itself (``u_tx.report[127]`` at SS, ``g_slab[0].u_spine.lanes_out[201]`` at FF,
``u_setup.ray_data[107]`` at TT, from its effective constraints). The layout tool loads SS, TT and FF in one session,
where the same library picks one register for all three, and that register lay 38 ps below the mean at SS. Dropping
the extra port hold margin (top-route-13) did not move sign-off's reading, which confirmed the cause.

The layout scripts now name the registers themselves (``flow/top/port_reference.tcl``): after the clock tree, after
global routing and in the routed report, they read a copy of the constraints whose maximum delays count from the
register nearest the mean at SS and whose minimum delays from the one nearest the mean at FF. With that copy the
layout tool read the failing path of top-route-12 at -5.4 ps, against sign-off's -7.4 ps. On top-route-14 the
registers were chosen before any wire was estimated in the routing session, on arrivals about 230 ps short, which
top-route-15 mends.

Clean full builds
-----------------

Each clean build is ``make signoff THREADS=8`` in a fresh clone with an empty build folder, with an empty HOME.

Clean-1, at commit af8fb1c, took 94 minutes. The slab signed off (SIGNOFF PASS drr_slab, 28 passed) with the same
figures as signoff-6, so the rebuilt slab equals slab-eco-2 in timing. The top passed 28 checks and failed one:

::

    FAIL  levels       0 of 1 items passed, 0 s
            fail drr_slab: no run of its own has judged this GDS; see 'signoff help levels'
    SIGNOFF FAIL drr_top (not signed off): 28 passed; failed: levels; not applicable: frozen, antenna, rebuilt, faults, record

The top's configuration looked for the slab's run under ``build/signoff/drr_slab``, while ``make slab-signoff``
writes it under ``build/drr_slab/signoff``. Without that run the top also counted no power for its slabs, so its drop
of 0.51% at 14.5 mW in that run is the spine's alone and not the design's. The slab's ``[[macro]]`` entry now names
the report (commit ab51c57), and ``signoff run signoff/drr_top.toml --only levels`` on the clean-1 folder then passed.
Flat timing and every own check passed in clean-1:

======  ======  ============  ===========  ==========
mode    corner  setup WNS ps  hold WNS ps  violators
======  ======  ============  ===========  ==========
func    SS      24.5          28.3         0
func    TT      170.5         17.2         0
func    FF      223.9         5.7          0
mbist   SS      24.5          28.3         0
mbist   TT      170.5         17.2         0
mbist   FF      223.9         5.7          0
shift   SS      4,337.4       28.3         0
shift   TT      4,539.2       17.2         0
shift   FF      4,652.7       5.7          0
======  ======  ============  ===========  ==========

The worst flat hold path at FF is the west port's ``s_axis_tdata[144]`` into ``u_rx.skid_data[144]`` (5.7 ps), the
path on which sign-off read +7.0 ps. Hold across the slab boundaries, a named risk of the design specification, keeps
a wide margin in flat timing at FF: slab to slab 98.9 ps (``g_slab[3].u_slab/u_accum.fields[29]`` to
``g_slab[4].u_slab/u_ray_in.ray_data[53]``), spine to slab 87.2 ps (``u_setup.ray_data[113]`` to
``g_slab[0].u_slab/u_ray_in.ray_data[113]``), and slab to spine 55.3 ps (``g_slab[0].u_slab/u_bist.bist_fail[6]`` to
``g_slab[0].u_spine.slot_flags_out[6]``). Inside a slab hold keeps 11.7 ps on a scan hop.

Clean-2, at commit ab51c57, is the release build. It took 80 minutes and ended with every step passing::

    commit ab51c57
    wall time 80 min
    SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS drr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    failed steps: none

Its flat timing table and its slab boundary paths equal clean-1's above, its own checks all passed, and its figures
are the release's:

================================  ===========================================================================
figure                            clean-2
================================  ===========================================================================
slab setup and hold               +40.4 ps at SS, +11.1 ps at FF
top setup and hold                +51.0 ps at SS, +7.0 ps at FF, in func, mbist and shift
top power and drop, func          664.9 mW with the slabs' own power, 1.255% on VDD and 0.956% on VSS
top power and drop, mbist         661.3 mW, 1.255% and 0.956% (top-mbist-ir-clean2, ``--only power,ir``)
slab power and drop, func         81.3 mW, 0.181% on VDD and 0.170% on VSS
hold buffers of the top           2,233 (west port 783, scan hops 56, lockup latches 13, east port 16,
                                  spine internal 1,365)
chains                            slab 334 to 335 flops; full chains 3,622 to 3,674 (1.42%)
reset                             9 stages; no control output unknown after reset at either level
cells                             12,275 a slab and 31,367 at the top, 129,567 in all
SLVT share                        3.51% slab, 14.96% top, 6.28% overall (limit 32%)
coverage and mutants, top         99.79% lines, 99.69% branches; 28 of 30 and 20 of 20 control mutants
coverage and mutants, slab        100% and 100%; 29 of 30 and 19 of 20
================================  ===========================================================================

The SLVT share of the top rose from 5.18% (top-route-9) to 14.96%. The routed repair now aims setup 20 ps high and
starts from port budgets that sign-off reads, and which cells it swapped was not traced. The share stays well under
the limit.
