Floorplan check of the placed top
=================================

``make check-top-floorplan`` reads the placed top (``build/drr_top/3_place.def`` of run top-place-8) with the slab's
abstract and holds it to the floorplan: one row of eight slabs in order and in one orientation, channels within the
specification's 12 um, corridors of 8 to 12 um at both ends, every top cell in the spine or a corridor, the ports on
their edges, signals up to M7 and the supplies on M9 alone. CI runs it after the top's placement.

On top-place-8 it printed::

    die: 1331.136 x 188.630 um, aspect 7.06:1
    channel g_slab\[0\].u_slab to g_slab\[1\].u_slab: 9.978 um
    channel g_slab\[1\].u_slab to g_slab\[2\].u_slab: 10.026 um
    corridors: west 10.032 um, east 9.978 um
    cells outside the spine and corridors: 0
    PENDING supply pin VDD is on ['M1', 'M2', 'M8'], not M9 alone
    PENDING supply pin VSS is on ['M1', 'M2', 'M8'], not M9 alone
    top floorplan check: PASS (0 failures, 2 pending)

The supply pins are the grid's edge pins, and the bump layer has none. That item stands open in the pending list
under ``top-floorplan.supply-pins`` until the top's grid puts its pins on M9 under the bump array.

Seen to fail
------------

- With the channel limit lowered to 9.99 um, the three channels of 10.026 um failed and the check exited 1.
- With slab 3 renamed to slab 9 in a copy of the DEF, it reported the missing index, two channels out of range and an
  east corridor of 670.554 um, and exited 1.
- Without the pending row, the two supply pins failed and the check exited 1.
