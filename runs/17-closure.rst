Runs 29 to 36: ten-cell stagger steps, the frozen outline, the whole sign-off runs and the release fix
======================================================================================================

The stagger check now takes on-chip variation against each step: the later
group's early mean arrival less the earlier group's late mean arrival, each
with the 5% derate, plus the credit of the clock path the two share (the
late less early arrival at the driver of the net into the delay line). On
run 22's layout that gave 175, 202 and 216 ps at FF, so the seven-cell delay
lines missed the specification's 250 ps (review L5). The first two runs below
lengthen the steps and find what the layout did with them. Both rebuild from
synthesis on 8 threads, with the die now taken as frozen (192.456 x
305.370 um) instead of derived from the netlist.

Run 29: ten cells a step
------------------------

``STEP_CELLS`` went from 7 to 10. Synthesis gave 83,883 cells (84,950 before)
for the same logic, and the floorplan printed the new netlist at 64.1% of the
frozen core. The routed steps at FF came out uneven:

.. code-block:: text

   FF: step 1-0  209.7 ps with variation (at least 250) FAIL; common path credit   0.0 ps, late means  323.4 ps
   FF: step 2-1  370.5 ps with variation (at least 250) ok; common path credit  70.5 ps, late means  490.9 ps
   FF: step 3-2  311.2 ps with variation (at least 250) ok; common path credit 140.3 ps, late means  426.9 ps

Three added cells should add about 125 ps to every step, but the first step
gained only 35 ps. Arrivals along the clock path showed why. The test clock
delay buffers that the tree stage puts on each mode mux's test input (13 of
them, for the shortfall of groups 1 to 3 against group 0's deeper tree) were
gone: only 3 were left in the routed netlist, and the test input of group 1
was 13 ps behind its stagger mux at FF instead of 62 ps in run 22. In
``func`` those nets carry no clock, so the timing repair after the tree takes
the buffers for idle ones and removes them. Group 0's tree, 100 ps deeper than
group 1's at FF, then eats into the first step.

Run 30: delay buffers kept
--------------------------

The tree stage now marks the test clock delay buffers dont_touch after it
puts them in. The run restarted at the tree from run 29's placement.

====================================  ========================  ============================
check                                 run 29                    run 30
====================================  ========================  ============================
steps at FF with variation            209.7, 370.5, 311.2 ps    279.3, 323.8, 328.0 ps
steps at SS with variation            467.0, 740.8, 623.5 ps    584.9, 662.3, 658.0 ps
late means at FF                      323, 491, 427 ps          401, 447, 449 ps
AXI group from group 0, FF / SS       -10.3 / +17.4 ps          -12.1 / +14.9 ps
func setup, SS                                                  +13.1 ps (link_rx_msg[19])
global route, edges over capacity                               29, all with free tracks
hold at FF, func / shift / capture                              +12.4 / +5.5 / +5.8 ps
router violations                                               0
hold buffers, share of cell area                                7.84% (limit under 7%)
====================================  ========================  ============================

Every other check of CI passes on run 30: the routed setup check of shift
and capture, the routed clock trees (func port registers 18.2 ps from the
mean at FF, limit 42.6; clock-pin slew 31.4 ps at TT), the scan shift
simulation and the four-state simulation on the routed netlist (16 chains,
25,966 flops, 12 lockup latches), and ``scan_en`` in its window (worst hold
+641 ps at SS, at the select latch of group 3; +1,446 ps in run 22, because
group 3 now takes each edge about 2.7 ns after the pin). The netlist is at
64.1% of the core by the target's definition, 66.1% placed and 69.4% routed.

The routed stagger sweep failed at first on the bench's own limit, not on a
pulse:

.. code-block:: text

   SS_max: 8584 scenarios, 2652 failed, 778 pulses within the guard, shortest high 5.043 ns, shortest low 1.715 ns

Where a delayed group goes back to the undelayed clock, its low phase is the
high phase less its lag, 1.7 ns for group 3 at SS. The bench asked 2 ns, a
margin set with seven-cell steps. It now asks 1 ns, many times the cells'
minimum pulse width (56 ps at SS), and the sweep passes at both corners with
every pulse taking its expected mode. The unit stagger bench had been running
the longer steps with only seven cells annotated, since its SDF writer
assumed seven; it now takes the count from the RTL and measures 412, 442 and
436 ps at FF and 849, 918 and 903 ps at SS.

Hold buffers. Run 30 carries 17,058 hold buffers (7.84% of the standard-cell
area) where run 22 had 12,457 (5.71%). Sorted by the stage that put them in
and by the pin at the end of each chain:

==================================  =========  ==========================================
stage                               buffers    ends at
==================================  =========  ==========================================
after the tree, func                6,718      D 3,867, input inverters 1,306, ports 285
shift hold pass                     3,752      SI 3,702
capture hold pass                   2,295      output ports 1,312, D 668
global route, func                  4,338      D 3,804
==================================  =========  ==========================================

