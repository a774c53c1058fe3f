Top hold recovery (release 1.1)
===============================

Release 1.0.1's top paid for hold with 2,355 hold buffers, 7.6% of its 30,998 cells, and signed off with +3.4 ps of
hold at FF. We rebuilt its layout unchanged from 0c006a6 (run hold-before, the same layout as clean-3: 2,355 hold
buffers, 1,272 of them from the clock-tree stage) and read it with the new ``make top-hold-report``. That report
times the routed top at FF, one corner in the session, and charges every hold buffer to the worst hold path through
it. For register paths it gives the pair of clock groups (tap and gate, or the tap's direct root), their common
point, the unshared delay on each side, the pessimism that the 5% derates leave after common-path removal, the skew
and the balance pads on unshared path.

Diagnosis
---------

The readings of 1.0.1 did not hold as stated.

- 1,077 of the 1,556 buffers counted on "the spine's own paths" sit behind the west port's input multiplexer
  (``u_rx.head_data``), and the worst hold path through each of them starts at ``s_axis_tdata``. With the 717 on the
  port nets, the west inputs took 1,794 of the 2,355 buffers. Only 479 lie on register-to-register paths.
- Those 479 break down into the path scale's pipeline across taps 5, 6 and 7 (about 230, split by place across two
  tap boundaries), the skid-to-head and loader-to-lane paths inside tap 0 (about 210) and the lanes from stage 1 to
  stage 2 (12). No pair straddled the boundary between taps 3 and 4.
- Of the clock terms on those paths, derates on unshared clock path make 58.9%, derates on the balance pads 9.7% and
  skew between groups 31.4% (means per buffer 20.5, 3.4 and 10.9 ps at FF). The skew came from the path scale's
  taps: routed, tap 6's direct registers lay 21 to 24 ps after taps 5 and 7.
- The west inputs have a minimum delay of 0 counted from the register nearest the mean arrival. That register
  shares only the clock port with the capture registers, so the hold check carries the derates on two whole trees,
  about 36 ps at FF and 60 ps at SS, against an input buffer of 12 ps. This is the port's own cost at the locked
  budget, and the clock structure cannot remove it.
- The routed stage added 1,083 buffers because its repair chose that reference register on global-route estimates,
  which placed the clock 20 to 54 ps late and in another order: the register it chose lay about 20 ps below the routed
  mean, so the repair padded the west inputs by that much, and the final report then read 57 to 67 ps of hold on
  them (hold-route-3). The repair's 8 ps margin adds the rest.

```
hold-before, make top-hold-report (first lines of the pair table)
buffers  launch                            capture                           common_point       pessimism  skew  pads
136      tap 5 direct 5                    tap 6 direct 6                    clk_trunk_1_1_4       33.1    23.6  68.0
135      tap 0 gate u_rx.u_skid_gate       tap 0 gate u_rx.u_head_gate       clkbuf_0 of root 0    20.0     0.9  84.6
69       tap 0 gate u_loader.u_first_gate tap 0 gate g_slab[0] lane gate     clkbuf_leaf_4 root 0  16.3     4.0  83.7
55       tap 7 gate u_path_scale spacing   tap 6 direct 6                    clk_trunk_2_3_2       26.8    18.6  38.8
```

Fix
---

- Each unit hangs from the one tap nearest the mean place of its clock sinks, each spine stage from its slab's tap
  (``flow/top/cts.tcl``, report ``cts.taps.rpt``). The path scale and the FIFO now share tap 6, and no path-scale
  pair is padded across a tap boundary.
- Each west data input takes one hold-delay cell (HB4xp67) between its pin and its input buffer, shared by its skid
  and head registers.
- Hold repair may take the kit's hold-delay cells HB1xp67 to HB4xp67 at every top stage, setup repair and sizing may
  not. They routed with no router marker.
- The routed repair runs in a session of its own (``flow/top/route_repair.tcl``), which extracts the routed design
  and chooses the reference register on it.

The clock structure keeps its balanced trunk. Clocking the skid registers ahead of their tap took the west port's
hold, but sign-off's skew check at port registers failed by 0.5 ps at SS (run clean-4, 44.9 ps against 44.4 ps, 13 of
621 port registers), so the release has no lead, and the delay cell at the pin covers the port instead.

Runs on the way
---------------

