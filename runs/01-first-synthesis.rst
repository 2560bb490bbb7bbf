Run 01: first synthesis of the full design
==========================================

The first synthesis of the whole RTL (64 open-write entries) at 851 ps with the SS
Liberty gave 104,600 cells, 32,497 of them registers, and 37,047 um2 of area, of
which 21,068 um2 is SRAM. Synthesis reported the clock missed by 339 ps, judged
it out of reach and relaxed it for the whole design. The worst endpoints were:

============================  ============================  ==========
endpoint                      from                          slack (ps)
============================  ============================  ==========
u_retire.slow_q_index[0]/D    u_retire.slow_q_index[1]/CLK  -455.9
u_owt.overlap_q[9]/D          u_owt.nw_first[0]/CLK         -445.6
============================  ============================  ==========

The log lines are kept with the tools (log excerpts, section Run 01).

Cause. The release search in the ack retire unit was a loop through a 6-to-64
decode and a 64-to-6 priority encode in one cycle. Because one path was out of
reach, synthesis built every other operator small, so the table's 48-bit range
compares came out as ripple chains.

Fix. The release and abort candidates became registered vectors searched a cycle
later into one-hot picks; the range compare was split over the two cycles
between inserts; the CRC was split into 64-bit pieces (runs 04 and 05).

Not checked in this run: placement, equivalence.
