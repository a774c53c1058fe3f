Flat timing of the top with its slabs
=====================================

The top and its eight slab instances (``g_slab[0].u_slab`` to ``g_slab[7].u_slab``) are timed here as one netlist.
Each level brings its own final netlist and parasitics, so every path inside a slab and every crossing of a slab pin
runs through real cells and wires, with the top's clock trunk ahead of the slab's own tree. ``make flat-timing`` runs
``flow/flat_timing.tcl`` once for each mode (``func``, ``mbist``, ``shift``) and corner (SS, TT, FF), one corner a
session, and writes ``build/flat/summary.txt``. It exits non-zero on a negative slack, a failed session or a missing
figure.

Inputs
------

Both layouts are the latest of their level. The hashes are the first 12 digits of each file's SHA-256.

=========================================  ===========  =======  ============  =======================================
file                                       run          commit   SHA-256       note
=========================================  ===========  =======  ============  =======================================
``build/drr_top/final.v``                  top-route-3  7b6513e  cb9eb6f1a13b  the hash logged by its final stage
``build/drr_top/final.func.spef``          top-route-3  7b6513e  920c9a9c4e19  the same file serves every mode
``build/drr_slab/eco/drr_slab.v``          slab-eco-2   e24130b  558f1b71d88d  read as a module, not as its model
``build/drr_slab/views/drr_slab_SS.spef``  slab-eco-2   e24130b  a3d48e605d9c  read once for each instance
=========================================  ===========  =======  ============  =======================================

The kit has one extraction rule file, so one SPEF of each level serves every corner. Each session reads the Liberty
files of its corner (all three threshold flavours) and the SRAM's typical view, which the constraints derate by 10%.

- 28 drivers have no parasitics, and all of them feed nothing: 20 unused ``CON`` outputs of full adders and the
  outputs of 8 floating buffers (see below). A driver with a load and no parasitics stops the run.
- Six top nets each drive two pins of one slab (``net5165`` drives ``cfg_addr[0]`` and an ``ld_data`` bit of
  slab 5). The timer warns that it sums the two slab-side parts of such a net, which is what the flat net is.

Constraints
-----------

The mode's SDC is read as written, with one change. In ``func`` and ``mbist`` the setup false path to the slabs'
``scan_in`` pins names pins that are endpoints only in the slab's model. In the flat netlist they are hierarchical
pins, and a first session that read the SDC unchanged (run flat-trial-1, ``func`` at SS) warned that no path can end
there. It then timed the hand-overs behind the lockup latches and failed setup by 176.7 ps at the first scan flop of
slab 0. The script therefore reads each ``-to`` on those pins as ``-through``, which cuts the same hand-over paths at
the first flop of each slab chain. Hold on them stays timed.

The port budgets count from the mean clock arrival at the registers. In the flat netlist the mean takes in the
slabs' registers as well: 332.4 ps at FF over all 29,308 registers against 328.1 ps over the top's own 7,788
(run flat-probe-2, a session of the script that then listed the clock arrivals). Every port budget therefore moves
about 4 ps later, and the worst setup at TT and FF, a port path in both, is 3.0 ps below the top's own run.

Results
-------

Run flat-timing-1 is ``make flat-timing`` at commit 9750374 with 4 threads. Each session took 8 to 11 s and all nine
took 86 s. WNS is the worst slack, positive where it is met.

======  ======  ============  ============  ===========  ===========  =========
mode    corner  setup WNS ps  setup TNS ps  hold WNS ps  hold TNS ps  violators
======  ======  ============  ============  ===========  ===========  =========
func    SS      24.5          0.0           15.7         0.0          0
func    TT      179.8         0.0           8.5          0.0          0
func    FF      242.1         0.0           3.7          0.0          0
mbist   SS      24.5          0.0           15.7         0.0          0
mbist   TT      179.8         0.0           8.5          0.0          0
mbist   FF      242.1         0.0           3.7          0.0          0
shift   SS      4,378.9       0.0           15.7         0.0          0
shift   TT      4,574.5       0.0           8.5          0.0          0
shift   FF      4,682.6       0.0           3.7          0.0          0
======  ======  ============  ============  ===========  ===========  =========