Each run rebuilt the top from its placement at 8 threads. Figures are the layout flow's own (``make top-timing`` and
``make top-hold-report``). "Spine internal" is the 1.0.1 count, by the cell that drives each buffer's chain.

================  ============================================  =======  ========  ========  =====  ========  =======
run               change                                        hold     area um2  spine     west   setup SS  hold FF
                                                                buffers            internal  port   ps        ps
================  ============================================  =======  ========  ========  =====  ========  =======
hold-before       1.0.1 rebuilt                                 2,355    195.3     1,556     717    34.8      4.0
hold-route-1      hold-delay cells allowed everywhere           1,787    122.3     1,330     401    14.2      8.8
hold-route-2      units on one tap, hold cells in hold repair   1,935    149.4     1,323     505    29.7      10.4
hold-route-3      skid and head gates 20 ps ahead               1,824    139.9     1,320     416    29.4      -3.0
hold-route-5      routed repair in its own session              1,715    130.3     1,155     457    21.0      10.4
hold-route-6      and hold cells in the routed repair           1,652    108.7     1,147     398    32.2      10.4
hold-route-7      skid 30 ps, head 10 ps ahead                  1,209    93.7      914       182    32.9      10.4
hold-route-8      as 7, hold cells in the routed repair         1,177    76.9      895       179    32.5      10.4
hold-route-9      skid 45, head 10, east out gate 10 behind     1,407    89.9      1,162     153    29.9      11.2
hold-route-10     skid 30, HB2 at each west input (clean-4)     1,101    73.3      735       250    26.2      11.3
hold-route-11     skid 15, HB3 at each west input               1,525    103.6     1,143     278    24.1      8.0
hold-route-12     no lead, HB4 at each west input               1,218    83.2      837       273    21.3      8.3
hold-route-13     skid 20, HB2 at each west input               1,700    114.8     1,200     394    21.4      11.4
hold-route-14     skid 20, head 10, HB2 at each west input      1,562    98.1      1,206     257    22.1      1.0
================  ============================================  =======  ========  ========  =====  ========  =======

What failed on the way:

- hold-route-1 let every repair take the hold-delay cells. Hold repair sized input buffers down to HB1xp67, and
  setup at SS fell to 14.2 ps on the west port. The cells are now free only inside hold repair.
- hold-route-3 led the head registers too, which put 282 buffers on the head-to-loader and head-to-lane paths, and
  its routed report missed hold on the east outputs by 3.0 ps, because the routed repair had timed them against the
  reference chosen on global routes.
- clean-4, the first release build (hold-route-10's settings at 7f0a703), failed sign-off's port register skew at
  SS by 0.5 ps (above). Its other checks up to routing passed: slack, electrical, power, IR, LVS, gate-level runs.
- hold-route-4, the first routed session of its own, chose the reference before any parasitics were read (mean
  234 ps at FF against 372 ps routed); the session now writes and reads the extracted parasitics first.
- The routed repair's count swings by several hundred buffers between neighbouring settings (484 in hold-route-10,
  850 in hold-route-11, 1,214 in hold-route-14), so settings were judged on whole runs, not on a trend.

Where the rest goes (hold-route-12, the release settings): 674 of the 837 buffers behind the spine's own drivers lie
on port paths, nearly all behind the west input multiplexer, and 163 on register paths (57 loader to lane stage 0,
36 skid to head, 23 lane stage 1 to 2). The skew check at port registers passed, setup at SS was +29.2 ps and hold at
FF +9.2 ps in a sign-off run of slack, clocks and electrical on that layout (run hold-route-12-signoff). The balance
pads rose from 286 to 510, because the path scale's registers on one tap made tap 6's tree the latest, and every other
group is padded to it. Clock latency at FF rose from about 373 to 392 ps for the same reason.

Power
-----

Sign-off's power check gives each instance's power in ``power/instances.tsv``, with every slab at the 81.28 mW of its
own run. The top's own cells drew 14.45 mW on the layout of hold-before (``signoff run --only power``, run
hold-before-power) and 14.18 mW in the release build clean-5. The hold cells fell from 0.66 to 0.22 mW, and the clock
tree's own cells (trunk, roots and pads) rose from 1.22 to 1.56 mW with the extra pads. With the slabs, the top drew
664.7 mW in release 1.0.1 (clean-3) and 664.4 mW in clean-5.
