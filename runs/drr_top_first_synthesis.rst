First synthesis of both levels and the slab count
=================================================

The top was synthesized on its first committed RTL (commit 823b072) with ``make top-synth`` (run top-synth-1). The
slab stands in it as a hardened block, timed by the SS view that the top flow then wrote from the slab's floorplan
database. The slab's count is that of its own first synthesis (run slab-synth-1, commit 73373c0).

By synthesis's own estimate of the layout, top-synth-1 missed the clock by 74 ps and slab-synth-1 met it with
12 ps to spare.

Cell counts
-----------

================  ==========  =========  ==============  ==========
level             cells       registers  cell area um2   SLVT cells
================  ==========  =========  ==============  ==========
``drr_top``       30,350      9,078      4,569           7.5 %
``drr_slab``      9,844       2,683      12,556          19.6 %
================  ==========  =========  ==============  ==========

The top's 30,358 netlist cells include the eight slab instances, which are left out above. The top was more than
twice the estimate of 14,000 cells. Most of it was registers: the load bus held the words of slabs k to 7 in spine
stage k (2,160 flops over the eight stages), the FIFO held 48 results of 48 bits (2,304 flops), and the flag bus and
the input skid register added about 1,200 more. The slab is well under its estimate of 24,000 cells.

Number of slabs
---------------

The requirement asks for about 206,000 placed cells and accepts 6 to 8 slabs. The total for each count is the top
plus that many slabs. The top was synthesized at 8 slabs only, and a smaller count shortens its spine, so the totals
at 6 and 7 are at most the figures below.

=========  ============================
slabs      top + slabs x 9,844 cells
=========  ============================
6          at most 89,414
7          at most 99,258
8          109,102
=========  ============================

Every total lies below 206,000 and grows with the count, so 8 slabs come nearest and ``NUM_SLABS`` stays at 8. Nothing
is padded and no function is cut. The design is about half the planned size, and the placed totals will add the
repair and clock buffers. Eight slabs stay nearest while a slab has fewer than about 23,400 cells.

Later synthesis
---------------

The top RTL was cut down from commit 40bef0c on. On commit e3b9ece the top synthesizes to 21,052 cells with 7,519
registers and 3,477 um2 (run top-synth-2, with the constraints of ``constraints/drr_top.synth.sdc``), and the slab
to 9,244 cells on commit 0fc30ff. The total at 8 slabs is then 95,004, and 8 slabs still come nearest.

What was not checked
--------------------

- The top was not synthesized at 6 or 7 slabs.
- The slack lines of top-synth-1 were not kept. The same RTL no longer gives the same netlist, because the slab's
  views now come from its placed database.
