Run 37: the release run, make signoff from a clean checkout
==============================================================

``make signoff`` ran from a clean copy of commit a535371 with an empty
build folder, on 8 threads for the flow and the functional configuration and
6 for the shift configuration, which started 20 minutes after the functional
one. It rebuilt every level from the committed files (synthesis to GDS took
about 8 minutes), ran both sign-off configurations whole with ``--record``,
then the project's checks on the routed design and the hand-off views. The
run started at 03:00 UTC and ended at 07:04 UTC (4 h 03 min), with exit
status 0.

Commit a535371 differs from the closure runs' inputs in the bench alone: the
sign-off command now allows twelve bench runs, so the directed case
``test=abort_meets_pick`` runs within ``test=peer_reset`` (the planted fault
``abort_meets_pick`` now names that run). The RTL and the flow inputs are
those of run 36 (commit 1f2fc76).

The layout is run 36's
----------------------

The rebuilt database gave the same figures as run 36 in every project check,
to the printed digit, and its routed picture is byte for byte the same file
as ``run36-routed.png``:

.. code-block:: text

   PASS netlist utilization: 64.1% (36,321 of 56,638 um2 core, cells as scan twins and SRAMs), target 64%
   REPORT placed utilization: 66.2% (37,469 of 56,638 um2 core, cells, taps and SRAMs)
   REPORT routed utilization: 69.1% (39,109 of 56,638 um2 core, cells, taps and SRAMs)
   PASS SLVT share: 2.9% of 111,941 standard cells (LVT 6.0%, RVT 91.0%, SLVT 2.9%), limit 25%
   PASS hold buffers: 6.49% of standard-cell area (13,801 named hold<N>, 1,151 of 17,735 um2), limit under 7%
   FF: step 1-0  282.7 ps with variation (at least 250) ok; common path credit   0.0 ps, late means  404.4 ps
   FF: step 2-1  306.0 ps with variation (at least 250) ok; common path credit  70.5 ps, late means  427.4 ps
   FF: step 3-2  325.7 ps with variation (at least 250) ok; common path credit 140.4 ps, late means  444.1 ps
   shift SS hold: 26013 endpoints, worst 665.8 ps at u_clk_rst.g_group[3].u_select/D (scan_en from 3000 ps) pass
   capture SS hold: 26013 endpoints, worst 649.7 ps at u_clk_rst.g_group[3].u_select/D (scan_en from 3000 ps) pass
   INFO 16 chains, longest 1625, 3314 shift cycles, seed 1
   routed: 16 passed, 0 failed
   CLOCK TREES PASS (0 failing)

.. image:: run36-routed.png
   :height: 300

The functional configuration (func and capture)
-----------------------------------------------

It took 2 h 41 min (03:09 to 05:50 UTC), against 2 h 29 min for run 31, with the shift run beside
it. Both audits ended.

.. code-block:: text

   PASS  lock design size placement structure grid coverage equiv crossings
         bench parasitics electrical slack (36 of 36) corners macros lvs rtl
         power ir gatesim (24 of 24) routing drc mutants goals faults
   PASS  exceptions   3 of 3 items passed, 9548 s
   PASS  clocks       13 of 13 items passed, 9550 s
   OPEN  constrained  18 of 19 items passed, 9550 s
         fail held: 1 resets or [[inserted]] enables keep one value in every mode
         (free them, or add the other [[mode]]): scan_en [open: tool: ...]
   PASS  sdc          22 of 22 items passed, 9553 s
   PASS  faults       2 of 2 items passed, 166 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN akure_mce (not signed off): 28 passed; open: constrained;
         not applicable: frozen, antenna, rebuilt, levels, record

The one open item is the tool row ``akure_mce:constrained:held``: this
configuration holds ``scan_en`` at 0 in func and capture, and the mode in
which it is 1, shift, cannot be audited within a run. The faults check,
which failed runs 31 and 32 on the patches' wording, passes.

==========================================  ======================================  ======================================
figure                                      run 37 (layout of run 36)               run 31 (layout of run 30)
==========================================  ======================================  ======================================
setup, func at SS                           +15.2 ps (cache_wr_ready to the         +17.2 ps
                                            port clock gate)
hold at FF: func / capture                  +8.1 / +2.8 ps                          +16.1 / +9.0 ps
hold at SS: func / capture                  +22.1 / +10.1 ps
static IR drop, functional                  VDD 1.72%, VSS 1.46% at 124.1 mW        VDD 1.73%, VSS 1.53% at 126.3 mW
coverage                                    99.5% of lines, 98.8% of branches       the same
mutants                                     29 of 30, 19 of 20 in control           the same
synthesized standard cells                  85,058                                  83,867
cell area                                   17,735 um2                              17,922 um2
wire length                                 941,636 um                              943,296 um
timed endpoints                             60,062                                  60,062
==========================================  ======================================  ======================================

