Akure-MCE specification
=======================

Akure-MCE is the write-commit engine of one controller in a dual-controller
storage array, and the peer controller carries the same engine. It takes host
writes, checks their T10-DIF guards, orders writes that overlap, mirrors each
good write to the peer over the switch's nontransparent port, writes it to the
local cache memory, and returns the host ack once the write and every earlier
overlapping write are persistent on the peer. It also keeps a log of the peer's
writes and replays it in sequence order when the peer fails.

The block is one flat level, ``akure_mce``, in ASAP7. It has about 82,000 cells
and 16 SRAMs and runs at 1.175 GHz (851 ps) at SS, 0.63 V, 100 C. The ports,
registers and message formats are given in the Akure-MCE interface document.
This specification follows the customer's Akure-MCE partition hand-off
(sections Function, Throughput and size, Clocks and modes, Floorplan and
Targets) and the Akure-MCE architecture plan, with the fixes of the plan
review folded in.

Function
--------

A write arrives on the west edge as 8 to 64 beats of 512 bits, with a 128-bit
descriptor on its first beat and 64 bits of protection information on the last
beat of each 512-byte sector. It streams through the guard checker into a
staging slot. The write is store and forward, so nothing leaves for the link or
the cache until all its beats are in and every sector's guard and reference tag
have passed. A bad write gets an error host ack and touches nothing else.

A good write then takes, in arrival order, an entry of the open-write table, a
slot in its host queue's descriptor ring and the next sequence number of its
volume. At insert the table compares it with every open entry and records which
older open writes overlap it. Transmit then reads its beats from staging and
sends each one to the link (north) and the cache port (east) together, with the
write's header on the sideband of the first link beat.

The peer's remote ack comes back on the 128-bit receive stream, out of order.
A write's host ack leaves once its own ack is in and every older overlapping
write has left the table. For example, if write B overlaps write A and B's ack
arrives first, B waits until A's ack arrives and A's host ack has gone, and B's
host ack follows within a cycle or two.

In the other direction the engine logs every write header of the peer in the
mirror log, checking that each volume's records arrive in sequence. The peer
frees its oldest records with RETIRE messages. On a failover command the
engine replays the log from the oldest record to the newest as 128-bit replay
descriptors on the east edge.

A 576-bit bus of the cache controller crosses the block from west to east
through two register stages, and the AXI4-Lite slave on the south edge gives
firmware control, status and error counters.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - unit
     - job
     - memories
   * - ``mce_intake``
     - host stream, guard CRC and reference tag per sector, staging slot
       allocation, the 8-place waiting queue, error host acks
     -
   * - ``mce_staging``
     - 8 slots of 64 beats, one write and one read per cycle
     - 8 x 256x128 (4 lanes x 2 banks)
   * - ``mce_desc_ring``
     - descriptor of every open write, 8 queues x 64 slots
     - 2 x 256x128 (queues 0-3, 4-7)
   * - ``mce_owt``
     - open-write table, ``OWT_ENTRIES`` flop entries, one-cycle insert
     -
   * - ``mce_seq_sb``
     - per-volume sequences, two instances (local next sequence, peer
       expected sequence)
     - 2 x 256x64, one per instance
   * - ``mce_tx``
     - link transmit with credits, cache write port, peer-log count
     -
   * - ``mce_rx``
     - link receive queue and message decode
     -
   * - ``mce_retire``
     - ack matching, release of host acks, aborts on LINK_RESET
     -
   * - ``mce_mlog``
     - ring of 1,024 peer records
     - 4 x 256x128
   * - ``mce_replay``
     - failover replay
     -
   * - ``mce_csr``
     - AXI4-Lite slave on ``aclk`` and the registers on ``clk``
     -
   * - ``mce_passthru``
     - 576-bit bus, two register stages
     -
   * - ``mce_clk_rst``
     - reset synchronizers, epoch, group clock muxes, shift stagger
     -

Memories are the kit's ``fakeram_256x128`` and ``fakeram_256x64`` behind the
``mce_sram_256x128`` and ``mce_sram_256x64`` wrappers. Each is single port with
a read latency of one cycle and no write mask. The wrapper holds chip enable low
while ``scan_mode`` is 1. Clock gates sit behind ``mce_clk_gate`` (an ICG cell
with ``scan_en`` on its test enable), synchronizers behind ``mce_sync`` (two
flops) and stagger delays behind ``mce_delay_line``.

