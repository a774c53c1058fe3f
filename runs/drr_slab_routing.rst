Slab clock tree, routing and sign-off
====================================

These runs take the placed slab of slab-place-4 to a routed and filled GDS (``make slab-final``), repair the last
hold misses in one ECO round (``make slab-eco``) and write the slab's views for the top (``make slab-views``). Each
stage runs on 4 threads in under a minute, and the whole chain from synthesis in about 3 minutes. Sign-off was run
whole three times: on the final layout (signoff-1), after an ECO round on the sign-off parasitics (slab-eco-1,
signoff-2) and after the same round on its own extraction (slab-eco-2, signoff-3).

Clock tree
----------

The tree is built from the ``clk`` pin at the middle of the south edge with BUFx12 LVT cells, and its wires are
estimated on M5. It has 96 buffers in five levels, and the tree builder gives it 14.5 ps of skew and a largest slew
of 37.4 ps at the registers. The macros are taken off the clock net before the tree is built. Each facing pair of
macros then gets one buffer at the mouth of its pin channel, fed from the root net, and the register tree hangs
behind a BUFx2 and a BUFx12. The BUFx2 is sized for a lead of 30 ps at SS, on estimated wires.

The macro clock pins lie at the outer end of the pin channels, so about 42 um of channel wire ends every macro
branch. That wire does not scale with the corner as the cells do, so the lead shrinks from SS to FF:

==========================================  ======  ======  ======
figure (ps)                                 SS      TT      FF
==========================================  ======  ======  ======
register insertion delay, slab-cts-1        254.4   182.8   143.4
macro lead, slab-cts-1                      29.2    0.6     -15.7
register insertion delay, slab-eco-2 views  211.1   154.6   122.7
macro lead, slab-eco-2 views                60.1    32.1    15.8
register clock arrival, signoff-3           233.3   167.1   130.6
==========================================  ======  ======  ======

The slab-cts-1 figures are on estimated wires. The view figures are on extracted wires with an ideal driver at
``clk``, as the top sees the pin, and sign-off counts the BUFx4 driver of the port budgets as well (about 20 ps at
SS). The top's tree must allow for the view figures.

Hold is repaired with 10 ps in hand at every corner, after the tree and again on the global routes, in the
functional constraints and then in shift. Shift took most of the buffers (1,238 after the tree), since the scan
hops between neighbouring flops are short.

Routing
-------

The global route of slab-route-1 had no overflow with 30% of every layer held back (39 gcell edges passed the
adjusted capacity, all with free tracks). At that point setup had 26.4 ps and hold 10.9 ps, so detailed routing was
started. It converged in five passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 1123.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 152739 um.

The technology LEF has no antenna rules and the kit no diode cell, so antennas are only checked
(``check_antennas`` finds none). Fill cells of all three flavours fill every row after routing. Decaps are left out,
since their M1 can come too close to routed wires. The GDS is streamed by KLayout from the final DEF and the kit's
cell layouts. Its pin shapes are on datatype 251 and are covered by drawn metal on datatype 0 everywhere, so no copy
is needed. The kit has no layout for fakeram_256x64, which stays an empty cell and is judged as a black box.

Cause and fix
-------------

signoff-1 failed hold at FF by 5.5 ps on two input paths (``ray_in_data[14]`` and ``ray_in_data[90]`` into
``u_ray_in.ray_data``):

.. code-block:: text

   FAIL  slack        52 of 54 items passed, 582 s
           fail hold/func/FF: -0.005452 ns (at least 0), ray_in_data[14] to u_ray_in.ray_data[14]$_SDFF_PP0_/D;
           2 of 6548 endpoints miss, by 0.005466 ns in all

The input budget counts from the register nearest the mean arrival, whose leaf is about 20 ps earlier than that of
the capturing registers, and extraction took up the 10 ps that the repair had kept in hand on global routes. The ECO
round extracts the routed slab, locks every standing cell, repairs hold with 4 ps in hand in the functional and
shift constraints, removes the wires of the nets that it touched and routes them again. Its own extraction gave the
same miss as sign-off (-5.4 ps against -5.5 ps). In slab-eco-2 it added 99 hold buffers, resized 34 cells and
rerouted 258 nets without a violation:

.. code-block:: text

   eco before FF: setup slack 245.7 ps, hold slack -5.4 ps
   eco after SS: setup slack 32.0 ps, hold slack 33.2 ps
   eco after FF: setup slack 245.7 ps, hold slack 11.7 ps

slab-eco-1 read the sign-off parasitics of signoff-1 instead, which tied the stage to a sign-off run of the layout
before it. It reached 3.2 ps at FF, and signoff-2 passed slack on it with 5.9 ps. signoff-2 failed the exceptions
check on the functional false path to ``scan_out``, because the constraints were rewritten (comments only, the path
moved from line 20 to line 22) while it ran, so its sessions saw two versions of the file.

Results
-------

==============================  ===========  ===========  ===========
figure                          signoff-1    signoff-2    signoff-3
==============================  ===========  ===========  ===========
layout                          final        slab-eco-1   slab-eco-2
setup slack, SS (ps)            40.4         40.4         40.4
hold slack, FF (ps)             -5.5         5.9          11.1
hold slack, TT (ps)             14.0         22.1         22.1
shift hold slack, FF (ps)       10.3         11.2         11.1
clock skew (ps)                 15.6         15.6         15.6
port skew (ps)                  5.7          5.7          5.7
clock slew (ps)                 25.9         25.9         25.9
static drop (%)                 0.18         0.18         0.18
power (mW)                      81.3         81.3         81.3
router violations               0            0            0
placed cells                    12,176       12,281       12,275
verdict                         FAIL         FAIL         PASS
==============================  ===========  ===========  ===========

signoff-1 failed slack and record, and signoff-2 exceptions. The record check fails until a run with ``--record``
has written the slab's figures to ``runs/signoff.csv``, as signoff-2 and signoff-3 did. Every other check passed in
all three runs, DRC and LVS included, and signoff-3 signed the slab off:

.. code-block:: text

   PASS  slack        54 of 54 items passed, 892 s
   PASS  drc          3 of 3 items passed, 1654 s
   SIGNOFF PASS drr_slab: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The static drop is the largest of the two rails with the 1.5 mW charged to every macro, fed over the 87 M6 pin
shapes of each rail. Sign-off takes the power of the functional mode. A run of the power and drop checks alone with
the MBIST mode in a scratch copy of the configuration gave the same 81.3 mW and 0.18% (1.27 mV), since both modes
run the same workload under the same clock. Clock skew, port skew and clock slew are sign-off's figures, with skew between the registers
and the macros left out.

In ``runs.csv`` the row of slab-cts-1 holds the tree stage's own figures on estimated wires (setup at SS, hold at
FF), and the later rows hold those of the sign-off run on that layout (worst setup and hold over every mode and
corner). Areas count cells and macros, without taps and fill.

Not checked
-----------

- The router warned that a wire of ``bist_fail[8]`` runs on M4 too near the east die edge for a block that abuts
  another (DRT-9970). The slabs stand 10 um apart in the top, so it was left as it is.
- DRC ran on 52 of the die's 256 windows, and left 35,220 markers in rules that stock blocks break too.
- Macro timing uses the typical view at every corner.
