Runs 24 and 25: the sign-off runs with a record, and a trial of the test clock buffers
=======================================================================================

Run 24 ran both sign-off configurations with ``--record`` on run 22, the
database that ``make finish`` rebuilds from commit 51003d0 and on which run 23
had run. The layout is unchanged, so the layout figures of run 23 stand.

Functional configuration
------------------------

The whole run (13 cores) passed its first 24 checks. Its own process was then
killed by the kernel's out-of-memory handler, at the point where the shift
configuration's run and four timer sessions of the scan_en window check had
started beside it on the 47 GB machine. It wrote no verdict, report or record.
Its timing audit sessions went on alone: the func and capture modes ended,
and the shift mode was stopped after 3 h 10 min, with 1,752 of its 3,390
ports searched once.

.. code-block:: text

   PASS  lock size placement design structure bench grid coverage crossings
         macros lvs equiv parasitics electrical slack (54 of 54) corners
         power gatesim (24 of 24) rtl routing ir drc mutants
   (process killed: no verdict; sdc, exceptions, clocks, constrained, goals
   and record not judged)

A second run (8 cores) then ran every check but the four audit checks, with
``--record``:

.. code-block:: text

   PASS  lock design size placement structure grid coverage bench crossings
         equiv macros lvs parasitics electrical slack (54 of 54) corners rtl
         power ir routing gatesim (24 of 24) drc mutants goals
   N/A   record: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL akure_mce (not signed off): 24 passed; not applicable:
         record; not run: frozen, antenna, clocks, sdc, constrained,
         exceptions, rebuilt, levels, faults

Its figures equal the shift configuration's (below) but for the power, 123.4 mW
at the workload, and the functional IR drop is VDD 1.77% and VSS 1.37%
against 2.4%, as in run 23. It used the testbench of commit 2220c95; the killed
whole run had used the one before it.

Shift configuration
-------------------

.. code-block:: text

   PASS  lock size design placement structure grid bench coverage crossings
         equiv parasitics electrical slack (54 of 54) corners lvs macros rtl
         power ir routing gatesim (24 of 24) drc mutants goals
   ERROR sdc, exceptions, constrained, clocks: openroad had not finished
         after 180 minutes (patience = 3 triples every time-out); see
         .../timing/shift/SS/audit.log
   N/A   record: 16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL akure_mce_shift (not signed off): 24 passed; failed: clocks,
         sdc, constrained, exceptions

===========================================  ==================================
figure (run 24, shift configuration)         value
===========================================  ==================================
setup slack, func at SS                      +20.6 ps
hold slack at FF, func / shift / capture     +13.1 / +4.8 / +6.9 ps
power, scan shift activity                   66.9 mW (TT)
static IR drop, shift                        VDD 0.795%, VSS 0.700% (limit 3%)
mutants killed, all / control                96.7% / 95.0%
===========================================  ==================================

This run used the testbench of commit 2220c95, whose capture and core-reset
checks kill two mutants that had survived (the late scan clock tap and the
repeated CONTROL side effect). The two that remain are an equivalent state
label in the AXI slave and an ``err_slot`` bit that changes the host ack's tag
and queue only while ``host_ack_valid`` is low.

The timing audit
----------------

In a whole run the audit of each mode searches from every port bit alone,
once as the SDC stands and once with its exceptions held back. The early run
groups the bits of a bus. Timed on the routed design with the audit's own
settings, one search from an input takes about 7 s in shift mode, where no
input reaches a timed check, so the block's inputs take about 5.5 h a pass
there. The func and capture audits, where inputs reach registers, took about
2 h and 2 h 50 min in the functional run. No patience that lets a run end within a working
session covers the shift audit, so its four checks stay open as a limit of
the sign-off command on this design. Two checks of the project stand in for
it on the routed design: ``make routed-setup-check`` (the timer's setup check
of shift and capture at FF and SS, in CI) and ``make scan-en-window``. The
early sign-off in CI runs sdc, exceptions and constrained in all three modes
on the placed design and passes.

Other checks on run 22
----------------------

===========================================  ===========================================
check (this session)                         result
===========================================  ===========================================
stagger sweep on the routed delays           8,584 scenarios a corner, no failure;
                                             steps 265/292/288 ps at FF, 539/607/596 at SS
scan_en window, 26,013 endpoints             worst hold +1,446.5 ps (shift, SS), setup
                                             +144.8 ps (capture, SS); fails at a 1 ns start
routed setup check, shift and capture        clean at FF and SS (clk and aclk idle)
mode SDC views read back                     same worst slacks as their sources
===========================================  ===========================================

Run 25: delay buffers kept from repair
--------------------------------------

Review L3 put the AXI group's offset of +40.2 ps at SS down to the later
repair that resized the ten test clock delay buffers to BUFx2. Run 25 set
those buffers and the eight ``aclk`` delay buffers dont_touch after their
insertion and rebuilt from synthesis at 8 threads. They stayed BUFx4, but the
AXI group still lay +37.4 ps from group 0 at SS (+4.6 ps at FF), so the
resizing is not the cause. The run also lost func setup and shift hold and
took more hold buffers, so it was not kept.

.. code-block:: text

   run 25  RESULT group 0   flops 6366 mean_ps 710.6   (SS)
           RESULT group axi flops  126 mean_ps 748.0   (SS)
           func setup SS +17.8 ps, shift hold FF +1.9 ps
           FAIL hold buffers: 7.11% of standard-cell area, limit under 7%

Not checked here: the four audit checks of the functional configuration were
not judged in any completed run of this session, and TT-corner hold in the
test modes was in the reports but not read.