Normal operation
----------------

Intake
~~~~~~

A write needs a free staging slot at its first beat, and ``host_in_ready`` stays
low at a first beat until one is free. The waiting queue keeps each
descriptor with its slot number, in arrival order. The CRC over
512 bits is split into two pipeline stages ahead of the per-sector accumulate,
so one beat is checked every cycle. On the last beat of each sector the guard
is compared with the accumulated CRC and the reference tag with (LBA + sector
index) modulo 2^32. The verdict of the write is known four cycles after its
last beat.

Staging
~~~~~~~

Lane k of a beat (bits 128k+127 to 128k) goes to the lane's bank given by the
beat's parity, at address {slot, beat[5:1]}. A write and a read in the same
cycle collide only when their beats have the same parity. The write then goes
first and the read waits a cycle, after which the two stay on opposite banks
while both run at one beat per cycle. The read is captured in a flop in the
channel next to the SRAM.

Insert
~~~~~~

The head of the waiting queue is inserted once it is complete and good, a
table entry is free and its queue has a free ring slot. A write that waits
holds back every write behind it, good or bad. Insert runs at most once every
two cycles, because the local scoreboard needs a read-modify-write per insert.

The table compares the new write with every open entry in one cycle. Two writes
overlap when their volumes are equal and their block ranges
[LBA, LBA + sectors - 1] intersect. The new entry's match vector gets one bit
for each overlapping open entry, and its youngest-overlap field names the most
recently inserted of them, with a valid bit. The new write's fields are
registered once per quarter of the table, so the fan-out to 64 entries is
split four ways. The ring slot is the lowest free slot of the write's queue,
and the descriptor is written there at insert.

Transmit and cache write
~~~~~~~~~~~~~~~~~~~~~~~~

Transmit sends writes whole, in insert order. It reads the descriptor from the
ring to build the WRITE header, then reads the beats from staging one per
cycle. Each beat is presented on ``link_tx`` and ``cache_wr`` in the same cycle,
at cache address plus beat index. A beat needs a link credit and a cache port
that has taken the previous beat. The entry is marked SENT when its header
leaves, and the staging slot is freed after the last beat has been taken by
the cache port.

The engine keeps the number of its records in the peer's log. It adds one per
WRITE sent and subtracts the count of each RETIRE sent. It never sends a WRITE
that would take the count past 1,024.

Receive
~~~~~~~

Messages enter an 8-deep queue and are applied strictly in arrival order, one
at a time. An ACK takes one cycle and a LOG two, because the LOG needs a check
in the peer scoreboard. A credit goes back on ``link_rx_credit`` as each
message leaves the queue.

Ack retire
~~~~~~~~~~

An ACK is accepted when its entry is open and SENT and its sequence and epoch
equal the entry's, and the entry is then marked acked. Every other ACK is
dropped and counted. An entry is released when it is acked, its match vector is
clear and all its beats have been taken by the cache port. One entry is
released per cycle. Release clears the entry's column in every match vector,
invalidates every youngest-overlap field that names it, frees its ring slot
and the entry, and queues its host ack with status 0. The tag and queue of the
host ack are kept in the entry, so release needs no ring read.

Mirror log
~~~~~~~~~~

The log is a ring of 1,024 records of 128 bits (record k in SRAM k[9:8] at
address k[7:0]) with head and tail pointers. A LOG whose volume's expected
sequence is unset or equal to the record's sequence is appended at the tail,
and the expected sequence becomes sequence + 1. Since each volume's records are
only appended in sequence, arrival order is per-volume sequence order. A RETIRE
of N moves the head forward by N.

Replay
~~~~~~

A replay walks the log from the head to the tail and presents each record on
``replay_desc``. It follows records appended while it runs and ends when it
reaches the tail. Replay frees nothing, so a second replay issues the same
records again, less those retired in between.

Control
~~~~~~~

The AXI4-Lite slave and its port registers run on ``aclk``. The registers live
on ``clk``. A toggle flop on ``aclk``, sampled on ``clk``, tells the ``clk``
side which of its edges line up with an ``aclk`` rising edge, and every
register write, command and read side effect acts once, on such an edge. Paths
between the two clocks are timed as one core cycle with no exception.

