Akure-MCE design review
=======================

The plan was reviewed before any design work. The review worked concrete
cases through the plan step by step (area and pins against the floorplan,
timing budgets across boundaries and corners, the clock and power plans, and
the design's own hazards), recomputed its budgets and reported only faults
that it could show with a failing case. The plan was fixed after the first
reading (R1 to R16). A second reading of the fixed plan found six more cases
(S1 to S6), all of which held, and their fixes are part of the specification.
Once the RTL was written, the two protocol models found five more holes in
the fixed protocol (M1 to M5), described in the Akure-MCE specification,
section Protocol models. The layout found a fault in the test clocking (L1),
and a reading of its fix found three more (L2 to L4). The routed stagger sweep
found L5. The closure of the sign-off found C1 to C6, and the pipeline model,
once it picked releases as the RTL does, found M6. After release 1.0 a
reading of the RTL against the interface found six functional faults (F1 to
F6) and two places where the design did not do what the documents state (F7,
F8). The last column names the testbench
run (``test=...``), model run or sign-off run that checks each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 31 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - R1
     - A write fails its guard in sector 6 after taking a table entry and
       sequence 10 at its first beat. It is never sent, so the peer rejects
       sequence 11 and every later record of that volume, the entry never gets
       an ack and blocks every overlapping write, and 64 bad writes stop the
       intake.
     - serious
     - Store and forward. The descriptor waits in an 8-place queue, and only a
       complete good write takes an entry, a ring slot and a sequence, in
       arrival order. A bad write gets its error ack and nothing else.
     - ``test=errors``, pipeline model (guard-fail acks)
   * - R2
     - With 72 entries and every write on queue 0, full rate needs 72 open
       writes but the queue's ring holds 64, so the intake reaches 0.89 beats
       per cycle.
     - serious
     - ``OWT_ENTRIES`` is capped at 64, and the ring slot is taken at
       insert. Trial syntheses set it at 42 (see R16).
     - ``test=workload`` (every write on queue 0, acks at 64 x
       ``OWT_ENTRIES`` cycles)
   * - R3
     - A core reset alone with 10 beats in flight loses or double-counts
       credits, restarts the count of our records in the peer's log at 0 while
       the peer holds 900, drops our log of the peer's records without telling
       the peer, and lets old acks hit reused entries.
     - serious
     - A core reset is a link-down event. Ports stay closed while both
       scoreboards clear, credits start at 0 and the switch port grants its
       pool again, LINK_RESET goes first and acks carry an epoch. The
       receiver of LINK_RESET replies HELD with the records it holds, zeroes
       its count, unsets its expected sequences, ends its sent writes and
       raises an event.
     - ``test=core_reset``, ``test=peer_reset``, message model
   * - R4
     - Replay stalls at record 10 and a RETIRE of 500 arrives, so the replay
       resumes over 490 freed records. New LOGs wrap into freed places and
       replay out of order, a RETIRE beyond the occupancy makes the ring look
       nearly full, and a second trigger restarts the walk.
     - serious
     - Replay starts on a rising trigger and ignores triggers while it runs.
       RETIRE moves the walk to at least the new oldest record, and a record
       already on ``replay_desc`` stays until taken. A RETIRE beyond the
       occupancy is dropped and counted. (The plan's rule for a LOG during
       replay was replaced by S3.)
     - ``test=replay`` (RETIREs during a replay, one freeing the
       record on ``replay_desc``)
   * - R5
     - ``scan_en`` switches a group between its delayed and undelayed clock
       while one of them is high, which gives the group a runt or extra edge,
       so its chains shift one bit more than the others.
     - serious
     - The select of each group changes only while both clock inputs are low
       (made exact by S6).
     - stagger unit simulation (``make stagger``, in CI: ``scan_en``
       edge swept across the period and a stopped clock, FF and SS),
       ``test=scan_shift``
   * - R6
     - AXI registers on ``clk`` with 850 ps of input delay on ``aclk`` are
       captured 851 ps after launch, so inputs miss setup by about 48 ps with
       no logic and outputs by about 115 ps. A register write seen on two
       ``clk`` edges sends two RETIREs.
     - serious
     - The AXI slave and its port registers run on ``aclk``. Side effects reach
       ``clk`` once, on the edge aligned with ``aclk``, found from an ``aclk``
       toggle flop.
     - ``test=registers``, ``test=axi_reset``; slack of the whole sign-off
       runs on the routed database (run 23, func at SS, ``s_axi_*``)
   * - R7
     - In shift, functional port registers spread over four groups sit up to
       805 ps from the mean clock arrival at SS, input hold fails by about
       390 ps at FF, and SRAM inputs fed from another group miss their 50 ps
       hold by up to three steps.
     - serious
     - Group 0 holds every port register and every chain's head and tail,
       lockup latches lead into later groups, each SRAM shares a group with
       its input registers, and the functional D checks between groups are
       removed exactly in shift.
     - shift timing of the routed, stitched database (run 09: only SI
       paths cross groups, worst hold +8.6 ps at FF); slack in shift of the
       whole sign-off runs (run 23); ``test=scan_shift``
   * - R8
     - Row segments in the channels between facing SRAMs and at the ends of
       the staging row are closed at both ends, so stock tap insertion can
       leave cells beyond the 30 um tap rule.
     - serious
     - A script puts a tap cell in every row segment, and the floorplan check
       in CI counts segments without one.
     - CI floorplan check (``make check-floorplan``) and early sign-off
       (``make early``) on the placed design
   * - R9
     - The plan's 720 ps of usable path time is optimistic for scan flops at
       SS.
     - minor
     - The specification derives the usable time per flop threshold voltage
       (640 ps between RVT scan flops, 676 ps between LVT ones), and the RTL
       is pipelined for 640 ps.
     - placed-timing check in CI (insert path at SS); routed timing in CI;
       slack of the whole sign-off runs (run 23)
   * - R10
     - Sign-off adds the per-SRAM power setting on top of the kit Liberty's
       own 3.3 mW, so a naive 4 mW setting counts 7.3 mW, and for the 256x64
       the Liberty alone already exceeds 2.5 mW.
     - minor
     - The setting adds only what the Liberty lacks (0.71 mW per 256x128,
       none per 256x64), and the Liberty figure stands for the 256x64.
     - power check of the whole sign-off runs (run 23): each SRAM reads
       3.29 mW from its Liberty in ``power/instances.tsv``, and the setting
       adds 0.71 mW to each 256x128. The sign-off command refuses a zero
       setting, so the 256x64 has none.
   * - R11
     - A youngest-overlap field keeps the index of an entry that has retired,
       and after the entry is reused it names a younger write.
     - minor
     - The field has a valid bit, cleared with the entry's column.
     - ``test=ordering`` (A, B overlapping A, C overlapping, C leaves
       and its entry is reused, OWT_ENTRY of D read back)
   * - R12
     - A single-port scoreboard cannot read and write in one cycle, so one
       read-modify-write per cycle is impossible.
     - minor
     - One read-modify-write per two cycles per SRAM, with a write-back
       register and bypass, and at most one insert every two cycles.
     - ``test=ordering`` (writes to two volumes of one word back to
       back), pipeline model (``scoreboard_bypass``, ``write_back_port``)
   * - R13
     - An ACK that names only the entry index, arriving twice, marks a write
       that has since reused the entry.
     - minor
     - An ACK carries index, sequence and epoch, and a mismatch is dropped and
       counted.
     - ``test=ordering`` (duplicate ACK after the entry is reused)
   * - R14
     - A RETIRE sent as its own link cycle takes that cycle from data, so
       sustained retires cost up to 1.5% of full rate.
     - minor
     - RETIRE, LINK_RESET and HELD ride on the sideband of a data beat other
       than a write's first, and go alone only between writes.
     - ``test=workload`` (a RETIRE every 32 acks),
       ``test=backpressure`` (RETIREs inside slow writes)
   * - R15
     - Counting the ack time from the send rather than the first beat adds the
       store-and-forward time of each write, and full rate then appears to
       fail.
     - no fault
     - None needed. The specification fixes the reference at the first beat
       accepted and derives the margin. The bench also reports the longest ack
       time from the send at which full rate holds.
     - ``test=workload`` (``FIGURE ack_from_send_max_cycles``)
   * - R16
     - Setting ``OWT_ENTRIES`` to come nearest 82,000 cells could lower it for
       no functional reason.
     - not adopted
     - The requirements' rule is kept, with the cap of 64 from R2. Trial
       syntheses set ``OWT_ENTRIES`` at 42 (82,661 cells), where full rate
       still holds for acks within 2,688 cycles.
     - run record Run 05: sizing the open-write table,
       ``test=workload``
   * - S1
     - The epoch returned to its reset value after a core reset. A late ack for
       write W1 (entry 0, volume 3, sequence 0) then matched W2, which reused
       entry 0 and sequence 0, and W2 was acked to the host before it was
       persistent on the peer.
     - serious
     - The epoch is cleared only by ``por_n`` and advanced at the end of
       every core reset (and, since M1, at every LINK_RESET taken).
     - ``test=core_reset`` (late ACK after the reset, EPOCH after
       power-on and a core reset), message model (``case1_epoch_reset``)
   * - S2
     - After a core reset the engine counts 0 of its records in the peer's
       log while the peer still holds 1,000, so the 25th new write overflows
       the peer's log and a later replay misses a write.
     - serious
     - The peer answers LINK_RESET with HELD and the number of records it
       holds, and the reset engine sends no WRITE until the HELD with its own
       tag has arrived (M2).
     - ``test=core_reset`` (peer holds 1,000 records),
       ``test=peer_reset`` (1,020), message model (``case2_no_held``)
   * - S3
     - A LOG dropped during replay leaves an acknowledged write in no log, and
       a later RETIRE of two records frees a record that was never retired.
     - serious
     - A LOG during replay is appended as at any other time, and the replay
       runs on to the current tail.
     - ``test=replay`` (LOGs during the replay), message model
       (``case3_log_dropped_in_replay``)
   * - S4
     - The peer's reset loses the acks of our open writes, and since only an
       ack frees an entry, the table fills and the intake stops for good.
     - serious
     - On LINK_RESET every SENT write, acked or not, ends with status 3
       and frees its entry, and a late ack for it is dropped (M1).
     - ``test=peer_reset`` (writes sent before the peer's LINK_RESET,
       their late ACKs), message model (``case4_no_abort``)
   * - S5
     - After one engine resets it expects sequence 0 on a volume whose next
       record from the peer is 57, so it rejects every later record of that
       volume.
     - serious
     - After a core reset or a received LINK_RESET every expected peer
       sequence is unset, and the first record of each volume sets it.
     - ``test=peer_reset`` (first LOG of a volume after the peer's
       LINK_RESET), message model (``case5_expected_zero``)
   * - S6
     - ``scan_en`` is lowered with the clock stopped low after the last shift
       pulse. A select retimed on a falling edge changes only after the
       capture pulse, so capture is staggered, and the first shift pulse
       after capture clocks every group at once.
     - serious
     - Each select is held by a latch that is transparent only while both the
       undelayed and the group's delayed clock are low.
     - stagger unit simulation (``make stagger``, in CI: shift, capture,
       shift with ``scan_en`` changed while the clock is stopped low), the
       same sweep on the routed delays (``make stagger-routed-sweep``, in
       CI), ``test=scan_shift``
   * - M1
     - A write ended by the peer's LINK_RESET still gets its ACK later,
       because the peer took and dropped its LOG. Its freed entry now holds a
       write to another volume with the same sequence 0, so index, sequence
       and epoch all match and the stale ACK marks the new write.
     - serious
     - The epoch also advances at every LINK_RESET taken, and exactly the
       writes whose header carries the old epoch are ended.
     - ``test=peer_reset`` (late ACK of an aborted write, entry reused on
       another volume), message model (``ack_after_abort``)
   * - M2
     - After two core resets close together, the HELD that answers the
       first LINK_RESET arrives in the second life and is taken as the
       reply, so the count of records in the peer's log is wrong.
     - serious
     - LINK_RESET carries the sender's tag and HELD returns it. Only a HELD
       with our own tag, while our link is down, is taken, and any other is
       ignored.
     - ``test=core_reset`` (HELD with a wrong tag first), message model
       (``stale_held``)
   * - M3
     - After our core reset, WRITEs that the peer sent before it saw our
       LINK_RESET reach us and are logged, while the peer zeroes its count of
       them when our LINK_RESET arrives, so it can later overflow our log.
     - serious
     - Until the HELD with our tag arrives, every LOG and RETIRE is dropped
       and counted.
     - ``test=core_reset`` (LOG and RETIRE before the HELD), message model
       (``write_before_link_reset``)
   * - M4
     - A WRITE header that leaves ahead of our HELD reply reaches a peer
       whose link is still down, so the peer drops its LOG while we count it.
     - serious
     - No WRITE header leaves while a HELD reply waits.
     - ``test=peer_reset``, a check at ``link_tx`` in every run, message
       model (``write_before_held_reply``)
   * - M5
     - Engine A resets and its LINK_RESET waits in B's receive queue when B
       resets too, which empties the queue. A answers B's LINK_RESET, B
       links up, and A waits for a HELD for ever.
     - serious
     - An engine that takes a LINK_RESET with a new tag while its link is
       down sends its own LINK_RESET again, with the same tag, ahead of the
       HELD reply. A repeated tag sends nothing again.
     - ``test=peer_reset`` (the peer's LINK_RESET during our link-down),
       message model (``lost_link_reset``)
   * - L1
     - In the test modes the clock enters each stagger group at its mode mux,
       below the part of the tree that balances the groups in func, so each
       group is clocked early or late by its own insertion delay under the
       mux. Run 12: capture hold -145 ps at SS on 1,982 endpoints, and the
       step from group 0 to group 1 at the flops 164 ps at FF.
     - serious
     - Each mode mux sits next to its stagger mux, and each test input gets
       delay buffers for its group's shortfall against the deepest group.
       Hold is repaired in shift and capture after the tree and on the
       routed wires.
     - ``make stagger-routed`` and routed timing of all three modes (CI);
       slack of the whole sign-off runs (run 23)
   * - L2
     - The tester changes ``scan_en`` 1 ns after a shift edge, which the test
       budget allowed. Groups 1 to 3 take that edge up to 2.6 ns after the pin
       at SS, so their flops take D on the last shift pulse: hold at the SE
       pins fails by up to 1,147 ps at SS and 87 ps at FF.
     - serious
     - ``scan_en`` may change only with ``scan_clk`` stopped low or 3 ns to
       4 ns after a rising edge (integration notes, section Test).
     - ``make scan-en-window`` (CI) times every path from ``scan_en`` on the
       routed design in shift and capture at FF and SS with the change
       between 3 ns and 4 ns: worst hold +650 ps at SS with ten-cell steps
       (run 36; +1,446 ps in run 22), and -554 ps in run 22 when the change
       may come at 1 ns.
       ``make stagger-routed-sweep`` (CI) shows that the select latches take
       any change up to 0.16 ns before a rising edge.
   * - L3
     - In the test modes the AXI group lies +40.2 ps from group 0 at SS but
       +5.7 ps at FF (run 22).
     - minor
     - None needed. The AXI mode mux drives the ``aclk`` delay chain over an
       unbuffered 54 um wire, a slow stage that costs about 40 ps more than
       group 0's mux stage at SS and 17 ps at FF, and group 0's tree carries
       50 to 63 ps of wire delay, which does not shrink at FF. The test clock
       balance measures from the mux output and does not see that stage. The
       offset is within the 500 ps port skew limit of the test modes and hold
       is repaired on the routed clocks. Run 36: -7.1 ps at FF, +17.4 ps at
       SS.
     - ``make stagger-routed`` (offset printed, not checked);
       ``scripts/trace_axi_clock.tcl`` (stage by stage)
   * - L4
     - The lockup latches into groups 1 to 3 hold their bit for the high
       phase of ``scan_clk``; with a 1 ns high pulse the latch into group 3
       reopens before group 3 takes the bit at SS.
     - minor
     - ``scan_clk`` stays high for at least 4 ns (integration notes,
       section Test), since with ten-cell steps group 3 lags group 0 by
       about 2.7 ns at SS; the SDC times the 50% waveform.
     - shift timing of the whole sign-off runs (at 5 ns high only)
   * - L5
     - With seven cells a step, on-chip variation taken against the step
       (the later group early, the earlier one late, less the shared clock
       path) leaves 175 ps from group 0 to group 1 at FF on the routed block,
       under the 250 ps the specification asks. The early delays of the
       routed SDF gave 245 ps at the group muxes.
     - serious
     - Ten HB4xp67 cells a step (RTL), and the test clock delay buffers kept
       from repair, which had removed them because they drive no clock in
       ``func`` (run 29 lost 100 ps of the first step that way). Run 36: 283,
       306 and 326 ps at FF with variation, 588 ps and more at SS.
     - ``make stagger-routed`` (CI), which measures the step with variation
       and fails on the seven-cell layout and on a 245 ps case;
       ``make stagger`` and ``make stagger-routed-sweep`` (CI)
   * - M6
     - Two overlapping writes are acked and a LINK_RESET follows in the next
       link cycle. The second write waits for the first when the abort ends
       it, but the slow search, working from a list registered before the
       abort, picks it in the abort cycle and it leaves with status 0 after
       the PEER_RESET event.
     - serious
     - The slow search leaves out the entries that the abort takes in its
       cycle (RTL). Found by the pipeline model once it picked releases from
       candidate lists a cycle behind the table, as the RTL does.
     - pipeline model, case ``abort_meets_slow_pick``; the case
       ``test=abort_meets_pick``, which ``test=peer_reset`` also runs; the
       planted fault ``abort_meets_pick``, which fails ``test=peer_reset``
   * - C1
     - A whole run searches from every port bit alone, and the shift-mode
       audit needs about 13 h. A time-out in one mode leaves the four audit
       checks with no item of any mode, so the func and capture audits,
       which end, were never judged (runs 27 and 28).
     - serious
     - The functional configuration times func and capture with patience 5,
       the shift configuration func and shift, and only the shift-mode audit
       is left to its time-out. The functional configuration then holds
       ``scan_en`` at 0 in both its modes, which the constrained check
       fails; that row is open as a tool row, since the mode that sets it
       to 1 is the one whose audit cannot end.
     - whole runs 31 and 32, and the release run 37 (both configurations
       SIGNOFF OPEN with only these tool rows open); runs 38 and 39, the
       tool rows tried again on two new machines (functional configuration
       as in run 37; the shift audit needs about 2.7 h on run 38's machine
       and some 5 h or more on run 39's, where it stopped at its 180-minute
       time-out; the shift configuration's patience is now 4); early
       sign-off of both configurations (CI)
   * - C2
     - Run 27's func audit listed ``rst_n``, ``por_n``, ``aresetn`` and
       ``failover_req`` without an input delay and their synchronizers'
       first stages as unconstrained endpoints.
     - minor
     - None needed. The audit lists them, and the constrained check takes
       them as timed, because ``set_max_delay -ignore_clock_latency`` bounds
       each pin to its first stage (600 ps) and ``set_false_path -hold``
       cuts its hold; the check notes them as timed by set_max_delay alone.
     - whole runs 31 and 37 (constrained, func and capture); early sign-off
       (CI)
   * - C3
     - The outline was derived from the netlist, so any netlist change after
       the RTL freeze would have moved the die.
     - minor
     - The floorplan takes the frozen die of 192.456 x 305.370 um; the
       locked limits hold it as a goal (at most 58,771 um2), and the target
       check holds the netlist's cells and SRAMs to 64% of the core, with no
       tolerance of its own.
     - ``make check-targets`` (CI), goals of the whole runs
   * - C4
     - The sign-off rtl check leaves 128 compare points (``u_intake.c1_part``)
       to 20,000 random cycles (127 in run 37).
     - minor
     - The equivalence step proves the routed netlist equal to the RTL with
       every one of its 4,182 compare points decided, and fails on a time-out,
       an open point or a cut report. The rtl check's note is the sign-off
       command's own.
     - ``make equivalence`` (CI), six kept cases of its report check
   * - C5
     - Hold buffers took 7.84% of the cell area on the ten-cell layout of
       run 30, over the 7% the specification allows (run 22 had 5.71%).
     - minor
     - None needed in the end. Most sat on input paths into the port
       registers on group 0's deep tree, and the rise went with that
       netlist's placement: global route put in 4,338 there against 1,652
       on the netlist with the M6 fix (runs 34 and 36, 6.49% in all). Lower repair
       margins took more (run 33).
     - ``make check-targets`` (CI)
   * - C6
     - The remote-ack check of the testbench allowed 6 between its stamps,
       where the specification gives at most 5 cycles.
     - minor
     - The stamps are taken at the edge that samples the ACK and at the
       edge after ``host_ack_valid`` rises, so 6 is the 5 cycles; the check
       now states the specification's bound. A planted extra register on the
       ack path fails it.
     - ``test=ordering``; the planted fault ``ack_extra_stage`` (faults,
       whole run 37)
   * - F1
     - After power-up our first LINK_RESET goes alone with random power-up
       content on ``link_tx_data``, and a HELD or RETIRE sent alone between
       writes carries the previous beat's host data, where the interface
       gives 0 in a cycle that carries a message alone.
     - minor
     - The link data port register loads 0 in a link cycle without a beat.
     - every run (the link monitor), ``test=peer_reset`` (HELD between writes) and ``test=registers``
   * - F2
     - Write A (volume 100) takes entry 0 with sequence 0, is acked and
       freed. Write B (volume 101, its volume's first) takes entry 0 with
       sequence 0 in the same epoch. A repeat of A's ACK releases B with
       status 0 before B's own ACK, and ACK_DROPS does not count.
     - serious
     - The switch returns the WRITE's volume in the ACK (bits 85:77), and
       an ACK is accepted only when entry, epoch, sequence and volume
       match. A volume's sequence repeats only after 2^24 of its writes.
     - ``test=ordering`` (repeated ACK of another volume's write)
   * - F3
     - O (volume 300, LBA 0 to 7) takes entry 3 and Y (LBA 4 and 5) takes
       entry 0 after it is freed, and both are sent. The peer's LINK_RESET
       ends both, and Y's status-3 host ack comes before O's, since the
       abort search took the lowest entry first.
     - serious
     - An ended entry joins the abort search only once its match vector is
       clear, so overlapping writes leave oldest first in an abort too.
     - ``test=peer_reset`` (the host-ack order check and the directed case), pipeline model
   * - F4
     - An AXI read is presented, and ``rst_n`` falls so that the first
       ``clk`` edge that samples it low is an ``aclk`` edge. The slave
       raises ``arready`` at that edge from a ``core_open`` that falls at
       the same edge, and takes the read at the next one, inside the core
       reset.
     - minor
     - The slave's accept also needs the core reset low, which comes from
       the pins at once.
     - ``test=core_reset`` (accesses held as ``rst_n`` falls on and between ``aclk`` edges)
   * - F5
     - The slave has raised ``awready`` and ``wready`` for a write of 1 to
       RETIRE when ``aresetn`` falls. The master drops both valids and drives
       0x2A on ``wdata``, with no handshake, and RETIRE(42) leaves on the
       link. A read cut the same way with ``araddr`` at ACK_DROPS clears
       the count.
     - serious
     - The slave hands an access to the core only when its valids were high
       at the handshake edge, and otherwise returns to idle.
     - ``test=axi_reset`` (accesses cut after their readies, lines changed and held)
   * - F6
     - The peer's LINK_RESET is taken at edge P. A RETIRE that waits, or a
       command accepted at P + 1 or P + 2, leaves right behind our HELD,
       before ``peer_reset`` drops it at P + 3. A command that arrives in the
       cycle after PEER_LOG_COUNT is zeroed is checked against the old count
       and frees a record that the peer logged after its reset.
     - serious
     - No RETIRE leaves from the take to ``peer_reset``, and the waiting
       count and any command in those cycles are dropped without a count.
       The room for a command is 0 from ``peer_reset`` on.
     - ``test=peer_reset`` (40 rounds of RETIRE commands around the LINK_RESET)
   * - F7
     - When ``por_n`` rises with ``aresetn`` high, every ``aclk`` flop of
       the AXI slave leaves reset at once between ``aclk`` edges, on a path
       with no recovery check, although the specification says that a
       synchronizer on ``aclk`` releases the AXI reset.
     - minor
     - ``por_n`` has a synchronizer of its own on ``aclk`` that holds the
       AXI reset register, so the AXI reset is released from a flop.
     - ``test=axi_reset`` (power-on with ``aresetn`` high, assertion in the clock and reset unit), sign-off crossings
   * - F8
     - The shift and capture constraints put the outputs' required time 6 ns
       after the launching edge (an output delay of 4 ns against the next
       edge), where the tester strobes them at 4 ns.
     - minor
     - An output delay of 6 ns against the next edge in the mode
       constraints, the functional mode's scan outputs and the sign-off
       entries, and so in the hand-off constraints.
     - sign-off sdc and slack in shift and capture (run 40)
   * - F9
     - The F4 mend took the accept decision from the core reset, which comes
       straight from ``rst_n`` and ``por_n``, in the AXI slave's state
       register and its three ready flops, which that reset does not clear. A
       fall of ``rst_n`` near an ``aclk`` edge could then leave the state in
       the write accept with the readies low (a response to a write never
       transferred) or the readies high with the state idle (a write never
       answered). The pins also reached the epoch and the local scoreboard's
       request registers and SRAM enable, which they do not reset.
     - serious
     - The ready flops are the accept states, ``awready`` and ``wready``
       share one flop and the kind of access keeps one ready low, so one flop
       samples a fall. The epoch's step is taken from the synchronized reset
       register, and the scoreboard request leaves the core reset out. The
       crossing entries for the pins list, clock by clock, the flops that
       their reason is true of.
     - ``make reset-reach`` (CI; fails on the RTL of the F4 mend, and on the
       planted ``accept_split`` case in its tests), sign-off crossings (run 44)
