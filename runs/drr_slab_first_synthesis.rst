First synthesis of the slab
===========================

The slab was synthesized at SS with LVT, RVT and SLVT cells on its first committed RTL (commit 73373c0), with
``make slab-synth`` (run slab-synth-1). Registers keep the RTL's names and polarity, and the constraints are those
of ``func``.

.. code-block:: text

   [FLOW-040] 9844 cells, 2683 of them registers, area 12555.7; the clock of 889 ps is met with 12 ps to spare,
   by an estimate of the layout (wires, clock tree, buffers at the ports)
   worst slack -43.9260
   total negative slack -530.5975

The slack lines are taken with ideal clocks and wires by fan-out alone, before any repair. The estimate of the
layout in FLOW-040 calls the clock met.

================================  ============  ==================================
figure                            slab-synth-1  note
================================  ============  ==================================
cells                             9,844         16 macros and 42 clock gates among them
registers                         2,683
area (um2)                        12,555.7      11,007.5 of it in the macros
SLVT cells                        1,929 (19.6%) limit 32%
LVT cells                         1,192
RVT cells                         6,707
================================  ============  ==================================

The count is well under the estimate of 24,000 cells and under the reviewers' 14,000 to 16,000. The macros take 88%
of the area, so the outline follows from them and the starting utilization. At 53% the core is 154.9 x 155.0 um,
which is just wider than the four macro pairs with their pin channels (153.8 um).

Later synthesis
---------------

The RTL of commit 0fc30ff (the base of slab-place-1) gives 9,244 cells with 2,592 registers and 12,482.6 um2, met
with 2 ps to spare by the estimate. Its SLVT share is 7.8% of the 9,228 logic cells.

What was not checked
--------------------

- The count at the other corners and the growth from repair and the clock tree.