Pass-through
~~~~~~~~~~~~

``pass_out`` is ``pass_in`` delayed by two ``clk`` cycles through two register
stages, both in the scan chains.

Special cases
-------------

Intake errors
~~~~~~~~~~~~~

A write whose beat count does not match its descriptor is treated as a guard
error, because ``host_in_last`` is trusted as the end of the write and the
descriptor is not. Beats past the 64th have no staging place, so they are taken
and discarded. A bad write frees its staging slot and leaves through the
waiting queue in arrival order, so its error ack can wait behind a good write
that waits for a table entry. The status of each outcome is listed in the
interface document.

Insert and release in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An entry that is released in the cycle of an insert gets no bit in the new
match vector and is not a candidate for the youngest field. It can be
allocated again from the next cycle on.

Link reset received
~~~~~~~~~~~~~~~~~~~

A LINK_RESET from the peer means that the peer engine has had a core reset,
that its log is empty and that its switch port lost whatever it held. The
engine then does the following, in one pass:

1. It queues a HELD reply with the number of records in its own mirror log.
2. It zeroes its count of records in the peer's log and cancels a RETIRE that
   has not left yet (the refusal is counted).
3. It marks every expected peer sequence as unset by clearing the peer
   scoreboard (256 cycles). LOG processing waits for the clear, and every
   message behind a waiting LOG waits too.
4. It ends every open write whose header has left and whose host ack has not
   been queued, with status 3, and frees the entry. A later ACK for it fails
   the entry-state or sequence check and is dropped.
5. It sets the PEER_RESET event.

A write whose header has left but whose beats are still going out is ended too,
and its remaining beats are still sent on both ports, so the link framing and
the local cache copy stay whole. Writes inserted but not yet sent stay open and
are sent after the HELD reply has left. The local next sequences are kept, so
the peer takes the first record of each volume after its reset as that volume's
starting value. The log of the peer's records is kept, because a replay after a
later peer failure needs it.

Link start after our own reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the engine sends LINK_RESET before any other message. It
grants its 8 receive credits only after the LINK_RESET has left, so any ACK
that the peer gets for a LOG we take reaches the peer behind our LINK_RESET
(the integration notes require the switch to keep that order). It sends no
WRITE until the link is up. The link comes up when a HELD arrives,
which loads the count of our records in the peer's log. It also comes up when
a LINK_RESET from the peer arrives first, with the count at zero, because the
peer's log was emptied by its own reset. A HELD that arrives while the link is
up is ignored.

Until the link is up, every LOG is taken from the queue and dropped without
being counted. Such a LOG was sent before the peer saw our LINK_RESET, so the
peer ends that write with status 3 and drops its ACK. In the other direction,
a HELD reply goes ahead of every WRITE header that has not started when the
reply is queued. Every WRITE that an engine counts after zeroing its count
therefore reaches the peer after the HELD, when the peer's link is up, and is
logged.

Message priority on the link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When several messages wait, LINK_RESET goes first, then HELD, then RETIRE, then
the next WRITE header. A message other than WRITE rides on the sideband of a
data beat that is not a write's first. It goes alone only between writes, so
every link cycle inside a write's beat count carries a data beat.

Receive faults
~~~~~~~~~~~~~~

With both engines working, a LOG never meets a set expected sequence that
differs from its own, and never finds the log full, because the sender counts
the records it has in our log. A LOG dropped for either reason therefore means
that the mirror is no longer complete, and firmware sees it in LOG_DROPS. The
outcome of each received message is listed in the interface document.

Replay with other traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

A LOG during replay is appended as at any other time, and the replay reaches it
before it ends. A RETIRE during replay moves the replay pointer to the new head
if the pointer lies behind it. A record already read from the log when the
RETIRE takes effect is still issued. At most two such records exist, the one
on ``replay_desc`` and one read ahead. A trigger while a replay runs is
ignored. A replay of an empty log starts and ends at once, so
``failover_active`` is high for one cycle and REPLAY_DONE is set.

Throughput and sizing
---------------------

The throughput target is one 512-bit beat per cycle at the host intake. A 4 KiB
write is 64 beats, so at full rate one write arrives every 64 cycles and, since
each write holds one table entry until its host ack, the table bounds the ack
time that full rate can carry.

