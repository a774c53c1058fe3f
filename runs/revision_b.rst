=====================================
Layout revision B: spare cells (1.4)
=====================================

Revision B rebuilds both levels from RTL that holds ECO 1 and adds spare cells to both. Its plan is Lorne-DRR spare
cells, and its review is rows B1 to B7 of the design review. This record gives the development runs that shaped the
flow, in order, and the release build.

Sources and base
================

The RTL, model, tests and testbench are the locked copies with ECO 1 in them, and ``design.json`` gains the run
``steep``. Before any spare went in, the slab and the top were built from that RTL (run revb-base, ``make slab-views
top-final`` at ``THREADS=8``). The slab's RTL did not change, so its layout is release 1.3's. The top's did, and its
new placement gave:

==========================  ================  ==========================
figure                      revb-base         release 1.3 (clean-8)
==========================  ================  ==========================
setup at SS (own report)    +28.8 ps          +31.5 ps (sign-off)
hold at FF                  +10.9 ps          +10.4 ps (sign-off)
slab pin skew SS/TT/FF      16.8/14.1/12.6    10.2/9.8/11.0
hold buffers                601               475 and the ECO's 3
balance pads                246               229
==========================  ================  ==========================

So the top's pin skew was already above the 15 ps target before the spares: the trunk's detailed routes differ by
chance with every new placement, as in release 1.2 (``runs/top_clock_tree.rst``), and the ECO'd top of release 1.3
kept 1.2's trunk wires.

Release 1.3 was also rebuilt from ``v1.3`` in a worktree (run revb-v13), so that the pin lists of both levels could be
written from its abstracts. A first try built the top before the slab's views existed, on the top's own early views,
and stopped at the top's scan-enable hold check (``8 cells leave hold from scan_en at 0.9 ps, under 25.0``). Built in
the order that ``make signoff`` uses, slab first, it went through.

Insertion
=========

The groups are inserted at the start of each level's placement stage, after the scan swap and before global
placement, fixed and dont-touch (``flow/spares.tcl``).

- Run revb-slab-1 tied the spare flops' clock pins low, as the first plan had it. The flow's constraint check stopped
  on ``There are 36 unclocked register pins`` (``spare_g00_flop_0/CLK`` and 35 more), and sign-off judges unclocked
  registers as well, so the plan changed: the flops' clock pins are on the clock net (row B2).
- Run revb-slab-2 placed, routed and wrote the slab's views with the spares. The ECO round ended at +46.1 ps of setup
  at SS and +11.3 ps of hold at FF (release 1.3: +41.7 and +11.7 ps on the same RTL in revb-base). Its sign-off (run
  revb-slab-signoff-1) passed 27 checks and failed ``structure`` on one line: ``[[allow]] names that match no finding:
  constant_output spare_*``. No net leaves a spare, so sign-off reports no constant output for them, and the entry
  was taken out.
- Run revb-top-1 hung each spare group's flops from its nearest tap as a clock unit of their own, with the spine's
  end groups at the corridors' middles. Global routing ended at ``setup slack -43.5 ps at SS`` against the floor of
  30 ps, on the west port's input paths (``s_axis_tdata[103]`` to ``u_rx.head_data[103]``, -29.2 ps in a session of
  our own), where the revb-base top read -8.5 ps. The end group stood among the ports' buffers and hold-delay cells
  at the die edge, so the spine's two end groups moved 20 um inward.
- Run revb-top-2 then routed with +19.0 ps of setup, but with 1,089 hold buffers, 657 of them on the spine's own
  paths against 152 in revb-base. Hold pairs such as ``u_config`` gates to ``u_setup`` gates had gained 10 to 18 ps of
  skew: every tap's direct tree now reached out to spare flops up to 80 um away, and both corridors had gained a root.
- Run revb-top-3 took the spare flops out of the trees: they join no unit, and once the trees are built each takes
  the nearest leaf of a direct root. The spine's hold buffers fell to 522 (935 in all), and setup read +22.3 ps, which
  sign-off's timing checks read too (``setup_slack_ns=0.022314``). The slab pin skew was 15.4 ps at SS: the trim's
  report showed the pins 25.1 ps apart before it and ``15.4 ps foreseen``, the least that whole pads of 19.9 ps could
  reach.
- Run revb-top-4 let the trim give one pad of each chain the RVT or SLVT flavour, measured at +7.1 and -4.1 ps at SS,
  and aimed the routed repair at 30 ps instead of 20 ps, since the target is 25 ps and sign-off now reads the routed
  report's own figure. It ended at +32.3 ps of setup at SS and +10.4 ps of hold at FF, with the slab pins 5.6, 7.0 and
  8.8 ps apart at SS, TT and FF::

      skew at the worst corner: 25.1 ps before, 15.4 ps foreseen with the pad counts, 8.1 ps with the flavours
      pads changed: 3, pads given another flavour: 4

The own checks on revb-top-4 with revb-slab-2 found two scripts that took the spare flops for flops left out of the
scan chains (the top's scan map and the slab's floorplan check). Both now leave spares out of the chains' count and
fail on a spare in a chain.

Sign-off of the development layouts
===================================