Run 22's numbering suggests about 900 in the capture pass and 1,200 at global
route. The capture outputs come from the kept delay buffers: with groups 1 to
3 no longer early, group 0's output registers sit at the mean arrival, and
the capture pass (10 ps margin) pads every output whose hold slack with the
5% derates is under 10 ps, 4 ps for example on ``link_tx_data[5]`` at FF. The
rise at global route is not explained yet. Run 29's settings rebuilt in a
folder of their own took even more (18,361), so the kept buffers are not the
whole cause. A trial with the func hold margin at 8 ps and the capture margin
at 5 ps was stopped at the shift pass to keep memory for the sign-off runs;
the tree stage had put in 6,400 instead of 6,718. Run 33 repeated that trial
to the end, on 3 threads in a folder of its own: it took more hold buffers in
all (6,400 after the tree, 3,868 in shift, 2,445 in capture and 5,730 at
global route, 18,443 against 17,103), since what the earlier passes leave the
global-route pass puts in. It was not kept. Most hold buffers sit on input
paths into the port registers, which are on group 0's tree, the deepest, and
so clock up to 18 ps after the mean arrival that the port budgets count from
(``u_intake`` and ``u_passthru`` alone took 3,028 at global route, against
798 in run 22). The miss is listed in the pending file.

Run 34: the release-selection fix
---------------------------------

The pipeline model, once it picked releases from candidate lists a cycle
behind the table as the RTL does, found that a slow pick made in the LINK_RESET
abort cycle released an ended write with status 0 (review M6). The slow search
now leaves out the entries that the abort takes in its cycle, and
``test=abort_meets_pick`` repeats the case in the testbench (it failed before
the fix, twice per run, with W2 acked with status 0 after the PEER_RESET
event). Synthesis of the fixed RTL gave 85,074 cells, and run 34 took it to
GDS on 4 threads in a folder of its own, with every setting of run 30, while
the whole runs below used the build folder.

========================================  ==========================  ==========================
check                                     run 30                      run 34
========================================  ==========================  ==========================
steps at FF with variation                279.3, 323.8, 328.0 ps      281.7, 305.6, 325.4 ps
late means at FF                          401, 447, 449 ps            403, 427, 444 ps
late means at SS                          840, 925, 910 ps            843, 889, 895 ps
AXI group from group 0, FF / SS           -12.1 / +14.9 ps            -8.4 / +16.0 ps
func setup, SS                            +13.1 ps                    +19.5 ps (link_rx_msg[24])
hold, FF: func / shift / capture          +12.4 / +5.5 / +5.8 ps      +11.1 / +3.3 / +2.2 ps
hold buffers                              7.84% (17,058)              6.49% (13,802)
hold buffers at global route, capture     4,338, 2,295                1,652, 1,448
utilization: netlist, placed, routed      64.1, 66.1, 69.4%           64.1, 66.2, 69.0%
router violations                         0                           0
========================================  ==========================  ==========================

Every check of CI's layout part passes on run 34: routed slack in every mode
at SS and FF, the router's report, the stagger steps, the targets, the routed
setup check, the routed clock trees (func port registers 17.8 ps from the mean
at SS, limit 42.6; clock-pin slew 29.2 ps at TT), ``scan_en`` in its window
(worst hold +652 ps at SS), the stagger sweep (386, 416 and 409 ps at FF, 790
ps and more at SS, shortest low 1.75 ns), the scan shift and four-state
simulations and the floorplan targets. The hold buffers fell back under the
limit with the new netlist's placement, so the rise in run 30 went with that
netlist and not with the steps or the kept delay buffers.

.. image:: run34-routed.png
   :height: 300

The picture is run 34's routed DEF (``make routed-picture``).

Run 31: the functional configuration whole
------------------------------------------

The functional configuration now times func and capture, with patience 5,
and shares one project file with the shift configuration. It ran whole on
run 30 (8 threads, ``--record``) from a copy of commit 2fc8921, so that the
work in the checkout could go on, and took 2 h 29 min. Both audits ended: func
in 1 h 40 min and capture in about 2 h 10 min, side by side with the shift
run. For the first time every audit check judged every mode of the run.

.. code-block:: text

   PASS  lock design size placement structure grid coverage crossings bench lvs
         equiv parasitics electrical slack (36 of 36) corners macros rtl power
         routing ir gatesim (24 of 24) drc mutants goals
   PASS  exceptions   3 of 3 items passed, 8825 s
   OPEN  constrained  18 of 19 items passed, 8827 s
         fail held: 1 resets or [[inserted]] enables keep one value in every mode
         (free them, or add the other [[mode]]): scan_en [open: tool: ...]
   PASS  clocks       13 of 13 items passed, 8827 s
   PASS  sdc          22 of 22 items passed, 8833 s
         error ack_extra_stage: tests/cases/faults/ack_extra_stage.patch must say
         in its first lines that it is a deliberate test bug
   SIGNOFF FAIL akure_mce (not signed off): 27 passed; failed: faults;
         open: constrained

Two items kept it from SIGNOFF PASS:

* ``held``: the configuration holds ``scan_en`` at 0 in both of its modes,
  which the constrained check fails. The mode that sets it to 1 is shift, and
  the shift audit cannot end in a run. The shift configuration times
  ``scan_en`` at both values on the same layout, and the row stays open as a
  tool row.