Why the figures moved from run 31: run 31 judged run 30's layout, and run 37
judges run 36's, which has the release-selection fix (review M6), a new
synthesis and placement from it, and the stronger port buffer. The flow's
own routed timing of run 36 gave the same slacks within half a picosecond
(setup +15.7 ps, capture hold +2.6 ps at FF). Run 36's netlist has fewer
hold buffers (6.49% of cell area, against 7.84% on run 30), so its cell area
and power are lower, and with them the functional IR drop.

The equivalence step of CI proves all 4,182 compare points of the routed
netlist; the sign-off RTL check passes with 127 of its 81,943 compare points
left to random cycles (128 in run 31).

The shift configuration (func and shift)
----------------------------------------

It took 3 h 32 min (03:28 to 07:00 UTC). The func audit ended; the shift audit stopped at its
time-out after 180 minutes, as in run 32.

.. code-block:: text

   PASS  lock design size placement structure grid coverage crossings equiv
         bench lvs electrical parasitics slack (36 of 36) corners macros power
         rtl ir routing gatesim (24 of 24) drc mutants goals faults
   OPEN  sdc          0 of 1 items passed, 12497 s
         error run: openroad had not finished after 180 minutes (patience = 3
         triples every time-out); see .../timing/shift/SS/audit.log [open: tool: ...]
   OPEN  exceptions   0 of 1 items passed, 12497 s
   OPEN  constrained  0 of 1 items passed, 12497 s
   OPEN  clocks       0 of 1 items passed, 12497 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN akure_mce_shift (not signed off): 25 passed; open: clocks, sdc,
         constrained, exceptions; not applicable: frozen, antenna, rebuilt,
         levels, record

Only the four shift-audit rows are open, which is what the configuration is
built to reach while the command's shift audit cannot end.

==========================================  ======================================  ======================================
figure                                      run 37 (layout of run 36)               run 32 (layout of run 30)
==========================================  ======================================  ======================================
hold in shift, FF / SS                      +2.2 / +7.4 ps                          +6.3 / +20.7 ps
worst shift hold path at FF                 u_intake.in_desc_q[69] to the SI pin
                                            of u_intake.desc_q[558]
setup in shift, SS                          +4,899 ps
static IR drop, shift                       VDD 0.74%, VSS 0.82% at 67.1 mW         VDD 0.75%, VSS 0.82% at 68.1 mW
==========================================  ======================================  ======================================

Shift hold at FF is 4.1 ps lower than run 32's. The flow's own routed timing
of run 36 gave +3.5 ps for it, so the change comes with the layout of run 36
(new synthesis and placement after the M6 fix) and not with the sign-off
run.

The project's checks and the views
----------------------------------

After both runs, ``make signoff`` ran ``routed-setup-check``,
``routed-clock-check``, ``check-targets``, ``stagger-routed``,
``stagger-routed-sweep``, ``scan-en-window``, ``scan-shift``,
``fourstate-routed`` and ``views``. Every one passed:

.. code-block:: text

   routed-setup-check    4 passed, 0 failed (shift and capture at FF and SS)
   routed-clock-check    CLOCK TREES PASS (0 failing); port registers 19.1 ps from the mean at SS
                         in func (limit 42.6), clock-pin slew 29.7 ps at TT (limit 60)
   check-targets         8 passed, 0 failed
   stagger-routed        6 passed, 0 failed
   stagger-routed-sweep  17174 passed, 0 failed; 2 passed, 0 failed (latch timing window)
   scan-en-window        8 passed, 0 failed; worst hold +649.7 ps (capture, SS)
   scan-shift            routed: 16 passed, 0 failed (16 chains, longest 1625, 3314 shift cycles)
   fourstate-routed      routed: 16 passed, 0 failed
   views                 49 passed, 0 failed; IR maps of both runs drawn

The same checks had first run from the same checkout while the shift run
went on, to get the figures early, and gave the same results. ``make
equivalence`` then ran on the same database after ``make signoff`` ended:

.. code-block:: text

   pass: 4182 of 4182 compare points proved in 28 s

The IR maps in ``runs/ir/`` are this run's.

What was not run
----------------

``signoff run --release`` was not run: it applies the release bars, under
which nothing may be open, and neither configuration passes. The release
bars would fail on the tool rows above.
