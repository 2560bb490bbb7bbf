Run 06: placed timing of the table, release and sequence paths
==============================================================

With the table at 42 entries, placement at 851 ps (SS, func, placement parasitics,
ideal clocks) still missed by 93 ps. Each placement below followed changes to the
RTL that the previous placement's worst paths called for.

=====  ==========================  ===============  ========  ==========  ==================================================
place  RTL                         cells / regs     WNS       TNS         failing endpoints
=====  ==========================  ===============  ========  ==========  ==================================================
1      42 entries, as sized        82,581 / 25,498  -93.0 ps  -3,696 ps   126: u_owt 121, u_replay 2, u_seq_local 2, u_tx 1
2      compare in thirds, landing  84,349 / 25,970  -62.6 ps  -148 ps     13: u_replay 11, u_seq_local 2
       register, later free
3      sequence increment split    84,863 / 25,970  -39.5 ps  -2,403 ps   126: u_desc_ring 99, u_replay 23, u_tx 3, u_owt 1
=====  ==========================  ===============  ========  ==========  ==================================================

.. code-block:: text

   place 1  u_owt.p1_first[2] -> u_owt.part_q[87]           -93.0  24-bit half of the range compare, a ripple chain
   place 2  u_seq_local.read_seq_q -> update_next_q          -62.6  the moved +1 built as a 21-deep OR ripple
   place 3  u_replay.free_amount[0] -> u_replay.fetch_ptr[1]  -39.5  11-stage adder ripple
            u_owt.open_count_q[0] -> u_desc_ring.used_q[338] -28.1  room check fanned out to the ring's used bits

Diagnosis. Synthesis stops sizing once its own estimate just meets the clock, and
builds arithmetic as ripple chains then, so paths it reports as met by 2 to 4 ps
land anywhere from -62 to +9 ps after placement. The first fixes therefore cut
logic depth rather than relying on sizing: the range compare in 16-bit thirds, the
write that lands during the first compare cycle in a register of its own, the
released entry freed a cycle after retire names it (left out of the compare from
the cycle it is named), and the sequence increment formed a stage earlier in 8-bit
pieces. The bench passes all 12 runs after each change, with the RTL assertions
enabled in a separate build.

Open. Placement 3 meets the target of -43 ps for this stage; the remaining paths
(replay's free adder, the table's room check into the ring, the intake's queue head,
the transmit's retire room) are listed for the next RTL round. Hold at FF is
-12.1 ps into the SRAM inputs, before any hold repair.