* ``faults``: the planted fault's first line had been reworded to "Planted
  fault", and the check requires the word "deliberate" there. The wording is
  restored in both patches, and ``signoff run --only faults`` on commit
  c5c8b2e, with both planted faults (the extra ack stage and the slow pick
  that the abort ends), passes: 2 of 2 items, 283 s.

The reset pins that run 27's func audit listed without an input delay
(``rst_n``, ``por_n``, ``aresetn``, ``failover_req``) pass: the check notes
them as timed by ``set_max_delay`` alone, with their hold cut. The figures:

==========================================  ======================================
figure                                      run 31 (layout of run 30)
==========================================  ======================================
setup, func at SS                           +17.2 ps
hold, worst                                 +9.0 ps (capture at FF); func +16.1 ps at FF
port registers from the mean arrival         21.1 ps; clock-pin slew 30.3 ps at TT
static IR drop, functional                  VDD 1.73%, VSS 1.53% at 126.3 mW (limit 2.4%)
coverage                                    99.5% of lines, 98.8% of branches
mutants                                     96.7%, 95.0% in control
timed endpoints                             60,062
router and DRC violations                   0, 0
==========================================  ======================================

Run 35: sign-off checks on run 34
---------------------------------

With the whole runs still on run 30, a part of the functional configuration
ran on run 34's database (``--only``, 6 threads). LVS, equivalence, the
parasitics, slack in every mode and corner (36 of 36) and the corners passed,
but the electrical check found six pins over the 320 ps slew limit at SS:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 912 s
         fail slew/func/SS: 6 pins over; worst load_slew35605/A 0.3697 ns (at most 0.32),
         scan_out_gate_0/B 0.3655 ns (at most 0.32)
         fail slew/capture/SS: 6 pins over; the same pins

All six lie on the net from ``scan_mode``'s port buffer, a BUFx2 that the
flow puts in just before global route, to the 16 scan output gates across
the south edge. ``scan_mode`` is held constant in every mode, and the flow's
timer does not compute slews on a constant net, so no repair saw it: a
routed repair of slew and capacitance, tried on the same database, reported
no violation (not kept). Run 30 passed the same check. A stronger port
buffer for inputs with many loads is the fix (run 36). The run was stopped
before power, IR and the gate-level runs, to free the machine.

Run 36: a stronger buffer for wide inputs
-----------------------------------------

The pre-route hook now puts a BUFx4 instead of a BUFx2 ahead of an input with
more than 8 loads, which is ``scan_mode`` alone on this block. Run 36 routed
run 34 again from global route with it (8 threads, its own folder). The
sign-off electrical check passes (13 of 13, ``--only electrical``), and so
does every layout check of CI, with figures within a few picoseconds of run
34:

==========================================  ======================================
figure                                      run 36
==========================================  ======================================
steps at FF with variation                  282.7, 306.0, 325.7 ps
late means at FF, at SS                     404, 427, 444 ps; 844, 891, 896 ps
AXI group from group 0, FF / SS             -7.1 / +17.4 ps
func setup, SS                              +15.7 ps (cache_wr_ready to the port clock gate)
hold at FF: func / shift / capture          +8.3 / +3.5 / +2.6 ps
hold buffers                                6.49% (13,801)
utilization: netlist, placed, routed        64.1, 66.2, 69.1%
global route, edges over capacity           26, all with free tracks
router violations                           0
equivalence                                 4,182 of 4,182 points proved in 46 s
==========================================  ======================================

.. image:: run36-routed.png
   :height: 300

The picture is run 36's routed DEF, the layout that ``make`` rebuilds from
the present commit.

Run 32: the shift configuration whole
-------------------------------------

The shift configuration times func and shift with patience 3. It ran whole on
run 30 from the same copy of the checkout. Its first two starts were stopped
by a watchdog when the two runs' memory peaks met (under 2.5 GB free of 47),
so the third start came 48 minutes after run 31's, at 6 threads, and took
3 h 27 min. The func audit ended; the shift audit stopped at its time-out
after 180 minutes, as expected.

.. code-block:: text

   PASS  lock size design placement structure grid crossings equiv lvs bench
         electrical parasitics slack corners coverage macros rtl power ir gatesim
         routing drc mutants goals
   OPEN  sdc, exceptions, constrained, clocks: 0 of 1 items passed, 12413 s
         error run: openroad had not finished after 180 minutes (patience = 3
         triples every time-out); see .../timing/shift/SS/audit.log [open: tool: ...]
         error ack_extra_stage: tests/cases/faults/ack_extra_stage.patch must say
         in its first lines that it is a deliberate test bug
   SIGNOFF FAIL akure_mce_shift (not signed off): 24 passed; failed: faults;
         open: clocks, sdc, constrained, exceptions

Only the four shift-audit rows are open; the faults failure is the same
wording fault as in run 31, fixed since (the configurations share their
faults). Hold in shift is +6.3 ps at FF and +20.7 ps at SS, and static IR
drop in shift is VDD 0.75% and VSS 0.82% at 68.1 mW (limit 3%).

Run 30's routed layout, for comparison:

.. image:: run30-routed.png
   :height: 300
