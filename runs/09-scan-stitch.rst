Run 09: scan chains and stagger groups
======================================

The flow now gives every flop, clock gate and SRAM a stagger group after global
placement, moves its clock pin to that group's net, and stitches 16 chains by
location. The routed design of this run comes from a full rebuild in an empty
build folder.

===========================================  ==============================================
figure                                       value
===========================================  ==============================================
flops per group (limit 6,492)                6,492 / 6,492 / 6,492 / 6,490
SRAMs by group                               staging x 8 and local scoreboard in 0, peer
                                             scoreboard in 1, rings in 2, mirror log in 3
chains                                       16: 4 x 1,617 in group 0, 12 of 1,624 or 1,625
lockup latches                               12 (DLLx1, one where a chain enters a later group)
router violations                            0
func setup / hold at SS, extracted           +6.8 ps / +7.9 ps
func setup / hold at FF, extracted           +180.9 ps / +6.8 ps
shift hold / setup at SS                     +1.1 ps (scan_in[3] to a port register) / +4,794 ps
shift hold / setup at FF                     +8.6 ps / +4,891 ps
paths that cross groups in shift             24, all SI: 12 into groups 1 to 3, 12 back to 0
hold buffers                                 19,542 (8.98% of standard-cell area)
equivalence, routed netlist to RTL           proved
===========================================  ==============================================

Shift timing. The first shift constraints stopped scan_clk at the output of
groups 1 to 3's muxes, which also took the delay line out of the generated
clocks' latency, and the 12 returns to group 0 read -458 ps of hold at SS. The
stop now sits at the loads of each group's root net. With scan_en held at 1 and
the timer's unconditional arcs off, no functional D check is timed between
groups. The first runs of the shift constraints also cut D between each pair of
groups by exceptions, and gave the SS figures in the table; a run at FF of the
committed constraints, which have no exception, gave the same worst hold (+8.6 ps)
and found only the 24 SI endpoints crossing groups (worst +139.5 ps, from group 1
back to group 0). This is the check the plan asked for on the first placed
database (review finding R7); SS has not been rerun without the exceptions.

.. code-block:: text

   scan_clk     -> scan_group1       4  hold 4825.8  setup 4963.6
   scan_group1  -> scan_clk          4  hold  139.5  setup 9597.2
   scan_group2  -> scan_clk          4  hold  426.1  setup 9201.4
   scan_group3  -> scan_clk          4  hold  700.3  setup 8832.8

Open. The flow times SI paths in func with scan_en free, so that shift hold is
repaired; the hold buffers rose from 8,594 to 19,542, over the 7% limit. The
group script takes as port registers only flops whose D comes from a port
through at most a buffer, so the 317 pass-through registers behind their reset
gate sit off group 0. Both stand in signoff/pending. Not run here: capture-mode
timing, the sign-off command's structure and crossings checks, and a chain flush
in simulation.
