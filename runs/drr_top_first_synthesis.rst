First synthesis of both levels and the slab count
=================================================

The top was synthesized on its first committed RTL (commit 823b072) with ``make top-synth``. The slab stands in it
as a hardened block, timed by the SS view that the top flow writes from the slab's floorplan database. The slab's
count is the one of the slab flow's own synthesis (``build/drr_slab/synth/synth.log``, run at 08:08 on the slab RTL
of commit 347c0ca).

.. code-block:: text

   top:  [FLOW-040] 30358 cells, 9078 of them registers, area 104438.4; the clock of 889 ps is missed by 74 ps
   slab: [FLOW-040] 9261 cells, 2592 of them registers, area 12483.7; the clock of 889 ps is met with 0 ps to spare

Cell counts
-----------

================  ==========  =========  ==============  ==========
level             cells       registers  cell area um2   SLVT cells
================  ==========  =========  ==============  ==========
``drr_top``       30,350      9,078      4,569           7.5 %
``drr_slab``      9,261       2,592      12,484          9.9 %
================  ==========  =========  ==============  ==========

The top's 30,358 netlist cells include the eight slab instances, which are left out above. The top is more than
twice the estimate of 14,000 cells. Most of it is registers: the load bus holds the words of slabs k to 7 in spine
stage k (2,160 flops over the eight stages), the FIFO holds 48 results of 48 bits (2,304 flops), and the flag bus
and the input skid register add about 1,200 more. The count stays under the sign-off bound of 1.5 times the planned
28,000 cells. The slab is well under its estimate of 24,000 cells.

Number of slabs
---------------

The requirement asks for about 206,000 placed cells and accepts 6 to 8 slabs. The total for each count is the top
plus that many slabs. The top was synthesized at 8 slabs only, and a smaller count shortens its spine, so the totals
at 6 and 7 are at most the figures below.

=========  ============================
slabs      top + slabs x 9,261 cells
=========  ============================
6          at most 85,916
7          at most 95,177
8          104,438
=========  ============================

Every total lies below 206,000 and grows with the count, so 8 slabs come nearest and ``NUM_SLABS`` stays at 8. Nothing
is padded and no function is cut. The design is about half the planned size, and the placed totals will add the
repair and clock buffers.

Later synthesis
---------------

The top RTL was cut down in commits 40bef0c and dd4c5c0. On dd4c5c0 the top synthesizes to 20,788 cells with 7,427
registers, and to 20,773 cells with the scan allowance of the placement runs. The total at 8 slabs is then 94,876,
and 8 slabs still come nearest.

What was not checked
--------------------

- The slab RTL changed after the slab's synthesis run (commit 0fc30ff), so its count may move. Eight slabs stay
  nearest while a slab has fewer than about 23,400 cells.
- The top was not synthesized at 6 or 7 slabs.