The remote-ack time is counted from the clock edge at which a write's first
beat is accepted at ``host_in`` to the edge at which its ACK is sampled at
``link_rx``. With the pipelines below, write n's first beat is accepted at edge
F, its last beat at F + 63 and it is inserted at F + 70. Its ACK arrives at
F + A and its entry is free for another insert from F + A + 5. Write n + E (E =
``OWT_ENTRIES``) is inserted at F + 64E + 70 and needs that entry, so full rate
holds while

    A + 5 <= 64E + 70, that is A <= 64E + 65.

Full rate therefore holds for 4 KiB writes whenever acks return within
64 x ``OWT_ENTRIES`` cycles, with 65 cycles to spare. The ring slot is held for
the same time, and a staging slot for about 140 cycles, so neither binds.

Counted from the send instead, the reference is the edge after which the first
beat is presented on ``link_tx``, 75 cycles after F. Full rate then holds only
while the ack time from the send is at most 64E - 10 cycles. The workload run
(``test=workload``) puts every write on one queue and returns each ACK exactly
64 x ``OWT_ENTRIES`` cycles after the first beat was accepted, and prints
``FIGURE intake_beats_per_cycle`` over its steady-state window. It also reports
the longest ack time counted from the send at which full rate still holds,
which is 64E - 10 with the planned pipeline.

Full rate also needs a switch credit pool that covers the credit round trip
(see the integration notes) and a peer that retires records at the rate of
writes, since the engine stops sending at 1,024 records in the peer's log.
RETIRE rides on data beats, so retiring costs no link cycles at full rate.

``OWT_ENTRIES`` is the sizing parameter, planned at 64 and allowed from 32 to
64. The customer accepts 32 to 72, but one host queue's ring has 64 slots, and
a host that uses a single queue can keep no more than 64 writes open. With 72
entries such a host would reach only 64/72 = 0.89 beats per cycle, so the
parameter is capped at 64. After the first synthesis it is set to the value in
that range that comes nearest 82,000 cells. The customer's estimates (82,000
cells at 64, 53,000 at 32) give about 900 cells per entry, so 64 stays unless
synthesis lands far from the estimate. At 64 entries, full rate holds for ack
times up to 4,096 cycles (3.5 us), and at 32 entries up to 2,048 cycles.

Pipelines
---------

Edges are numbered from the edge at which the port register samples the
event. These are the planned pipelines. Verification checks the bounds at the
ports given in the interface document and the full-rate figure above.

.. list-table:: Insert pipeline (last beat sampled at edge L)
   :header-rows: 1
   :widths: 12 88

   * - edge
     - action
   * - L + 1
     - CRC stage 1, partial XOR terms over 512 bits
   * - L + 2
     - CRC stage 2, the beat's contribution
   * - L + 3
     - sector accumulate
   * - L + 4
     - guard and reference-tag compare, verdict written to the waiting queue
   * - L + 5
     - head complete and good, entry and ring slot free, local scoreboard read
       issued
   * - L + 6
     - scoreboard word captured
   * - L + 7
     - sequence taken (with write-back bypass), table compare, entry and match
       vector written, descriptor written to the ring
   * - L + 8
     - transmit picks the entry and reads the ring
   * - L + 9 to L + 12
     - staging read of beat 0, header built, lane mux and port registers, so
       the first beat is on ``link_tx`` and ``cache_wr`` after edge L + 12

.. list-table:: Ack to host ack (ACK sampled at edge t)
   :header-rows: 1
   :widths: 12 88

   * - edge
     - action
   * - t + 1
     - message decoded into the receive queue, or past it when the queue is
       empty
   * - t + 2
     - entry selected by index, sequence and epoch compared, acked set
   * - t + 3
     - releasable entries found (acked, match vector clear, all beats taken),
       one picked
   * - t + 4
     - entry released, column cleared, host ack queued
   * - t + 5
     - host ack output register loaded, and ``host_ack_valid`` is high after
       this edge

The ack path takes at most 5 cycles without contention. Contention comes from
another releasable entry, an error host ack, a waiting LOG ahead in the
receive queue or ``host_ack_ready`` held low.

Timing budgets
--------------

Register to register
~~~~~~~~~~~~~~~~~~~~

