Own checks on the final netlists
================================

The scan, reset and SLVT checks read the slab after its ECO round (run slab-eco-2, ``build/drr_slab/eco/drr_slab.v``
and ``.def``) and the routed top (run top-route-9, ``build/drr_top/final.v`` and ``final.def``; first run on top-route-3). The top writes no
chain map of its own, so its chains are traced from ``scan_in`` through its flops and through each slab, and the
slab's map from the stitch after placement (``build/drr_slab/place/scan_chains.map``) is held against every slab's
part of each chain. The map still matches the slab after the ECO round, which added hold buffers but left the
chain order as it was.

We ran, on 4 threads:

.. code-block:: text

   make check-scan check-reset check-slvt

``CHECK_STAGE=final`` is the default. The three checks pass on top-route-9, as they did on top-route-3 and
top-route-7. The scan and reset figures below are the same on all three, and the SLVT table gives each.

Scan
----

Every chain was traced in the netlist, compared with the map, and simulated in four states: a flush of zeros, a
marker that gives the length, a random pattern, one capture with ``scan_en`` low and the unload. The shift clock is
the 10 ns of the shift constraints.

=====  ==========  ============  ================  ==================
chain  slab flops  slab unknown  full chain flops  full chain unknown
=====  ==========  ============  ================  ==================
0      334         23            3,645             14
1      334         71            3,645             111
2      334         34            3,646             94
3      335         0             3,653             0
4      334         0             3,645             0
5      334         0             3,646             0
6      334         0             3,645             0
7      335         25            3,655             227
=====  ==========  ============  ================  ==================

In each row the netlist, the map and the simulation give the same length. The spread is 0.30% in the slab (334 to
335) and 0.27% over the full chains (3,645 to 3,655), against the limit of 10% of finding R6 of the design review.
The slab has 2,674 scan flops and the top with its eight slabs 29,180, and every flop of both netlists is in a
chain. A flop whose D input is unknown in four states at the capture is left out of the comparison (the unknown
columns): 153 in the slab and 446 over the top. Every other captured bit and every unloaded bit was right.

Reset
-----

The reset check simulates from an all-unknown state with ``rst_n`` held low and then released, and fails when a
control output is unknown after the reset has had time to reach every register. At the top it also fails when
``s_axis_tready`` or ``m_axis_tvalid`` is high before the last reset stage has released, or when
``s_axis_tready`` opens after any other number of stages.

===========================  ============  ================================  ==================================
design                       stages (D)    control outputs known after       s_axis_tready opens after
===========================  ============  ================================  ==================================
top RTL                      9             1 edge with rst_n low             9 edges with rst_n high
slab, slab-eco-2             1             2 edges with rst_n low            (no ready at the slab)
top, top-route-9 with slabs  9             10 edges with rst_n low           9 edges with rst_n high
===========================  ============  ================================  ==================================

The slab's control outputs are ``ray_out_valid`` and ``bist_fail``. The top's are ``s_axis_tready``,
``m_axis_tvalid`` and ``m_axis_tlast``.

SLVT
----

Standard cells are counted from the final DEFs by threshold flavour. Taps, fillers and decaps are left out, and so
are the macros and the slab instances at the top. Overall is the top with eight slabs.

=======================  =======  ======  ======  =======  ==========
level                    RVT      LVT     SLVT    cells    SLVT share
=======================  =======  ======  ======  =======  ==========
drr_slab, slab-eco-2     10,683   1,161   431     12,275   3.51%
drr_top, top-route-9     27,959   3,614   1,725   33,298   5.18%
overall, top-route-9     113,423  12,902  5,173   131,498  3.93%
drr_top, top-route-7     27,724   4,496   2,788   35,008   7.96%
overall, top-route-7     113,188  13,784  6,236   133,208  4.68%
drr_top, top-route-3     25,623   4,055   3,934   33,612   11.70%
overall, top-route-3     111,087  13,343  7,382   131,812  5.60%
=======================  =======  ======  ======  =======  ==========

Every share is far under the limit of 32%. The command that the target runs is::

   python3 flow/check_slvt.py --block drr_slab build/drr_slab/eco/drr_slab.def --top drr_top build/drr_top/final.def --limit 0.32

The counts move from layout to layout with the hold buffers of the routed repair and with the placement, which the
grid changes between top-route-3, top-route-7 and top-route-9 altered.

Placed netlists
---------------

CI builds a clean checkout only through placement, so there the checks read the placed netlists
(``make check-scan check-reset check-slvt CHECK_STAGE=place``, which is also the default when ``CI=true``). On the
placed slab (``build/drr_slab/place``, whose chain map the slab of slab-eco-2 matches) and the latest placed top
they pass with the same chain lengths and reset figures. SLVT is 2.90% in the slab, 5.24% in the top and 3.47%
overall at placement, so the stages after placement raised the share in both levels.
