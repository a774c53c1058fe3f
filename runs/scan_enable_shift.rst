Scan enable timed in shift
==========================

Release 1.0 held ``scan_en`` by case analysis in every mode at both levels (0 in ``func`` and ``mbist``, 1 in
``shift``), so no path from it was timed. A tester clears ``scan_en`` between the last shift cycle and the capture
cycle at the 100 MHz shift clock and sets it again after capture, so its arrival at every scan flop's SE pin and
every clock gate's test enable is a setup and a hold check at 10 ns. The shift constraints now leave it free and time
it as an input against its budget, 2.5 ns at the top's pin and 4.0 ns at the slab's (see Budgets below), while
``func`` and ``mbist`` keep it at 0.

Endpoints
---------

Freeing ``scan_en`` adds only its own endpoints. The scan flops' functional and scan inputs and the clock gates'
enables were already timed in ``shift`` with it held (``make scan-enable-timing``, endpoints counted once with
``scan_en`` free and once held at 1):

=====================  ==========  ==============  ===========================================================
level                  held at 1   free            added
=====================  ==========  ==============  ===========================================================
slab                   6,689       9,405           2,716: SE of 2,674 scan flops, test enable of 42 clock gates
top (slabs by model)   17,598      25,477          7,879: SE of 7,788 scan flops, test enable of 83 clock gates,
                                                   ``scan_en`` of the eight slabs
flat                                               29,599 paths from ``scan_en`` (7,871 of the top, 2,716 in each
                                                   slab)
=====================  ==========  ==============  ===========================================================

Before
------

The released layouts (clean-2 at ab51c57) were timed with the new shift constraints, first by the layout tool's
timer (run scan-enable-1, ``make scan-enable-timing``) and then by sign-off (``signoff run --only slack``, runs
slab-shift-0 and top-shift-0). Setup from ``scan_en`` has more than 5 ns to spare everywhere. Hold misses at both
levels, at SE pins only; every clock gate's test enable meets hold by more than 80 ps.

=============================  ==========================  ===========================  ================================
figure                         slab                        top (slabs by their views)   flat
=============================  ==========================  ===========================  ================================
setup from ``scan_en``, SS     +5,046.8 ps                 +6,625.5 ps                  +6,150.7 ps
hold from ``scan_en``, FF      -7.6 ps, 2 SE pins miss     -5.4 ps, 47 SE pins miss     -8.3 ps, 64 SE pins miss
hold from ``scan_en``, SS      +0.9 ps                     -6.6 ps, 47 SE pins miss     -7.0 ps, 47 SE pins miss
sign-off hold in ``shift``     -1.5 / -2.9 / -8.8 ps at    -3.6 / -2.1 / -3.0 ps at     (not a sign-off run)
                               SS / TT / FF, 2 endpoints   SS / TT / FF, 44 / 34 / 50
                                                           endpoints
=============================  ==========================  ===========================  ================================

Cause
-----

The port budgets let ``scan_en`` change at the mean clock arrival. A SE pin then meets hold only if the shortest way
from the pin through the scan-enable buffers is longer than that flop's clock arrival above the mean, plus the hold
time and the 8 ps uncertainty. The misses are the flops with a late clock nearest the pin.

- Slab: the port buffer drives ``u_load.load_data[59]`` and ``[58]`` directly beside the pin. ``scan_en`` reached SE
  28.6 ps after the reference edge, and the flop's clock came 20.0 ps after it, with 8.2 ps of hold time (FF).
- Top: the flops of ``g_slab[4].u_spine`` behind the clock gate ``u_lane_gate`` are clocked 41.9 ps after the
  reference register at FF, and ``scan_en`` reached them through one BUFx12f branch and one BUFx4f leaf, 50.0 ps
  after the reference edge, against 5.5 ps of hold time.

Each miss belongs to the tree's insertion delay against the clock's, so it is mended in the tree and not by hold
buffers on the leaves. Hold repair on the routed top would have padded 47 leaves one by one.

Fix
---

``flow/scan_enable_delay.tcl`` delays the root of the scan-enable buffers at each level. It runs in the clock tree
stage, right after the tree is built and before timing repair, with the shift constraints read and ``scan_en`` free,
and adds BUFx4f cells at the pin one at a time until every path from ``scan_en`` meets hold by 25 ps at SS, TT and FF
on placement parasitics. The cells are kept from repair. One chain moves every leaf alike, and setup from
``scan_en`` has over 5 ns to give.

A second fault came to light on the way. The slab's stages read the functional constraints and then the shift
constraints in one session for the shift hold repair. A constraints file adds to what was read before, and the
functional ``set_case_analysis 0`` on ``scan_en`` stayed in force once the shift file no longer set it: in a test
session on the released slab, no path left ``scan_en`` after both reads, and one did after ``unset_case_analysis``.
The shift repair would have timed neither the SE pins nor, with SE held at 0, the scan hand-overs. Each shift read
in ``flow/slab/cts.tcl``, ``route.tcl`` and ``eco.tcl`` is now preceded by ``unset_case_analysis [get_ports scan_en]``.

After
-----