- No session has a max slew or max capacitance violator.
- ``mbist`` gives the same figures as ``func`` in every corner, as it does at the top alone.
- The worst hold in every mode and corner is the top's own scan hop from ``u_east_reset.reset_n[2]`` to
  ``u_tx.status_word[43]/SI``.
- The worst setup at SS lies inside slab 0, from ``u_ray_in.ray_valid`` to ``u_sample_gen.position_y[21]/D``. At TT
  and FF it is a port path (``m_axis_tready`` to the FIFO's read gate at TT, ``rst_n`` to ``u_tx.m_axis_tvalid`` at
  FF).
- The clock skew report finds its largest skew between spine registers and the next stage's lane clock gate
  (``g_slab[1].u_spine.load_valid_out`` to ``g_slab[2].u_spine.u_lane_gate``): 242.8, 184.5 and 151.0 ps for setup
  and 139.1, 100.1 and 78.1 ps for hold at SS, TT and FF.

Comparison with each level's own timing
---------------------------------------

The top's own figures come from ``build/drr_top/reports/*.routed.rpt`` of top-route-3, where each slab is its
Liberty model. The slab's come from sign-off run signoff-3 on slab-eco-2, with the slab alone. "Inside a slab" is the
worst path that starts and ends in one slab.

=================================  ===========  ==========  =============
figure (ps)                        top-route-3  signoff-3   flat-timing-1
=================================  ===========  ==========  =============
setup, func, SS                    38.2         n/a         24.5
setup, func, TT                    182.8        n/a         179.8
setup, func, FF                    245.1        n/a         242.1
setup, shift, SS                   4,380.2      n/a         4,378.9
hold, func, SS                     15.7         n/a         15.7
hold, func, TT                     8.5          n/a         8.5
hold, func, FF                     3.7          n/a         3.7
setup inside a slab, func, SS      n/a          40.4        24.5
hold inside a slab, func, TT       n/a          22.1        22.3
hold inside a slab, func, FF       n/a          11.1        11.7
hold inside a slab, shift, FF      n/a          11.1        11.7
=================================  ===========  ==========  =============

Hold agrees with both levels. The setup at SS is 13.7 ps below the top's and 15.9 ps below the slab's own figure,
and the cause lies inside the slab:

- The same path has 41.1 ps in signoff-3, and the ECO round of slab-eco-2 gave 32.0 ps as the slab's worst setup at
  SS on its own extraction. The clock part of the path is the same in the flat run (about 17 ps of skew after
  reconvergence), but the data part is 16 ps longer.
- Most of that is one gate. The timer counts a delay where inputs of a gate switch together, and on
  ``g_slab[0].u_slab/_16102_`` (MAJx2) it gives the arc from A 45.5 ps, against 36.1 ps for the same arc, input slew
  and load when the slab is timed alone by the same timer. With that model off, the flat worst setup at SS is 34.1 ps
  and this path 34.7 ps (run flat-probe-1, a session of the script for ``func`` at SS). Why the model applies to this
  gate in the flat run only was not traced.
- The committed check keeps the model on, so 24.5 ps is the figure it judges.

Paths across the slab pins
--------------------------

These are the worst paths through a slab pin in ``func`` (setup at SS, hold at FF), next to the same crossings in
the top's own boundary report of top-route-3, which stops at the slab's pin and takes the rest from its model.

==================  =====  ==========  ===========  =============================================================
crossing            check  model (ps)  flat (ps)    flat path
==================  =====  ==========  ===========  =============================================================
slab to slab        setup  282.4       282.8        ``g_slab[3]`` ``u_accum.accumulator[6]`` to ``g_slab[4]``
                                                    ``u_ray_in.ray_data[6]``
slab to slab        hold   104.5       104.7        ``g_slab[3]`` ``u_accum.fields[29]`` to ``g_slab[4]``
                                                    ``u_ray_in.ray_data[53]``
top to slab         setup  187.1       187.2        ``g_slab[7].u_spine.lanes_out[10]`` to ``g_slab[7]``
                                                    ``u_atten.write_data[10]``
top to slab         hold   87.5        88.3         ``u_setup.ray_data[106]`` to ``g_slab[0]``
                                                    ``u_ray_in.ray_data[106]``
slab to top         setup  90.4        92.3         ``g_slab[7]`` ``scan_lockup_0`` to
                                                    ``u_path_scale.side_x_high[6]/SI``