The usable logic and wire time on a path at SS depends on the flops' threshold
voltage. We take setup and clock-to-output from the kit's SS Liberty (0.63 V,
100 C) at 40 ps data and clock slew and a 2.88 fF load, the worse of rise and
fall. The clock term is 5% of an assumed 100 ps of unshared clock path on each
side, launch late and capture early, which is 10 ps. Data (clock-to-output,
logic and wire) is derated by 5%, so

    usable = (851 - 25 - 10 - setup) / 1.05 - clock-to-output.

.. list-table:: Usable time per flop at SS (ps)
   :header-rows: 1
   :widths: 30 18 14 18

   * - flop
     - clock-to-output
     - setup
     - usable
   * - DFFHQNx1, LVT
     - 75.9
     - 11.4
     - 690
   * - SDFHx1, LVT
     - 77.5
     - 25.0
     - 676
   * - DFFHQNx1, RVT
     - 102.6
     - 17.1
     - 658
   * - SDFHx1, RVT
     - 105.6
     - 33.2
     - 640

Every flop becomes a scan flop, so the SDFHx1 rows bind. The RTL is pipelined
for 640 ps of logic and wire between RVT flops. LVT flops give 36 ps more and
may be used on the binding paths, within the limit of 25% SLVT cells (LVT is not
counted there). The binding paths are the one-cycle insert (new write fanned
out to every entry, 48-bit range compares, volume compare, match vector written
into the new entry), the CRC stages, the release pick over 64 entries and the
SRAM reads.

The SRAM models have a typical view only, so their arcs are derated by 10% and
their figures here are estimates. A read gives data 218 x 1.10 = 240 ps after
the clock, which leaves (851 - 25 - 10 - 33.2 - 240) / 1.05 = 517 ps to a flop
in the channel next to the SRAM. A write needs 50 ps of setup, which leaves
(851 - 25 - 10 - 50) / 1.05 - 105.6 = 624 ps from an RVT flop. Every SRAM input
also needs 50 ps of hold at every corner. At FF an SDFHx1 gives 41 to 51 ps
after the clock, so each of the roughly 2,100 SRAM inputs gets about 20 ps of
hold delay from one small buffer. That is under 200 um2, well inside the limit
of 7% of cell area for hold buffers.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. Each port
register is allowed 30 ps of clock skew from that mean (sign-off gives ASAP7
port registers 5% of the period or 30 ps, and we plan for the smaller) and 5%
early or late derate on an assumed 200 ps of latency, 40 ps in all. For an
input with external delay D captured by an RVT scan flop, the wire time left is

    (T - D - 25 - 40 - 33.2) / 1.05

and for an output launched by an RVT scan flop it is

    (T - D - 25 - 40) / 1.05 - 105.6.

