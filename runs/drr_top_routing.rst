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

Run top-cts-3, on the slab's own views, with 226 pads:

=======  ===============  =============  ===========================  ================================
corner   slab pin skew    model insert   top minus slab registers     spread of top registers in a tap
=======  ===============  =============  ===========================  ================================
SS       5.1 ps           190.6 ps       9.8 to 25.0 ps               up to 42 ps
TT       4.4 ps           145.1 ps       0.2 to 12.2 ps               up to 25 ps
FF       4.0 ps           119.4 ps       -5.7 to 6.0 ps               up to 17 ps
=======  ===============  =============  ===========================  ================================

The top registers track the slab's at FF and run up to 25.0 ps late at SS, because the gates (RVT) and the top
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
top-route-3, keep-outs        7b6513e    slab's     38.2      3.7      8.5       3,121        0            5,293.1
============================  =========  =========  ========  =======  ========  ===========  ===========  ========

Run top-route-1a is given at global route, where it was judged. Run top-route-3 adds the keep-outs over the slabs
(see the sign-off section). ``mbist`` gives the same setup and hold as ``func`` at every corner, and ``shift`` meets
setup with 4,380.2 ps or more. Run top-route-1 took the views that the top wrote from the slab's final database. Run
top-route-2 takes the slab's own views, written after its hold ECO, whose insertion at FF is 119.4 ps instead of
142.5 ps. The shorter clock latency left less derate on every path from a port, and the repair after routing found
nothing to mend.

The worst setup ends are in the path scale, as at placement, and nothing fails in any mode.

.. code-block:: text

   top-route-1  u_path_scale.side_x_low[14]$_DFF_P_/D         38.4 (MET)
   top-route-1  u_setup.dx_ray[20]$_DFF_P_/D                  41.2 (MET)
   top-route-2  u_path_scale.third_remainder[11]$_DFF_P_/D    31.8 (MET)
   top-route-2  u_fifo.count[6]$_DFF_P_/D                     34.0 (MET)
   top-route-3  u_path_scale.third_remainder[11]$_DFF_P_/D    38.2 (MET)
   top-route-3  u_fifo.u_read_gate.u_cell/ENA                 40.0 (MET)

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
top-route-3, ``func``).

.. code-block:: text

   slab to slab (rays)  max SS   282.4 ps  g_slab[3].u_slab/ray_out_data[6] -> g_slab[4].u_slab/ray_in_data[6]
   slab to slab (rays)  min FF   104.5 ps  g_slab[3].u_slab/ray_out_data[53] -> g_slab[4].u_slab/ray_in_data[53]
   top to slab          max SS   187.1 ps  g_slab[7].u_spine.lanes_out[10] -> g_slab[7].u_slab/cfg_data[10]
   top to slab          min FF    87.5 ps  u_setup.ray_data[106] -> g_slab[0].u_slab/ray_in_data[106]
   slab to top          max SS    90.4 ps  g_slab[7].u_slab/scan_out[0] -> u_path_scale.side_x_high[6]/SI
   slab to top          min FF    58.1 ps  g_slab[7].u_slab/ray_out_data[21] -> u_path_scale.capture_sum[21]/D

- The tightest ray crossings for setup and for hold are between slab 3 and slab 4, whose clocks part at the
  trunk's root, so the whole trunk is outside the common path there.
- The slab pins differ by 4.0 ps at FF, well inside the 40 ps that the slab's input budget allows for its
  neighbour's clock.
- Every crossing between spine and slab keeps at least 58 ps of hold at FF in the models. Whether that holds inside
  the slabs is for the flat timing.

Sign-off
--------

The whole sign-off run on the layout of run top-route-2 was stopped after 40 minutes, during drc, which checks the
top on about 500 windows of 10 um and had finished 9. The checks that ended gave these results.

============  ======  =========================================================================================
check         result  figure or cause
============  ======  =========================================================================================
slack         pass    54 of 54 items, setup 16.9 ps at SS (``m_axis_tready`` to ``u_fifo.count[6]``), hold
                      1.6 ps at FF
clocks        pass    15 of 15 items
electrical    pass    19 of 19 items
sdc           pass    29 of 29 items, also constrained and exceptions
grid, power   pass    grid 7 of 7, power 3 of 3
placement     pass    4 of 4 items
bench         pass    12 of 12 runs, also coverage, crossings, design, structure, size and lock
equiv         fail    8 of 1,904 slab inputs differ from synthesis: ``g_slab[0].u_slab/scan_in[0]`` to ``[7]``
rtl           fail    220 of 7,788 registers undecided in ``u_path_scale`` (``a_rows``, ``b_rows``), and the same
                      8 slab inputs
gatesim       fail    0 of 18 runs: the assertion at ``slab_sample_gen.sv:76`` fires at time 0 in slab 5
lvs           fail    1 short, ``net2217`` (slab 7's ``bist_valid``) to ``net5711``
                      (``u_path_scale.capture_sum[23]/D``)
macros        fail    the slab's LEF differs from the one the layout was made with, in 12 obstructions
============  ======  =========================================================================================

- The short runs through slab 7. A repair buffer in the east corridor drives ``net5711``, and the router took it
  on M6 and M7 over the slab's east edge, from x = 1309.6 to 1320.9 um and up to y = 76.2 um, where the slab's LEF
  of 11:10 had no obstruction on M6. The slab's LEF written at 11:44 blocks every layer up to M6, and the top now
  keeps every layer up to M6 free over each slab but for 0.5 um along its edges. No signal wire of run top-route-3
  lies over a slab on M1 to M6.
- The slab's views and GDS were written anew at 11:44, while the run was going, which is what macros reports.
- The slab's scan inputs are driven by the west parts of the chains through their lockup latches, where the RTL
  takes them from the ports. The slab's own equivalence check proves that they are unread with ``scan_en`` at 0,
  but the check compares every input of a hardened block.
- Timing repair rebuilt cones of logic in the path scale's products at placement and behind the tree, and the
  check cannot decide their registers. Repair should keep the logic as it is in the next run.
- The gate-level runs stop on the slab's assertion before the reset has reached the slab, so the assertion needs a
  reset that is known to have been applied.

Rows for the failing checks stand in the pending list. drc, routing, ir and levels were not reached.

What was not checked
--------------------

- No flat timing across the top and the eight slab netlists was run. Hold inside a slab next to the top is judged
  only by the slab's own run.
- Run top-route-3 was laid out on the slab's views and GDS of 11:44. A sign-off run of lvs, routing and macros
  alone was made on it. Routing passes 6 of 6 items (528,440 um of signal wire), and macros and lvs find nothing,
  so the short is gone. The other checks were not run on it. A later slab layout needs another run of the top.
- SLVT cells are 9.0% of the routed top's 33,450 cells in run top-route-2, far under the limit of 32%, but the check
  of the project was not run on the routed netlist.
- Repair on global routes added about 2,700 buffers for slew and for wires that neighbours could disturb. Their cost
  was not measured against a run without them.
