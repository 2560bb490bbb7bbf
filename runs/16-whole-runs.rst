Runs 26 to 28: the whole sign-off runs of both configurations, and the port search timed in both timers
=======================================================================================================

Run 26 started the functional sign-off configuration whole on run 22 (4
cores, ``--record``). The machine was shut down while its timing audit ran,
so it wrote no verdict, and its 24 checks that had passed by then are not
counted here. The port-search probe below comes from the same layout.

Runs 27 and 28 ran the two configurations whole with sign-off version 1.6d,
on the layout that ``make finish`` rebuilt on a new machine from commit
64214d7. No input of the flow has changed since commit 51003d0 (run 22); the
later commits add check scripts only, and the sign-off figures below equal
run 24's. Before they started, the pending list named the four audit checks
of both configurations by their time-out item (``run``), as ``tool:`` rows.

.. image:: run22-routed.png

The picture is run 22's routed DEF (``make routed-picture``).

Run 27: functional configuration
--------------------------------

The whole run (8 cores, ``--record``) took 3 h 24 min; every check but the
four audit checks had passed within 1 h 38 min.

.. code-block:: text

   PASS  lock size placement structure design grid bench crossings equiv
         macros coverage lvs parasitics electrical slack (54 of 54) corners
         rtl power ir routing gatesim (24 of 24) drc mutants goals
   OPEN  sdc, exceptions, constrained, clocks: 0 of 1 items passed
         error run: openroad had not finished after 180 minutes (patience = 3
         triples every time-out); see .../timing/shift/SS/audit.log
         [open: tool: in a whole run the timing audit searches from each
         input bit alone; in shift mode ... about 7 s a search ...]
   N/A   frozen antenna rebuilt levels faults; record: 16 figures were
         written to runs/signoff.csv, not compared
   SIGNOFF OPEN akure_mce (not signed off): 24 passed; open: clocks, sdc,
         constrained, exceptions

The 16 recorded figures equal run 24's: ``runs/signoff.csv`` did not change.
Worst slack by mode, from the slack check:

.. code-block:: text

   setup/func/SS      +20.57 ps  link_rx_msg[7] to u_rx.port_msg[7]$_DFF_P_/D
   hold/func/FF       +13.09 ps  u_owt.ring_wr_desc[72] to u_desc_ring.g_half[0].u_sram.u_macro/wd_in[72]
   hold/shift/FF       +4.80 ps  u_owt.g_entry[24].last_r[0] to u_owt.g_entry[23].last_r[0]/SI
   hold/capture/FF     +6.88 ps  u_owt.g_entry[25].first_r[31] to u_owt.part_q[277]/D
   ir drop/VDD        1.77% (at most 2.4), 12.4 mV at sram_clock_buffer_9
   ir drop/VSS        1.37% (at most 2.4), 9.6 mV at clkbuf_leaf_16__027888_
   power              123.4 mW on test=workload, func, TT

The three audit sessions ran side by side from about 24 minutes into the run.
When the shift session reached its time-out, the func session had ended (all
3,390 ports searched twice, in just under 3 h), the capture session had
searched every port once and 2,486 of them a second time, and the shift
session had searched 1,196 ports once. As in runs 23 and 24, a time-out in one
mode leaves the four checks with no item of any mode, so the func session's
findings were not judged.

Run 28: shift configuration
---------------------------

Run 28 was started beside run 27's audit sessions, once run 27's other
checks had ended (8 cores, ``--record``); memory in use peaked at 42 of the
machine's 47 GB. It took 3 h 35 min; every check but the four audit checks
had passed within 1 h 44 min.

.. code-block:: text

   PASS  lock design size bench placement structure grid coverage crossings
         equiv macros lvs parasitics electrical slack (54 of 54) corners
         rtl power ir gatesim (24 of 24) routing drc mutants goals
   OPEN  sdc, exceptions, constrained, clocks: 0 of 1 items passed
         error run: openroad had not finished after 180 minutes (patience = 3
         triples every time-out); see .../timing/shift/SS/audit.log
         [open: tool: the shift-mode timing audit had not finished ...]
   N/A   frozen antenna rebuilt levels faults; record: 16 figures were
         written to runs/signoff.csv, not compared
   SIGNOFF OPEN akure_mce_shift (not signed off): 24 passed; open: clocks,
         sdc, constrained, exceptions