slab to top         hold   58.1        57.6         ``g_slab[7]`` ``u_accum.accumulator[21]`` to
                                                    ``u_path_scale.capture_sum[21]/D``
==================  =====  ==========  ===========  =============================================================

- Every crossing is within 2 ps of the model's figure, so the slab's Liberty views stand in well for its netlist.
- The tightest ray crossings are again between slab 3 and slab 4, whose clocks part at the trunk's root.
- In ``shift`` the worst hand-over between slabs is ``g_slab[3]`` ``scan_lockup_0`` to ``g_slab[4]``
  ``u_load.load_data[8]/SI`` with 4,510.9 ps at SS, against 4,510.4 ps in the model.

Seen to fail
------------

``make flat-timing-selftest`` (run flat-selftest-1, commit 9750374) times ``func`` at SS with a copy of the slab's
SPEF whose capacitance unit is doubled. It passes only if the table check exits non-zero on setup, hold still passes
and the worst setup path ends inside a slab. It printed:

.. code-block:: text

   flat timing: func SS took 9 s
   mode   corner  setup WNS ps  setup TNS ps   hold WNS ps   hold TNS ps  violators
   func   SS             -48.4       -5184.7          12.1           0.0        450
   flat timing: func SS fails setup by 48.4 ps
   flat timing: func SS has 450 violating endpoints
   flat timing selftest: PASS, heavy slab wires fail setup inside a slab and hold still passes

The worst paths run from ``u_sample_gen.side_read[7]`` to ``u_interp.g_z[2].u_lerp.level4_held[11]`` in every slab,
and 40 pins then exceed their slew limit. While the check was written it was also seen to fail on these inputs:

- A top SPEF that does not exist: both sessions failed, the table showed ``missing`` and make exited 2.
- A slab SPEF without its first net: the session stopped on "8 drivers with loads have no parasitics", one for each
  slab.
- Summaries with ``nan`` in place of a slack, or with another mode's name: the table marked them ``missing`` and
  exited 1.

Later layouts
-------------

The same target was run on each later top, always with the slab of slab-eco-2 (4 threads, about 100 s each).

=============  ===========  ==============================  ===============================  ==========
run            top layout   setup WNS ps (SS, TT, FF)       hold WNS ps (SS, TT, FF)         violators
=============  ===========  ==============================  ===============================  ==========
flat-timing-2  top-route-5  24.5, 170.6, 238.9              19.6, 11.2, 5.4                  0
flat-timing-3  top-route-6  18.9, 180.1, 243.1              9.0, 3.8, 0.5                    0
flat-timing-4  top-route-7  18.9, 166.8, 237.3              25.7, 16.3, 8.0                  0
flat-timing-5  top-route-8  24.5, 166.9, 235.5              26.2, 17.3, 8.3                  0
flat-timing-6  top-route-9  10.4, 154.2, 229.7              26.2, 16.7, 6.0                  0
=============  ===========  ==============================  ===============================  ==========

``func`` and ``mbist`` give the same figures, and ``shift`` differs only in setup (4,379.4 ps at SS on
top-route-9). Flat-timing-6 is the figure of record for the top of top-route-9: setup is met by 10.4 ps at SS and
hold by 6.0 ps at FF in every mode. Its worst setup paths run from ``s_axis_tdata`` into ``u_rx.head_data``, which
top-route-8 and top-route-9 pad for hold 10 ps beyond the port budget, because sign-off read that port's hold below
the layout tool. Inside a slab the worst setup stays at 24.5 ps. From top-route-15 on, that padding is gone and the
layout tool times the ports from sign-off's own reference registers (``runs/drr_top_closure.rst``).

Findings and what was not checked
---------------------------------

- The netlist of top-route-3 held eight BUFx6f_ASAP7_75t_SL cells (``rebuffer4819`` to ``rebuffer4826``) whose input
  was undriven and whose output was open, left by setup repair in the top's placement. The placement script removes
  them since top-route-5, and sign-off's structure check passes.
- The constraints' setup false path to ``g_slab*/scan_in*`` holds only in the slab's model. A form that holds in
  both views, such as ``-through`` on those pins, would let both runs read the same file. We did not try it in the
  top's own run.
- The slab's wires come from the SPEF that its views stage extracted, not from the sign-off's own extraction.
- No sign-off run was made on the flat netlist, and crosstalk was not analysed.
