Top clock tree and routing
==========================

These runs take the placed top through its clock tree, timing repair, global and detailed routing, fill and a GDS
that holds the slab's own layout (``make top-route top-final top-timing``). Figures come from the routed database
with extracted wires, read once for each corner, in one session for each mode.

Clock trunk and taps
--------------------

``clk`` enters at the middle of the south edge. The trunk is a binary tree of LVT buffers along the spine at
y = 12.15 um, from a root at the die's middle to two, four and then eight taps. Each tap lies under the middle of a
slab, whose clock pin the script finds by query. Every branch is cut into segments of 82.6 um, each ending in a
buffer, so every way from the port to a tap passes eight equal stages. Each tap drives two roots: one for its slab's
clock pin and one for the top registers beside that slab. The end units hang on the taps of slab 0 and slab 7.

The tree builder then makes only the trees behind the top roots and behind the 83 clock gates, with the slab's own
tree cell (BUFx12, LVT). Every gate's group and each root of ungated registers is padded with BUFx2 cells until its
registers meet the latest group of its tap. Each slab pin or top root is then padded until the top registers of a
tap meet that slab's registers at the pin's arrival plus the insertion delay of the slab's model. The insertion is
read from the model's clock-tree-path tables at the pin's slew. The balance is set at FF, where hold between top and
slab is closest.

Run top-cts-2, on the slab's own views, with 292 pads:

=======  ===============  =============  ===========================  ================================
corner   slab pin skew    model insert   top minus slab registers     spread of top registers in a tap
=======  ===============  =============  ===========================  ================================
SS       4.7 ps           190.6 ps       9.1 to 28.5 ps               up to 39 ps
TT       4.3 ps           145.1 ps       1.6 to 12.5 ps               up to 27 ps
FF       3.9 ps           119.4 ps       -5.7 to 5.3 ps               up to 22 ps
=======  ===============  =============  ===========================  ================================

The top registers track the slab's at FF and run up to 28.5 ps late at SS, because the gates (RVT) and the top
trees scale more from FF to SS than the slab's tree does. This costs top-to-slab setup at SS, where the slab's
input budget leaves far more than that.

What the first trees showed
---------------------------

- The views that the top wrote from the slab's placed database have a clock pin of 1,188.6 fF and no insertion
  delay. Driven from a tap, that pin arrived 790 ps after the clock at FF, so any balance against it was
  meaningless. The top's views are now written with the clock tree from the slab's final database, and the top
  takes the slab's own views once they exist (clock pin 8.5 fF).
- The tree builder does not count a clock gate's delay and the gate's own tree. Under tap 1 the ungated registers
  were clocked at 465 ps and the gated ones at 657 ps at SS. Repair behind that tree added about 5,200 hold buffers
  and still missed setup by 95.6 ps from ``rst_n``. The pads per gate bring the spread in a tap to 39 ps at SS and
  22 ps at FF.
- Hold repair also pads ends that meet hold narrowly, for coupling, on top of the 8 ps of hold uncertainty in the
  constraints. With a margin of 5 ps it took 2,947 buffers for 82 failing ends at global route, 6,168 in all, and
  setup then missed by 24.1 ps on ``s_axis_tdata[120]`` behind a chain of five hold buffers. Hold is now repaired to
  a margin of -0.01 ps before routing and to 2 ps on extracted wires after it.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. M1 carries the cell pins and rails and is left out, and M8 and M9
carry only the supply mesh. Every layer keeps a quarter of its tracks free in global routing. After the repair on
global routes, 201 gcell edges exceed that adjusted capacity by 208 tracks in run top-route-2, all with free tracks
left, so there is no overflow. The ray and scan buses climb in the end corridors as planned.

The first detailed route (run top-route-1a) ended with four violations, all at the south edge.

.. code-block:: text

   Short           net:rst_n   net:VSS  (660.576, 0.000) - (660.600, 0.027) on M5
   Short           net:scan_en net:VSS  (660.672, 0.000) - (660.696, 0.027) on M5
   Lef58EolKeepOut net:rst_n   net:VSS  (660.554, -0.027) - (660.576, 0.000) on M5

The pins had been placed in a window of 10 um around the middle, before the supply grid existed, and two of them
fell on the M5 landing of the via stack under the VSS strap at x = 660.8 um. The window is now 8 um wide and lies
between the M7 straps at 660.8 and 671.6 um. Every later route closed with no violation and no antenna fault.