A buffered route on the average signal layer costs about 1.0 ps/um at SS (from
the kit's RC per micron and an RVT BUFx4 every 100 to 150 um), and about
0.7 ps/um on M6 and M7. After 40 ps for the port's own buffer, the longest
routed distance from pin to port register is as follows.

.. list-table:: Port budgets and the farthest a port register may sit
   :header-rows: 1
   :widths: 26 16 16 21 21

   * - interface
     - external delay (ps)
     - clock period (ps)
     - input: wire time, distance
     - output: wire time, distance
   * - host (``host_in_*``, ``host_ack_*``)
     - 340
     - 851
     - 393 ps, 353 um
     - 319 ps, 279 um
   * - cache port (``cache_wr_*``)
     - 380
     - 851
     - 355 ps, 315 um
     - 281 ps, 241 um
   * - replay and failover (``replay_*``, ``failover_active``)
     - 380
     - 851
     - 355 ps, 315 um
     - 281 ps, 241 um
   * - link (``link_*``)
     - 465
     - 851
     - 274 ps, 234 um
     - 200 ps, 160 um
   * - pass-through (``pass_*``)
     - 300
     - 851
     - 431 ps, 391 um
     - 357 ps, 317 um
   * - AXI4-Lite (``s_axi_*``)
     - 850
     - 1,702
     - 718 ps, 678 um
     - 644 ps, 604 um

The replay and failover budgets are set here. They match the cache port,
because their receivers sit with the cache controller on the east and south.
The link output is the tightest at 160 um. The floorplan keeps every port
register within 30 um of its pin, except the pass-through stages, which sit
about 110 um from their pins and have the most room. Asynchronous inputs
(``rst_n``, ``por_n``, ``aresetn``, ``failover_req``) are bounded at 600 ps from
the pin to the first synchronizer flop, and test ports use 2.5 ns of the 10 ns
``scan_clk`` period.

Floorplan
---------

The outline is 1.6:1, taller than wide. At 64% utilization, with 21,067 um2 of
SRAM (14 macros of 16.72 x 84 um and 2 of 16.72 x 42 um) and an estimated
16,000 um2 of placed cells and taps, the core is about 58,000 um2, which gives
about 190 x 305 um (3,520 sites by 1,130 rows). The exact outline is set at RTL
freeze from the synthesized area. Each SRAM has every signal pin on one
vertical edge on M4 and blocks M1 to M4 over its area, so SRAMs stand in facing
pairs (one mirrored) with a channel of about 10 um between them for the read
capture flops, the write registers and the hold buffers.

.. list-table:: Regions, north to south
   :header-rows: 1
   :widths: 25 15 60

   * - region
     - height
     - contents
   * - north strip
     - 12 um
     - link transmit and receive port registers, credit logic
   * - north band
     - 88 um
     - staging, four lane pairs across the width, each lane's banks facing
       across their channel, the lane's transmit read mux in the channel
   * - middle band, west
     - 150 um
     - intake, CRC, waiting queue, the descriptor ring pair, the local
       scoreboard SRAM
   * - middle band, centre
     -
     - open-write table and ack retire, with the new write's registers
       replicated per quarter of the table
   * - middle band, east
     -
     - mirror log (two pairs), peer scoreboard SRAM, replay
   * - south band
     - 55 um
     - pass-through in its own 40 um band at the bottom (stage 1 near
       x = 1/3, stage 2 near x = 2/3), CSR, clock entry, group clock muxes and
       stagger delay lines at the centre

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 20 50 30

   * - edge
     - ports
     - layers
   * - west, upper two thirds
     - ``host_in_*``, ``host_ack_*`` (731 pins)
     - M4 and M6
   * - west, lower third
     - ``pass_in`` (576)
     - M4 and M6
   * - east, upper part
     - ``cache_wr_*`` (538)
     - M4 and M6
   * - east, middle
     - ``replay_*`` (130)
     - M4 and M6
   * - east, lower third
     - ``pass_out`` (576)
     - M4 and M6
   * - north
     - ``link_tx_*``, ``link_rx_*`` (772)
     - M5 and M7
   * - south
     - ``s_axi_*``, ``failover_*``, clocks, resets, scan and test ports
     - M5 and M7

With two layers per edge, the densest edge (the north) needs one pin per 0.49
um on each layer, against track pitches of 48 and 64 nm. The pass-through pins
sit on the lower third of both side edges and the intake pins on the upper part
of the west edge, so the two west-east buses use separate bands and do not meet
past the staging SRAMs. The intake data reaches the far lanes on M6 over the
staging band.

Every row segment in a channel or beside a macro gets a tap cell by script,
because these segments are closed at both ends and the kit's tap rule is 30 um.
Signals route on M2 to M7, with M1 inside cells and for pin access only. M8 and
M9 carry power only.

Power and IR drop
-----------------

A first estimate of the functional power at the typical corner is 140 mW, of
which 61 mW is SRAMs (14 x 4 mW + 2 x 2.5 mW, the customer's figures). It rests
on the SRAMs' typical-only models and on the cell count, so it is an estimate.
Over about 0.058 mm2 that is 2.4 W/mm2, which is high for a 50 um bump pitch,
so the grid is sized against it from the first floorplan.

The kit's SRAM Liberty already gives each macro 1.345 pJ per clock edge and
129 uW of leakage, which is 2 x 1.345 pJ x 1.175 GHz + 0.129 mW = 3.29 mW per
macro with its clock running, plus 0.013 pJ per data-pin transition. Sign-off
adds the per-macro power setting on top of the Liberty, so the setting adds
only what the Liberty lacks.

.. list-table:: SRAM power used for sign-off
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - macro
     - specified
     - Liberty alone
     - setting added
     - count
   * - ``fakeram_256x128``
     - 4.0 mW
     - 3.29 mW
     - 0.71 mW
     - 14
   * - ``fakeram_256x64``
     - 2.5 mW
     - 3.29 mW
     - 0
     - 2

For the 256x64 the Liberty alone exceeds the customer's figure, and the
Liberty figure stands. The SRAMs therefore count 14 x 4.0 + 2 x 3.29 =
62.6 mW, and the estimate becomes about 142 mW. The check reads the SRAM rows
of ``power/instances.tsv`` in ``signoff run --only power`` on the routed
database.

Static drop scales with current, so the customer's limit of 3% per rail at
1.25 times the workload's power is 3 / 1.25 = 2.4% at the workload's own
power, the figure the functional sign-off checks. The shift case is checked at
3% at the activity of ``test=scan_shift``. We estimate shift power at about
25 mW (flops and the logic they drive toggling at 100 MHz, SRAM clocks
running), so its drop is about a sixth of the functional one.

At 1.25 x 142 mW the block draws about 254 mA at 0.7 V. The bump array at
50 um pitch gives about 24 sites over the block, 12 of them VDD, so each VDD
bump carries about 21 mA. The limit of 3% of 0.7 V is 21 mV, so the grid from a
bump to the farthest cell must stay near 1 ohm. We split this as 4 mV in the
M8 and M9 meshes and their vias, 7 mV in the M5 to M7 straps and 10 mV in the
M1 and M2 rails and their vias. These figures are estimates and are checked on
the first placed database.

Power grid
----------

M1 and M2 carry the row rails. M5, M6 and M7 carry straps, and M8 and M9 carry
meshes for power only. VDD and VSS bumps alternate at 50 um pitch over the
whole block. Every bump column gets a VDD and a VSS strap side by side on M9,
and every bump row a pair on M8. M8 and M9 wires are at most 2 um wide, so
several run in parallel where more width is needed. Each bump lands on its own
rail. The SRAMs' M4 supply pins are crossed by M5 straps over every macro.
The block's supply pins are the M9 landing sites of the bumps.

Clocks and test modes
---------------------

.. list-table::
   :header-rows: 1
   :widths: 14 56 15 15

   * - clock
     - source
     - period
     - domain
   * - ``clk``
     - port
     - 851 ps
     - everything but the AXI slave
   * - ``aclk``
     - port, ``clk`` divided by two by the chip's clock generator, rising
       edges aligned with ``clk`` at our pins, and a generated clock of ``clk`` on
       its own port in the SDC
     - 1,702 ps
     - AXI slave and its port registers
   * - ``scan_clk``
     - test port, asynchronous to both
     - 10 ns
     - every flop and SRAM in test modes

The sign-off modes are ``func`` (``scan_mode`` = 0), ``shift`` (``scan_mode`` =
1, ``scan_en`` = 1) and ``capture`` (``scan_mode`` = 1, ``scan_en`` = 0).
Capture is a slow stuck-at capture, and no at-speed test is planned.

``mce_clk_rst`` gives four core group clocks (groups 0 to 3) and one ``aclk``
group clock. Each goes through a wrapped clock mux that selects the
functional clock when ``scan_mode`` is 0 and the group's test clock when it is
1, followed by the group's tree. In ``func`` the four core trees are balanced
against each other and against the ``aclk`` tree, because paths between them are
timed as synchronous. The 16 SRAM clock pins are balanced with the flops that
feed them rather than built as a separate early tree. Clock gates take
``scan_en`` on their test enable.

Shift stagger
~~~~~~~~~~~~~

In ``shift`` the scan flops are split into four stagger groups, and each group
holds at most a quarter of them (rounded up). Group g is clocked by
``scan_clk`` delayed by g steps. A step is at least 250 ps at FF for both
edges, about 590 ps at SS, built from seven HB4xp67 cells in
``mce_delay_line``, so group 3 lags by about 1.8 ns at SS, well inside the 5 ns
high phase. In ``capture`` every group takes the undelayed ``scan_clk``, so
functional paths see no stagger. The ``aclk`` group takes the undelayed test
clock in both test modes, so the AXI flops belong to group 0.

Each group's select between its delayed and undelayed clock is held by a latch
that is transparent only while both the undelayed ``scan_clk`` and the group's
delayed clock are low. A change of ``scan_en`` therefore never cuts or adds a
pulse, whether it comes while the clock runs or while it is stopped low. For
example, when the tester lowers ``scan_en`` with the clock stopped low after the
last shift pulse, every select moves to the undelayed clock before the
capture pulse, and the first shift pulse after capture is staggered again.
Each mode's SDC fixes the selects by case analysis, with a comment.

Group 0 is the undelayed group. It holds every port register, functional and
scan, and the head and tail flop of every chain, so port timing and port skew
see one edge in every mode. The port registers are about 3,500 of an
estimated 25,000 scan flops, so they fit within group 0's quarter. Groups 1 to
3 are interior regions, and each SRAM
sits in one group together with every flop that drives its inputs. Which flop
goes to which group is decided by location after placement. In the RTL every
core unit is on group 0's clock, and the muxes of groups 1 to 3 are kept with
no loads.

There are 16 chains of near equal length. Chains 0 to 3 have their body in
group 0, chains 4 to 7 in group 1, 8 to 11 in group 2 and 12 to 15 in group 3.
Where a chain passes from group 0 into a later group it goes through a lockup
latch (DLLx1, transparent while group 0's clock is low). The latch holds the
last bit through the launch edge until the later group has captured it. The
return to group 0 needs no latch, because the later group launches after group
0's edge.

In ``shift`` a scan flop captures SI, so the functional D paths between groups
must not be timed. The case analysis on ``scan_en`` turns off the scan flop's
conditional D checks. The kit's SDFHx1 also carries an unconditional D check,
so the shift SDC removes the D checks between groups by exceptions that name
each pair of groups, with a written reason. That this removes exactly those
checks and nothing else is shown with ``signoff run --only timing`` on the first
placed database, before anything is built on it.

Resets
------

``rst_n`` (core), ``por_n`` (power-on) and ``aresetn`` (AXI) are asynchronous
active-low inputs, each synchronized by two flops in its own domain. Every
other flop has a synchronous reset or none (wide data registers), so every flop
can become a scan flop. The timing of the ports around a reset is given in the
interface document.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset is a link-down event. All core state returns to its reset value,
except the epoch. Open writes get no host ack, and the host treats them as
aborted. The staging, table, rings, receive queue and mirror log are emptied
(their pointers are core state), and the registers on ``clk`` return to their
reset values. The pass-through outputs 0.

When the reset ends, the epoch is incremented. The engine then keeps its ports
closed while it clears both scoreboards (256 cycles). After that
``host_in_ready`` may rise and the AXI slave accepts transfers again. The engine
starts with no link credits, because the switch port is reset with it and
grants its pool again. It sends LINK_RESET as soon as it has a credit, then
grants its 8 receive credits, and sends no WRITE until the link is up (see
Link start after our own reset). Writes that arrive meanwhile are checked and
inserted and wait in the table.

The epoch is 8 bits. It is cleared only by ``por_n`` and advanced once at the
end of every core reset, so an ACK from before a reset never matches a write
from after it, even when the new write reuses the same entry and sequence. An
ACK would have to be delayed across 256 core resets to match wrongly.

AXI reset alone
~~~~~~~~~~~~~~~

An AXI reset resets the AXI slave and its port registers. The AXI ports accept
nothing while it lasts. The core and its registers keep running and keep their
values. An access that was handed to the ``clk`` side before the reset takes
effect exactly once, and its response is lost with the reset.

Power-on reset
~~~~~~~~~~~~~~

``por_n`` is asserted with ``rst_n`` at power-up. While low it clears the epoch
and also holds the core in reset. Since the epoch is advanced when the core
reset ends, EPOCH reads 1 after power-up. The epoch flop has a defined value
after ``por_n``, as the four-state simulation requires.

Protocol models
---------------

Two Murphi models (``make model``) check the link protocol and the table
pipeline at the smallest size at which requests collide. The message
model has two engines with LOG, ACK, RETIRE, LINK_RESET and HELD, core resets
of either engine and failover replay, and treats a message that a state does
not expect as an error. The pipeline model follows the insert and retire
pipelines cycle by cycle, with the table, match vectors, youngest fields and
the guard-fail path, and only the stalls and bypasses stated here. Both check
ownership, data, order and deadlock against the rules in the sections
Special cases and Resets. Their results, and what each model leaves out, are
kept with the run records.