Both levels were laid out again from the clock tree on (the slab) and from the floorplan on (the top, whose stages
read the slab's new views). A first whole run in the working build (rc-1, commit 46d5a09) passed, and the release
build from a fresh clone (clean-3, commit b34e510, 113 minutes) gave the same layouts (equal DEF, netlist, Liberty
and SPEF files) and the same verdicts: SIGNOFF PASS at both levels, flat timing and every own check passing. The
delay stage logged:

::

    slab: scan enable delay: 4 cells of BUFx4f_ASAP7_75t_L, worst hold from scan_en -1.2 ps before and 32.5 ps after
    top:  scan enable delay: 5 cells of BUFx4f_ASAP7_75t_L, worst hold from scan_en -16.1 ps before and 29.0 ps after

Paths from ``scan_en`` in ``shift`` on the routed layouts (``make scan-enable-timing``, run clean-3). No endpoint
misses:

===============================  ===============  ==========================  ===============
figure                           slab             top (slabs by their views)  flat
===============================  ===============  ==========================  ===============
setup from ``scan_en``, SS       +4,975.5 ps      +5,985.8 ps                 +5,979.2 ps
hold from ``scan_en``, FF        +26.9 ps         +31.5 ps                    +35.0 ps
hold from ``scan_en``, SS        +67.9 ps         +72.0 ps                    +74.7 ps
worst hold in ``shift``, SS      +32.7 ps         +16.2 ps                    +19.5 ps
worst hold in ``shift``, TT      +22.1 ps         +7.9 ps                     +11.8 ps
worst hold in ``shift``, FF      +11.1 ps         +3.4 ps                     +7.4 ps
===============================  ===============  ==========================  ===============

The last three rows are sign-off's slack check at the slab and the top and ``make flat-timing``, over every
endpoint of the mode. Their worst paths are not from ``scan_en``; they are the same as in ``func``.

The worst hold from ``scan_en`` is now at ``u_load.load_data[58]`` in the slab and at
``g_slab[3].u_spine.slot_index_out[2]`` at the top. The cells added are the four BUFx4f in each slab (32 in all)
and five at the top. Setup from ``scan_en`` to the flops and gates gave up about 75 ps at each level. The top's worst
setup from ``scan_en`` now ends at slab 7's pin (+5,985.8 ps), which the release 1.0 model did not time.

Worst hold path at the top at FF, before (sign-off, top-shift-0, ``timing/shift/FF/hold.rpt``, times in ns) and
after (``make scan-enable-timing``, clean-3, times in ps):

::

    before  0.3436 ^ u_path_scale.a_high[15]$_DFF_P_/CLK      reference register
            0.3540 v scan_en (in)
            0.3680 v scan_en_buf_30/Y (BUFx12f_ASAP7_75t_L)
            0.3920 v scan_en_buf_28/Y (BUFx4f_ASAP7_75t_L)
            0.3931 v g_slab[4].u_spine.load_addr_out[9]$_DFF_P_/SE   data arrival
            0.3826 ^ g_slab[4].u_spine.load_addr_out[9]$_DFF_P_/CLK  + 0.0080 uncertainty + 0.0055 hold
           -0.0030   slack (VIOLATED)

    after    327.6 ^ u_fifo.g_entry[39].value[26]$_DFF_P_/CLK   reference register
             328.4 v scan_en (in)
             379.0 v scan_en_delay_0/Y (BUFx4f_ASAP7_75t_L)   after five delay cells
             393.3 v scan_en_buf_30/Y (BUFx12f_ASAP7_75t_L)
             413.7 v scan_en_buf_26/Y (BUFx4f_ASAP7_75t_L)
             414.2 v g_slab[3].u_spine.slot_index_out[2]$_DFF_P_/SE   data arrival
             369.5 ^ g_slab[3].u_spine.slot_index_out[2]$_DFF_P_/CLK  + 8.0 uncertainty + 5.2 hold
              31.5   slack

Budgets
-------

The slab's own budget for ``scan_en`` in ``shift`` is 4.0 ns, the top's 2.5 ns plus its tree. Flat timing reads each
slab pin against the mean clock arrival at that slab's registers, which is what the slab's budget counts from:

===========  =======================  ========================
slab         latest at SS after its   earliest at FF after its
             mean clock arrival       mean clock arrival
===========  =======================  ========================
0            2,954.7 ps               182.2 ps
1            2,871.8 ps               135.4 ps
2            2,800.2 ps               95.9 ps
3            2,730.7 ps               60.9 ps
4            2,729.4 ps               60.5 ps
5            2,803.1 ps               100.4 ps
6            2,887.7 ps               146.4 ps
7            2,988.9 ps               207.1 ps
===========  =======================  ========================

Every slab pin takes ``scan_en`` within the slab's [0, 4.0] ns, with at least 1,011 ps to spare on the late side and
60.5 ps on the early side (run clean-3).

Not checked
-----------

- ``scan_en`` was timed with the shift clock at 10 ns alone. A tester that runs capture at speed would need its own
  mode, which the locked limits do not name.
- The budget agreement above is read from the report and is not a check that can fail.
