Scan-enable distribution of the top
===================================

The whole top run top-signoff-5 (layout top-route-9) failed its electrical check on 78 pins of the scan-enable net,
all over Liberty's 320 ps slew limit at SS, the worst at ``load_slew7849/A`` with 357.2 ps. The net then ran from the
pin at the south middle across 1.33 mm to 7,870 scan flops and clock gates and the eight slab pins, and was buffered
only by repair.

Cause
-----

The layout tool and sign-off's timer were compared on sign-off's own inputs for that run: its routed DEF, its SPEF at
SS, the same Liberty files and the shift constraints. Both give the driver ``rebuffer161`` (BUFx2, effective load
40.7 fF) the same waveform, 293 ps from the table, so library, parasitics, wire RC and derates agree. The propagated
slews differ, because the scan enable is held constant by case analysis in every mode (0 in ``func`` and ``mbist``,
1 in ``shift``). The layout tool gives a cell behind a constant no output slew, and its loads carry only what the wire
adds, while sign-off's timer still measures the full slew:

============================================  =================  ==================
session                                       ``rebuffer161/Y``  ``load_slew7849/A``
============================================  =================  ==================
layout tool, shift constraints                0 ps               77.3 ps
layout tool, case analysis on scan_en lifted  345.3 ps           356.9 ps
OpenSTA, shift constraints                    345.6 ps           357.2 ps
============================================  =================  ==================

The layout tool's repair therefore never saw the tree. The earlier note that blamed its delay calculation was wrong,
and the comment in the routing script that took ``shift`` for a mode where scan_en is free was wrong too. The log
lines stand in ``tools/README.rst``.

Fix
---

The tree is now a placed structure, built by ``flow/top/scan_enable.tcl`` right after the scan chains are stitched:

- a trunk of BUFx16f repeaters along the bottom of the spine, both ways from the pin, at most 80 um apart (18 cells)
- one BUFx4f branch for each slab pin, taken from the nearest trunk node
- for the flops and clock gates nearest each trunk node, one BUFx12f branch buffer, under which the loads are cut at
  the median of the longer side into clusters of at most 20 pins, each driven by a BUFx4f, and BUFx6f nodes of at most
  eight leaves each in between (553 leaves and 70 nodes)

The sizes keep every slew under three quarters of the limit at SS, and repair may not resize or remove the tree. The
scan enable stays unregistered, as the design review requires. Slew and capacitance are also repaired once more with
the case analysis on scan_en lifted, after placement and on global routes, and the routed report measures the margins
the same way (``build/drr_top/reports/MODE.electrical.rpt``).

Results
-------

Figures at SS from the layout tool with scan_en free, on extracted wires. The limits are Liberty's, and neither Liberty
nor the constraints limit fanout.

========================================  ===========================  ==============================  ==============================
figure                                    before (top-route-9)         after (top-route-12)            after (clean-2)
========================================  ===========================  ==============================  ==============================
worst slew anywhere                       361.4 ps, 12.9% over         196.9 ps, 38.5% margin          188.9 ps, 41.0% margin
worst slew in the tree                    361.4 ps (load_slew7846/A)   114.0 ps, 64.4% margin          113.1 ps, 64.7% margin
pins above 288 ps (90%)                   175                          0                               0
worst capacitance                         10.7 of 23.0 fF, 53% margin  12.4 of 23.0 fF, 46% margin     11.2 of 23.0 fF, 51% margin
largest fanout of a signal                60                           60                              60
buffers on scan_en                        395, placed by repair        668, placed by the script       668, placed by the script
========================================  ===========================  ==============================  ==============================

Clean-2 is the release build (``runs/drr_top_closure.rst``), whose routed top gives the same figures as top-route-15.
Sign-off's electrical check passed every item on top-route-12 (``signoff run --only slack,electrical``, run top-
only-11), where its only failure was the pending row for this item, which has been removed, and again in the whole run
of clean-2. No other electrical item had a margin under 10% after the change, so none needed its own fix.

The margins above were measured at SS alone. Sign-off's check covers every corner and mode.