The whole sign-off of revb-top-4 (with the slab of revb-slab-2, ``--out`` a folder of its own and no ``--record``)
passed every check of the layout: setup +37.4 ps at SS, hold +10.3 ps at FF, drop 1.259% on VDD, DRC, LVS and
routing clean. It listed ``levels`` as failed, since the slab's own report of revb-slab-signoff-1 still said FAIL, and
``record``, which without ``--record`` held the top's cell area of 5,099.1 um2 to release 1.3's recorded 4,987.4 um2
within 2%. The release build runs both with ``--record`` and with the slab's report passing.

Its power in ``func`` is 665.99 mW, over the revision's 665.9 mW. The split from sign-off's instance table
(``make power-split``, which first failed on the top because the table gives each slab as zero, and now counts each
slab with its own run):

.. code-block:: text

    drr_slab   total                    81.452  sign-off's power figure
    drr_slab   macros, own views        50.624  16 instances of fakeram_256x64
    drr_slab   macros, added            24.000  1.5 mW for each of 16
    drr_slab   clock network             1.436  sign-off's clock power
    drr_slab   spare cells               0.049  204 spare cells
    drr_slab   logic                     5.343  every other cell
    drr_top    total                   665.987  sign-off's power figure
    drr_top    macros, own views       651.618  8 instances of drr_slab at 81.452 mW each, from the block's own run
    drr_top    clock network             4.429  sign-off's clock power
    drr_top    spare cells               0.127  527 spare cells
    drr_top    logic                     9.812  every other cell

Against release 1.3 (slab 81.28 mW, top 664.43 mW), each slab gained 0.17 mW, of which 0.049 mW is its spares' own
cells and the rest its new clock tree and logic, and the top's own cells 0.20 mW, of which 0.13 mW is its spares. The
spares' own share in all is 0.52 mW. No attempt to cut the figure was made in this revision; the miss stands in
``signoff/pending``.

Release builds
==============

Run clean-9 was one ``make signoff`` from a fresh clone of commit 936ed00 with an empty build folder and an empty
HOME, 74 minutes at ``THREADS=8``. Its layouts equal revb-slab-2 and revb-top-4 figure for figure. It ended:

.. code-block:: text

    SIGNOFF PASS drr_slab: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS drr_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    mbist drr_slab: power 81.0 mW, static drop 0.182% (1.27 mV); power pass, ir pass
    mbist drr_top: power 662.7 mW, static drop 1.259% (8.81 mV); power pass, ir pass
    failed steps: power-split check-pins

Flat timing met every mode at every corner (setup +32.7 ps at SS, hold +10.4 ps at FF, no violator), and every other
own check passed. ``lock`` is not applicable in a clone that has no lock folder beside it; ``signoff lock`` passes in
the working checkout. Two steps failed:

- ``power-split`` on the top, the fault named above, fixed after the build (commit 0896b9a) and run again on
  clean-9's reports with the totals of the section before.
- ``check-pins`` on the top, against release 1.3's pin list::

      FAIL drr_top: pin m_axis_tdata[0] shape 1 is OUTPUT SIGNAL M4 1331.052 17.472 1331.136 17.496, the list gives
      OUTPUT SIGNAL M4 1331.052 22.656 1331.136 22.68

  The check listed 335 pins whose shapes differ. The pin placer orders the pins by the netlist, and the top's netlist
  with ECO 1 in its RTL gave them other places on the same edges. Release 1.3's ECO had kept release 1.2's floorplan,
  so its pins never moved. The slab's netlist did not change, and its pins are equal. The top's floorplan now makes
  every signal pin from release 1.3's pin list, shape for shape (commit 524b628). A first try with ``place_pin``,
  which takes a centre and a size, put 143 pins of odd width half a nanometre off, since their centres are off the
  grid; the figure 143 in that commit's message is of this try.

The improved ``check-scan`` (two more captures, commit e043842) passed on clean-9's final netlists: chains of 3,634
to 3,682 flops, 36 spare flops a slab and 381 in all on no chain.

Run revb-top-5 built the top of commit 524b628 in the development folder: all 345 signal pins equal the list, setup
+34.6 ps at SS and hold +10.9 ps at FF in its own report, slab pins 8.4, 5.5 and 5.9 ps apart at SS, TT and FF, and
1,462 hold cells, 248 of them on the receive unit's skid-to-head paths at the west port, where the placement of the
west pins differs from revb-top-4's.

Run clean-10 is the build of record: one ``make signoff`` from a fresh clone of commit 524b628 with an empty build
folder and an empty HOME, 67 minutes at ``THREADS=8`` with a CI trial beside it part of the time. It ended with
SIGNOFF PASS on both levels (27 and 28 checks) and no failed step. The top met setup by +35.2 ps at SS and hold by
+10.8 ps at FF in sign-off, flat timing +35.3 and +10.9 ps, the slab pins 8.4, 5.5 and 5.9 ps apart, and its power in
``func`` is 665.96 mW, still 0.06 mW over the revision's 665.9 mW. ``make handoff`` and every hand-off check passed in
the same folder (run handoff-10). The figures stand in the README and the report excerpts
(``runs/reports/*_clean10*``).
