Hold structure of the top
=========================

The top met hold at FF by 6.2 ps in sign-off (run top-signoff-5, layout top-route-9) and carried 4,694 hold buffers.
Its routing record named two causes: scan hops between clock groups, and inputs with a minimum delay of 0 against a
clock tree about 370 ps deep at FF. A hop between two clock groups needs 25 to 40 ps of delay, because the launch and
capture clocks do not share their last 150 ps (the pads and tree of each group), and the 5% derates count that part
twice.

Cause in the stitching
----------------------

The chains were cut into eight bands of equal height in each half of the die, each stitched out along its lower rows
and back along its upper rows. Every band crossed every clock group of its half, so that most hops joined two groups.
``flow/top/hold_report.tcl`` counts each hold buffer once, under the path that it delays (the cell or port that drives
its chain and the first pin past it), and on top-route-9 it put 2,658 of the 4,694 on scan hops.

Fix
---

``flow/top/scan_stitch.tcl`` now stitches within clock groups. A group is the registers of one clock gate, or the
ungated registers nearest one slab's clock tap, as the tree draws them. A group of more than 120 flops is cut into
pieces along x. The pieces of each half are shared out largest first to the chain that is shortest so far, east after
west, so that the eight full chains come out nearly equal. Each part runs away from the die edge through every other
one of its pieces and back through the rest, so both of its ends lie at the edge. The lockup latch at the end of each
west part stays.

Sharing the pads of groups that lie together was not done in this pass. With scan hops gone, the spine's own paths
between groups (1,365 buffers) are now the largest share.

Results
-------

Hold buffers by the path they delay (``make top-hold-report``):

==============  ====================  =====================  ======================
path            before (top-route-9)  after (top-route-12)   after (top-route-15)
==============  ====================  =====================  ======================
west port       586                   956                    783
scan hops       2,658                 53                     56
spine to slab   0                     0                      0
slab to slab    0                     0                      0
lockup latches  7                     12                     13
east port       2                     8                      16
spine internal  1,441                 1,287                  1,365
total           4,694                 2,316                  2,233
==============  ====================  =====================  ======================

========================  ======================  =====================
figure                    before                  after
========================  ======================  =====================
hold at FF, layout tool   8.2 ps (top-route-9)    8.7 ps (top-route-15)
hold at FF, sign-off      6.2 ps (top-signoff-5)  7.0 ps (top-only-15)
full chain lengths        3,645 to 3,655          3,622 to 3,674
chain spread (limit 10%)  0.27%                   1.42%
top flops in a chain      973 to 975              950 to 994
========================  ======================  =====================

The chain figures come from ``make check-scan`` on the final netlists, which shifts every chain in simulation and
holds the chain map against the netlist. The west port's count moved with the port budgets, whose reference register
changed between top-route-12 and top-route-15 (``runs/drr_top_closure.rst``).

Hold across abutting slabs
--------------------------

Hold between slabs under OCV is a named risk of the design specification. The worst slab-to-slab and spine-to-slab
hold paths of the flat timing after the change are listed in ``runs/drr_top_closure.rst`` with the clean build.