.. code-block:: text

   ir drop/VDD   0.795% (at most 3), 5.56 mV at sram_clock_buffer_9
   ir drop/VSS   0.700% (at most 3), 4.9 mV at clkbuf_leaf_16__027888_
   power         66.9 mW on test=scan_shift, mode shift, TT
   mutants       all 96.7% (29 of 30), control 95.0% (19 of 20)

The recorded figures again equal run 24's. Here the func and capture audit
sessions both ended; the shift session had searched 1,956 of the 3,390 ports
once when it reached its time-out.

The port search in both timers
------------------------------

In a whole run the audit searches from every input bit alone, once with the
SDC as written and once with its exceptions held back.
``tools/probe_port_search.tcl`` times that search with the audit's session
set-up, at SS on the routed layout, with the shift and func constraints, in
the sign-off command's timer (openroad, on the layout that sign-off exports)
and in the flow's timer (on ``6_final.odb``), with the same SPEF. In shift
mode it searched from ``host_in_data[404]``, ``host_in_data[104]``,
``link_rx_msg[124]``, ``pass_in[440]`` and ``pass_in[40]``, in func mode from
``host_in_data[404]`` and ``pass_in[440]`` (times in that order):

=====  ==================================  =================  ==========
mode   sign-off timer (ms)                 flow's timer (ms)  paths each
=====  ==================================  =================  ==========
shift  6,914  6,720  6,876  7,964  8,299   5  0  0  0  0      0
func   2,023  2,152                        2  1               2
=====  ==================================  =================  ==========

The probe's lines for each input are kept with the tools (log excerpts,
section Run 26).

An earlier form of the probe (not committed; the timer's own search command
with an unbounded path count, two inputs) turned off on-chip variation, the
recovery and removal checks and the clock-gating checks in openroad, each in
turn: the shift search still took 6.8 to 7.8 s. With the generated group
clocks taken out of a copy of the shift constraints it took 3.6 to 3.8 s, and
with the func constraints 1.6 to 1.8 s. At about 7 s a search, the block's
3,390 ports, searched twice, take about 13 h, while the flow's timer does the
same searches in seconds. The slowness lies in the sign-off command's timer on
this design, so the four audit checks stay ``tool:`` rows in both
configurations.

A stand-in for the clocks check
-------------------------------

With the shift audit out of time, the sign-off clocks check judges nothing
on the routed design in either configuration, in any mode. ``make
routed-clock-check`` (new, in CI) times the routed design in each mode at SS,
FF and TT and judges the port registers' clock arrivals against each clock's
mean (the larger of 5% of the period and 30 ps), the clock-pin slew at TT
(60 ps) and a tree behind every clock port:

.. code-block:: text

   PASS port_skew/func/SS/clk: 18.3 ps (at most 42.6), 0 of 8565 port registers over
   PASS port_skew/func/FF/clk: 14.3 ps (at most 42.6)
   PASS port_skew/func/TT/clk: 12.9 ps (at most 42.6)
   PASS port_skew/func/*/aclk: 0.4 ps (at most 85.1), 88 port registers
   PASS port_skew/shift/SS/scan_clk: 39.4 ps (at most 500.0), 1961 port registers
   PASS port_skew/capture/SS/scan_clk: 29.9 ps (at most 500.0), 8654 port registers
   PASS slew/func/TT, slew/shift/TT, slew/capture/TT: 31.0 ps (at most 60)
   PASS tree/*: no clock port drives a register clock pin directly
   CLOCK TREES PASS (0 failing)

The largest shift-mode offset, 39.4 ps at SS, is an AXI-group register
(``u_csr.s_axi_rdata[18]``), the offset of review L3.