Results
-------

============================  =========  =========  ========  =======  ========  ===========  ===========  ========
run                           commit     views      setup SS  hold FF  hold TT   hold bufs    router viol  cell um2
============================  =========  =========  ========  =======  ========  ===========  ===========  ========
top-place-8 (ideal clock)     33478bd    placed     23.5      31.3     n/a       0            not routed   4,606.1
top-route-1a, pins on strap   none       top's      -0.2 GR   4.2 GR   n/a       n/a          4            n/a
top-route-1                   de36b86    top's      38.4      3.9      10.2      4,072        0            5,328.8
top-route-2                   8e2f4f7    slab's     31.8      2.6      8.7       2,784        0            5,245.7
============================  =========  =========  ========  =======  ========  ===========  ===========  ========

Run top-route-1a is given at global route, where it was judged. ``mbist`` gives the same setup and hold as ``func`` at every corner, and ``shift`` meets setup with 4,397.9 ps or
more. Run top-route-1 took the views that the top wrote from the slab's final database. Run top-route-2 takes the
slab's own views, written after its hold ECO, whose insertion at FF is 119.4 ps instead of 142.5 ps. The shorter
clock latency left less derate on every path from a port, and the repair after routing found nothing to mend.

The worst setup ends are in the path scale, as at placement, and nothing fails in any mode.

.. code-block:: text

   top-route-1  u_path_scale.side_x_low[14]$_DFF_P_/D         38.4 (MET)
   top-route-1  u_setup.dx_ray[20]$_DFF_P_/D                  41.2 (MET)
   top-route-2  u_path_scale.third_remainder[11]$_DFF_P_/D    31.8 (MET)
   top-route-2  u_fifo.count[6]$_DFF_P_/D                     34.0 (MET)

Hold buffers
------------

Of the 4,072 hold buffers of run top-route-1, 2,120 end at a scan input and 1,313 at a data input, many of them
behind an input port. Both have one cause. The top's registers are clocked about 370 ps after the port at FF, and
the 5% derates give a launch and a capture that do not share their last 150 ps of clock path (the pads and tree of
each gate) about 15 ps of pessimism. A scan hop between two gates' groups, or an input with a minimum delay of 0
against the mean arrival, then needs 25 to 40 ps of delay. To cut this further, the chains should be stitched
within each clock group, and the pads shared by groups that lie together.

Slab boundary
-------------

The top sees the slabs only through their models, so these figures leave out the paths inside the slabs (run
top-route-2, ``func``).

.. code-block:: text

   slab to slab (rays)  max SS   276.3 ps  g_slab[3].u_slab/ray_out_data[6] -> g_slab[4].u_slab/ray_in_data[6]
   slab to slab (rays)  min FF   103.0 ps  g_slab[5].u_slab/ray_out_data[53] -> g_slab[6].u_slab/ray_in_data[53]
   top to slab          max SS   187.9 ps  g_slab[7].u_spine.lanes_out[9] -> g_slab[7].u_slab/cfg_data[9]
   top to slab          min FF    64.0 ps  u_setup.ray_data[21] -> g_slab[0].u_slab/ray_in_data[21]
   slab to top          max SS    95.2 ps  g_slab[7].u_slab/scan_out[3] -> u_path_scale.fourth_sum[8]/SI
   slab to top          min FF    55.3 ps  g_slab[7].u_slab/ray_out_data[104] -> u_path_scale.capture_tag[4]/D

- The tightest ray crossing for setup is between slab 3 and slab 4, whose clocks part at the trunk's root, so the
  whole trunk is outside the common path there.
- The slab pins differ by 3.9 ps at FF, well inside the 40 ps that the slab's input budget allows for its
  neighbour's clock.
- Every crossing between spine and slab keeps at least 55 ps of hold at FF in the models. Whether that holds inside
  the slabs is for the flat timing.

What was not checked
--------------------

- No flat timing across the top and the eight slab netlists was run. Hold inside a slab next to the top is judged
  only by the slab's own run.
- The slab's own views were written while its layout was still being revised. The top was laid out on the views and
  the GDS in place at 11:11, and a later slab layout needs another run of the top.
- Repair on global routes added about 2,700 buffers for slew and for wires that neighbours could disturb. Their cost
  was not measured against a run without them.
- The SLVT share of the routed top was not counted.
