Sign-off runs of the first full pass
====================================

Each level was run whole with ``signoff run signoff/NAME.toml --record`` from a checkout of the commit named, on the
layouts named. Runs that were stopped are listed too, because each one found the fault that the next layout mended.
Times are wall times on this machine with the ``-j`` given.

Slab
----

=============  =======================  ===========  ====  ============  ==========================================
run            commit                   layout       -j    verdict       note
=============  =======================  ===========  ====  ============  ==========================================
signoff-4      7c96017 (testbench       slab-eco-2   4     PASS, 28      RTL of 3a5ba46; the slab testbench was
               edits in progress)                          passed        being extended while it ran
signoff-5      eb0d6b8                  slab-eco-2   4     PASS, 28      testbench with the fault-injection run
signoff-6      e821b60                  slab-eco-2   6     PASS, 28      frozen RTL; the figures below are its own
=============  =======================  ===========  ====  ============  ==========================================

The layout of slab-eco-2 is the same in all three. The RTL changes between them touch only assertions, and the
synthesised netlist stayed byte-identical (checked by synthesising again and comparing).

Excerpt of signoff-6::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed           lines 100 % (277 of 277), branches 100 % (100 of 100)
    PASS  mutants      2 of 2 items passed           96.7 % of all, 95.0 % of control mutants
    PASS  gatesim      24 of 24 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  ir           2 of 2 items passed           0.181 % VDD, 0.170 % VSS (at most 0.5)
    PASS  drc          ...                           the deck ran on 52 of the die's 256 windows
    PASS  lvs          7 of 7 items passed
    PASS  slack        54 of 54 items passed         setup 40.4 ps at SS, hold 11.1 ps at FF
    figures: power_mw=81.3 setup_slack_ns=0.040436 hold_slack_ns=0.011076 synth_cells=9300
    SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The drop in mbist was judged in a run of its own, ``signoff run signoff/drr_slab.toml --only power,ir -D
power_mode=mbist -D power_run=test=march`` on slab-eco-2 (run slab-mbist-ir-2 at commit 31a91aa): 80.8 mW, 0.183%
on VDD and 0.173% on VSS. DRC reads 52 of the slab's 256 windows of 10 um, as sign-off draws them, and the SRAM
macro is a black box drawn as its LEF pins, because the kit has no layout for it.

Top
---

==============  ===========  =======  ======================================================================
run             layout       -j       outcome
==============  ===========  =======  ======================================================================
top-signoff-1   top-route-4  8        stopped after structure failed: eight buffers left by setup repair had
                                      undriven inputs. The placement script removes them since top-route-5.
top-signoff-2   top-route-5  8        stopped in drc. gatesim passed 18 of 18 and rtl passed once slab 0's
                                      scan inputs were held at 0 as in equiv. ir read 5.155% on VSS at
                                      slab 5, and one VDD feed point lay off the M9 straps, which ended
                                      short of the top bump row. Grid widened and extended to the edge.
top-signoff-3   top-route-7  8        stopped in drc. gatesim failed 11 of 22 from seed 2: slab 1's
                                      invariant fired 6 ns after start, before the reset had acted
                                      (RTL commit e821b60). hold missed by 0.19 ps at FF on a west port
                                      path, slew was over on 100 scan-enable pins at SS, and ir read
                                      2.195% on VDD.
top-signoff-4   top-route-8  12       stopped in drc. gatesim passed 22 of 22 and slack 54 of 54, slew was
                                      over on 61 scan-enable pins at SS, and a run of its own
                                      (``--only power,ir``) read 2.101% on VDD and 1.822% on VSS. M7
                                      doubled and M8 pitch halved.
top-signoff-5   top-route-9  12       the run of record below
==============  ===========  =======  ======================================================================

Run top-signoff-5 is ``signoff run signoff/drr_top.toml -j 12 --record`` at commit 41a370d on top-route-9, with the
slab's run signoff-6 beside it. It took 75 minutes, 45 of them in drc. Excerpt::

    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  gatesim      22 of 22 items passed
    PASS  equiv        6 of 6 items passed        compared only with scan_en = 0, g_slab*/scan_in* = 0
    PASS  rtl          7 of 7 items passed        58 of 25335 compare points rest on 20000 random cycles
    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 78 pins over; worst load_slew7849/A 0.3572 ns (at most 0.32)
    PASS  slack        54 of 54 items passed      setup 20.4 ps at SS, hold 6.2 ps at FF
    PASS  power        3 of 3 items passed        each drr_slab counts with the 81.3 mW of its own run
    PASS  ir           2 of 2 items passed        VDD and VSS at the 1248 points of power.sources
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed        the deck ran on 510 of the die's 2546 windows
    PASS  levels       1 of 1 items passed
    figures: power_mw=664.67 setup_slack_ns=0.020431 hold_slack_ns=0.006172 synth_cells=21643
    SIGNOFF FAIL drr_top (not signed off): 28 passed; failed: electrical

Drop in both modes, from the runs' own reports (the top fed at its bump array, every slab at its own run's power,
which charges 1.5 mW to each of its 16 macros):

=====  =========  =========  =========  =======================================================
mode   power      VDD        VSS        run
=====  =========  =========  =========  =======================================================
func   664.7 mW   1.255%     0.956%     ``--only power,ir`` on top-route-9 (top-ir-9), and
                                        top-signoff-5, which passed the same check
mbist  661.2 mW   1.255%     0.956%     ``--only power,ir -D power_mode=mbist -D power_run=test=mbist``
                                        on top-route-9 (top-mbist-ir-9)
=====  =========  =========  =========  =======================================================

The worst point of each rail is a slab instance, slab 7 on VDD (8.8 mV) and slab 1 on VSS (6.7 mV). The slab's own
drop (0.18%) adds to it, for 1.44% on VDD against the 2.5% per rail of the specification.

The one failing check
---------------------

The slew misses lie on the scan-enable buffer tree of the west port and the path scale (SE pins of ``u_rx`` and
``u_path_scale``), in every mode, because slew does not depend on the case analysis. The layout tool's own delay
calculation gives these pins 77 to 106 ps, on its own parasitics and on sign-off's alike, while OpenSTA gives 239 to
362 ps on the same files (``load_slew7849/A`` 77 against 362 ps). The repair therefore sees no violation, even with a
15% slew margin and run in shift mode, where the scan enable is free. The next step is a scripted ECO on the routed
top that sizes up the tree's buffers from OpenSTA's slews, followed by a new whole run.

This diagnosis was later found wrong in its cause. The scan enable is held by case analysis in every mode, shift
included, and the layout tool gives the cells behind a constant no output slew, where sign-off's timer still measures
it. The tree was rebuilt as a placed structure instead of an ECO (``runs/drr_top_scan_enable.rst``).
