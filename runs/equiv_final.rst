Equivalence of the final netlists
=================================

We prove each level's final netlist against its RTL with ``scan_en`` held at 0 and the scan outputs taken off both
sides. Registers are not paired by name: every power-up of the netlist must act as some power-up of the RTL at
every compared point in every cycle. The synthesis stages of the run that made each netlist guide the search. At
the top, every slab is a box compared at its pins, described by the slab's SS Liberty view from its ECO layout.

Inputs
------

The hashes are the first 12 digits of each file's SHA-256. The RTL is that of commit b35c5c8, which differs from
the RTL of both layouts only in assertions that synthesis does not read.

========================================  ===========  ============  ===========================================
file                                      run          SHA-256       note
========================================  ===========  ============  ===========================================
``build/drr_slab/eco/drr_slab.v``         slab-eco-2   558f1b71d88d  after clock tree, routing and the hold ECO
``build/drr_slab/synth/stages``           slab-eco-2   n/a           stages of the synthesis behind that layout
``build/drr_slab/views/drr_slab_SS.lib``  slab-eco-2   2e428b4b0364  the slab's box at the top
``build/drr_top/final.v``                 top-route-5  8c0587ddf908  after clock tree, routing and repair
``build/drr_top/synth/stages``            top-route-5  n/a           stages of the synthesis behind that layout
========================================  ===========  ============  ===========================================

Results
-------

Times are the wall time of the make command, which for ``top-equiv`` includes the slab's proof that it needs.
Only exit 0 of the checker passes. Exit 1 means a difference and exit 2 no answer.

==============================  =====================  ==============================  ======  ==================
run                             command                checker result                  time    compared
==============================  =====================  ==============================  ======  ==================
slab-equiv-final-1              make slab-equiv-final  equal (exit 0)                  7.7 s   1,459 points
top-equiv-1                     make top-equiv         equal (exit 0)                  26.9 s  3,482 points
equiv-selftest-1                make equiv-selftest    different (exit 1), as the      22.4 s  1,459 points
                                                       target requires
top-equiv-uncut-1               see below              different (exit 1)              53 s    2,220 points
==============================  =====================  ==============================  ======  ==================

No compared point was left open in any run. The top proof also passed, with the same scripts, on the netlist of
top-route-3 (``cb9eb6f1a13b``) before top-route-5 replaced it, and on the netlist of top-route-9 at commit 41a370d
(run top-equiv-2, ``make top-equiv``, equal with exit 0 in 36.8 s), whose RTL is the frozen RTL of commit e821b60.

Slab
----

The slab's 133 output bits other than ``scan_out`` and the 1,200 pins of its 16 SRAMs are compared. The netlist has
8 storage elements more than the RTL (2,724 against 2,716), which are the lockup latches before ``scan_out``.
Nothing is proved about ``scan_out`` or about any cycle with ``scan_en`` at 1, which are left to the own scan
checks.

Top
---

The run compares 67 output bits, 1,840 slab pins and 1,326 registers:

- Every output but ``scan_out``, whose bits the layout takes from the east scan parts.
- Every slab pin but the eight ``scan_in`` bits of each slab (64 pins). The slabs' ``scan_en`` pins are compared,
  and the proof shows them at 0 as in the RTL.
- Every register of ``u_path_scale`` in the netlist, each against its RTL namesake. These include the 220 registers
  of this module that the sign-off's register check leaves undecided.

Slab scan inputs
~~~~~~~~~~~~~~~~

The RTL feeds slab 0's ``scan_in`` straight from the top's ``scan_in``. The layout puts the west scan parts and the
lockup latches ``scan_lockup_0`` to ``scan_lockup_7`` in between. Run top-equiv-uncut-1 keeps these pins
(``make top-equiv TOP_EQUIV_UNREAD= TOP_EQUIV_OBSERVE= TOP_EQUIV_DIR=build/equiv/top_uncut``) and fails at
``g_slab[0].u_slab.scan_in[7]``, with 8 points that rest on the lockup latches. No other point differs there.

We leave ``scan_in`` out as a removed port on copies. The check's script removes the pin from a copy of the slab's
Liberty view and drops its connection from every slab instance in both designs and in the stage netlists. This is
sound for these reasons:

- The slab RTL never reads ``scan_in``, and slab-equiv-final-1 shows that, with ``scan_en`` at 0, every slab output
  other than ``scan_out`` and every SRAM pin act as in that RTL. So no output that the top compares can depend on a
  slab's ``scan_in`` while ``scan_en`` is 0.
- The top proof itself shows each slab's ``scan_en`` pin at 0, so the slab proof's condition holds at every slab.
- A slab's ``scan_out`` is a free box output on both sides. Apart from other slabs' ``scan_in`` it reaches only the
  scan inputs of the east scan flops, which do not read it with ``scan_en`` at 0, and the removed top ``scan_out``.

``top-equiv`` therefore runs the slab's final proof first and fails if it fails. The checker has no cut points, and
a free input would add a port that neither design has, so it would not state what the slab proof shows.

Path scale registers
~~~~~~~~~~~~~~~~~~~~

Each register of ``u_path_scale`` drives an added output on both sides, in the netlist through an inverter because
the scan flops give ``QN``. The proof therefore holds every one of the 1,326 registers equal to its RTL namesake in
every cycle. This gives the ground for listing ``u_path_scale.*`` as retimed in the top's sign-off configuration.
The list of observed registers is ``build/equiv/top/observed.txt``.

Twelve RTL register bits have no namesake in the synthesized netlist or the final one:

=====================================================  =========================================================
bits                                                   reason
=====================================================  =========================================================
``a_rows[0][1]``, ``b_rows[0][1]``, ``dz_rows[0][1]``  bit 1 of a product x * x[3:0] is always 0
bits 0, 2 and 3 of ``a_rows[0]``, ``b_rows[0]`` and    they add to the zero low bits of the next row without a
``dz_rows[0]``                                         carry and leave with the shift by 8
=====================================================  =========================================================

Neither kind can change a port, so synthesis dropped them.

Other differences
~~~~~~~~~~~~~~~~~

- The netlist holds the 8 lockup latches, which drive nothing once the slab pins are removed.
- Every flop of the netlist is a scan flop whose output is ``QN``. Under free registers this needs no setting.
- The RTL holds three x values where case statements in ``u_setup`` and ``u_tx`` assign nothing. The check takes
  them as free, so the netlist agrees whatever they hold.
- Glitches on the gated clocks are looked for on a best-effort basis only, and the proof says nothing about
  timing.

Seen to fail
------------

``make equiv-selftest`` copies the final slab netlist and turns the first AND2 that drives a register's D pin into
an OR2 of the same pins (``_11865_``, driving ``packet_held[28]`` of the four ray input entries). The checker finds
the difference at ``ray_out_data[28]`` after 39 cycles and ends with exit 1, which the target requires.

Trials that did not serve
-------------------------

Both trials ran on the netlist of top-route-3.

- A job that pairs the registers one to one, each with its namesake or its complement, ended with no answer
  (exit 2) after 178 s, because the twelve RTL bits above have no partner.
- A copy of the observed job in which the output for ``a_rows[1][5]`` was fed from ``a_rows[1][6]`` did not pass
  either. It ended with no answer (exit 2) after 810 s, not with a difference.
