Own checks seen to fail
=======================

Each of our own checks was run on a bad input and seen to fail with the expected reason. ``make check-selftest``
builds every bad input from the placed layouts by script (``flow/bad_inputs.py``), runs the check on it through
``flow/expect_failure.py``, and passes only when each check exits non-zero and prints a line that names the fault.
A check that passes the bad input, or fails on another line such as a crash or a missing file, fails the target. It
reads only placed files, so CI can run it, and it takes about 25 s on 4 threads.

The inputs were the placed slab (``build/drr_slab/place``, with the chain map that the slab of slab-eco-2 matches)
and the latest placed top (``build/drr_top/3_place.def``). The scan and reset cases run at the slab, whose checks share their code
with the top's and run in seconds. The output of each check is kept in ``build/checks/selftest/NAME.log``.

Bad inputs
----------

===============  ==================  ===============================================================================
case             check               bad input
===============  ==================  ===============================================================================
scan_cut         scan                scan input of chain 3's flop at position 100 (``u_ray_in.ray_data[7]``) left
                                     open
scan_enable_off  scan                scan enable of chain 5's flop at position 200 (``u_accum.fields[49]``) tied to
                                     0, so it loads its D input during shift
scan_enable_on   scan                scan enable of chain 6's flop at position 150 (``u_interp.fx_z[0]``) tied to 1,
                                     so it shifts at the capture
scan_bypass      scan                40 flops of chain 0 from position 100 bypassed, the first of them given a
                                     constant scan input
reset_removed    reset               reset of the sticky flag ``u_bist.bist_fail[0]`` removed: its D input is taken
                                     from its own output, which is its next state with no reset term while no BIST
                                     runs
reset_late       reset (top RTL)     copy of ``tb/reset_x_tb.sv`` that expects 10 reset stages, as a design whose
                                     ports open one stage early looks to the testbench
slvt_swap        SLVT                every second RVT logic cell of the slab's DEF swapped to SLVT
channel          slab floorplan      macro 1 of bank 0 moved 1 um west, which narrows its pin channel to 4 um
outline          top floorplan       die outline of the top's DEF widened by 20 um to the east
===============  ==================  ===============================================================================

The scan_cut, scan_enable_on and reset_late cases are the bad inputs that were first made by hand.

What the checks printed
-----------------------

.. code-block:: text

   scan_cut: failed as expected (exit 1): FAIL drr_slab: chain 3 of drr_slab broken after 100 flops: no next stage on net _00602_
   scan_enable_off: failed as expected (exit 1): FAIL chain 5: scan_out is x after 351 cycles of zeros (broken chain)
   scan_enable_on: failed as expected (exit 1): FAIL chain 6: 1 flops did not capture their D input, first u_interp.fx_z[0]$_SDFF_PP0_ at position 150
   scan_bypass: failed as expected (exit 1): FAIL chain length spread 12.24% above 10%
   reset_removed: failed as expected (exit 1): ERROR: build/checks/selftest/reset_removed/reset_x_tb.sv:83: control output unknown: ray_out_valid 0, bist_fail 000000000000000x at 1.776 ns (2 low edges, 0 high edges)
   reset_late: failed as expected (exit 1): ERROR: build/checks/selftest/reset_late/reset_x_tb.sv:62: s_axis_tready is 1 before every reset stage has released at 43.512 ns (40 low edges, 9 high edges)
   slvt_swap: failed as expected (exit 1): FAIL drr_slab: SLVT share 46.71% above 32%
   channel: failed as expected (exit 1): FAIL pin channel at x = 17.41 is 4.00 um, not 5.0
   outline: failed as expected (exit 1): FAIL east corridor is 29.978 um, not within 8.0 to 12.0
   SELFTEST PASS: every bad input failed its check

Some cases print further failures of the same fault, which the logs keep:

- scan_cut also finds 235 flops in no chain, chain 3 shorter than its map and an unknown ``scan_out``.
- scan_bypass also finds 40 flops in no chain and chain 0 shorter than its map (294 against 334 flops).
- slvt_swap also fails overall, at 36.69%.
- outline also finds every east port off the east edge.

The structure of the netlist is unchanged in scan_enable_off and scan_enable_on, so only the simulation finds
them. In scan_enable_off the flop loads an unknown D input while the chain shifts, so the chain carries an unknown
value to ``scan_out``.

Command
-------

.. code-block:: text

   make check-selftest
