Akure-MCE specification
=======================

Akure-MCE is the write-commit engine of one controller in a dual-controller
storage array, and the peer controller carries the same engine. It takes host
writes, checks their T10-DIF guards, orders writes that overlap, mirrors each
good write to the peer over the switch's nontransparent port, writes it to the
local cache memory, and returns the host ack once the write and every earlier
overlapping write are persistent on the peer. It also keeps a log of the peer's
writes and replays it, oldest first, when the peer fails.

The block is one flat level, ``akure_mce``, in ASAP7. With 42 open-write
entries it has about 83,000 cells and 16 SRAMs and runs at 1.175 GHz (851 ps)
at SS, 0.63 V, 100 C. The ports, registers and message formats are given in
the Akure-MCE interface document. This specification follows the customer's
Akure-MCE partition hand-off (sections Function, Throughput and size, Clocks
and modes, Floorplan and Targets) and the Akure-MCE architecture plan, with
the fixes of the plan reviews and of the protocol models folded in (see the
Akure-MCE design review).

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
sends each one to the link (north) and the cache port (east), with the write's
header on the sideband of the first link beat.

The peer's remote ack comes back on the 128-bit receive stream, out of order.
A write's host ack leaves once its own ack is in and every older overlapping
write has left the table. For example, if write B overlaps write A and B's ack
arrives first, B waits until A's ack arrives and A has left the table, and B's
host ack follows a few cycles later.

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
       allocation, the 8-place waiting queue of good writes, error host acks
     -
   * - ``mce_staging``
     - 8 slots of 64 beats, one write and one read per cycle
     - 8 x 256x128 (4 lanes x 2 banks)
   * - ``mce_desc_ring``
     - descriptor of every open write, 8 queues x 64 slots, read for the
       host ack's tag and queue
     - 2 x 256x128 (queues 0-3, 4-7)
   * - ``mce_owt``
     - open-write table, ``OWT_ENTRIES`` flop entries, insert pipeline with
       the overlap compare
     -
   * - ``mce_seq_sb``
     - per-volume sequences, two instances (local next sequence, peer
       expected sequence)
     - 2 x 256x64, one per instance
   * - ``mce_tx``
     - queue of inserted writes, link transmit with credits, link messages,
       cache write buffer and port, peer-log count
     -
   * - ``mce_rx``
     - link receive queue, message decode, log occupancy
     -
   * - ``mce_retire``
     - ack matching, releases and aborts, host ack port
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

A beat that arrives while no write is open starts a write, takes the lowest
free staging slot and brings the write's descriptor. The write ends with the
beat that carries ``host_in_last``. Since ``host_in_ready`` is registered, the
engine cannot see a first beat coming, and it keeps ready high only while a
slot would be free for a write that starts on the next beat. Inside a write
that means one free slot beyond the write's own. Ready can therefore fall
inside a write that took the last free slot, and it rises again when transmit
frees one.

The CRC of each beat is formed from eight 64-bit partial CRCs in the cycle
after the port register and folded into the sector's guard in the next cycle,
so one beat is checked every cycle. On the last beat of each sector the guard
is compared with the accumulated CRC and the reference tag with (LBA + sector
index) modulo 2^32. A good write then joins the 8-place waiting queue in
arrival order. A bad write does not join it. Its error ack waits for the host
ack port and frees the staging slot as it leaves.

Staging
~~~~~~~

Lane k of a beat (bits 128k+127 to 128k) goes to the lane's bank given by the
beat's parity, at address {slot, beat[5:1]}. When an intake write and a
transmit read want the same bank in one cycle, the write goes first and the
read waits a cycle, after which the two stay on opposite banks while both run
at one beat per cycle. Read data is captured in a flop in the channel next to
each SRAM and selected by bank in the following cycle.

Insert
~~~~~~

The head of the waiting queue is issued to the table once an entry and a ring
slot of its queue are free (writes already on their way into the table count
as taking an entry). A write that waits holds back every good write behind it.
The issue asks the local scoreboard for the volume's next sequence, and the
write lands in the lowest free entry three cycles later.

The scoreboard keeps two volumes per 64-bit word. It reads the word in the
issue cycle t, captures it in a flop at t + 1, forms the sequence and the new
word at t + 2 in a write-back register, and writes the word back at t + 3. An
issue at t + 2 that reads the same word takes it from the write-back register.
The single port cannot read and write in one cycle, so the scoreboard takes no
request in its write-back cycle, and issues are at least two cycles apart. An
issue three cycles after the previous one therefore waits a cycle. At full
rate issues come every 64 cycles, so the stall costs nothing there. A volume
that has no sequence yet starts at 0.

In the two cycles before the write lands, the table compares its block range
with every open entry. Two writes overlap when their volumes are equal and
their ranges [LBA, LBA + sectors - 1] intersect. The new write is registered
once per quarter of the table, the parts of each 48-bit compare are
registered per entry in the first cycle and combined in the second, and the
write that lands during the first cycle is compared from its pipeline
registers. The new entry's match vector gets one bit for each overlapping
open entry, and its youngest-overlap field names the most recently inserted
of them, with a valid bit. Only entries that are open at the start of the
landing cycle and do not free in it count. An entry that frees in the landing
cycle thus gets no match bit and cannot be the youngest, and the column clear
of that cycle leaves the new entry alone. The descriptor is written to its
ring slot as the write lands.

Transmit and cache write
~~~~~~~~~~~~~~~~~~~~~~~~

A write reaches transmit when it lands in the table, with its sequence, so no
header can leave before its sequence is known. Transmit keeps the header
fields of up to 8 inserted writes and sends writes whole, in insert order.

Each beat needs a link credit and a place in the 4-beat cache buffer. Transmit
then reads the beat from staging, and two cycles later the beat is loaded into
the link port registers and, directly or through the buffer, into the cache
port registers, at cache address plus beat index. The two copies leave
together unless the cache port holds back, and the link can run up to six
beats ahead of the cache port. The first link beat carries the WRITE header.
The entry is marked SENT when the header leaves, and the staging slot is freed
as the last beat is read from it.

The engine keeps the number of its records in the peer's log
(PEER_LOG_COUNT). It adds one per WRITE sent, subtracts the count of each
RETIRE as it leaves, loads the count from the HELD that answers its own
LINK_RESET, and zeroes it when the peer's LINK_RESET arrives. A WRITE header
that would take the count past 1,024 waits.

Firmware retires records in the peer's log by writing a count to the RETIRE
register. Commands that arrive while an earlier one waits to leave are merged
into one RETIRE carrying the sum of their counts, which frees exactly the same
records on the peer. A command is refused and counted in RETIRE_ERRORS when
its count is 0 or larger than PEER_LOG_COUNT less the counts accepted but not
yet sent.

RETIRE, LINK_RESET and HELD ride on the sideband of a data beat other than a
write's first, or go alone between writes. The switch takes every link cycle
after a header as that write's next beat, so a message never goes alone
between a header and the write's last beat. A message that becomes ready
inside a write waits for the write's next beat. Every link cycle, beat or lone
message, costs one credit.

Receive
~~~~~~~

Messages enter an 8-deep queue and are taken strictly in arrival order, at
most one a cycle. An ACK goes to ack retire in the cycle it is taken. A LOG
waits for its check in the peer scoreboard, which has the timing of the local
one, so LOGs are taken about one every five cycles. A RETIRE is checked
against the log occupancy in the cycle after it is taken and applied in the
next. A credit goes back on ``link_rx_credit`` for each message taken,
including a message of an unknown type, which is ignored.

Ack retire
~~~~~~~~~~

An ACK is checked over two cycles. In the first, the entry named by the ACK
is looked up and its volume and sequence and the ACK's epoch are compared. In
the second, the ACK is accepted if the entry is open and SENT, all three
compare, and the entry is not being aborted in that cycle. The volume is part
of the compare because sequences count per volume. Without it, a repeated ACK
of a write whose entry was freed would release the next write in that entry
when that write is its volume's first, or otherwise has the same sequence, in
the same epoch. A volume's sequence repeats only after 2^24 of its writes. The epoch is compared with the current
epoch, which every SENT entry's header carries, because each step of the epoch
aborts the entries sent before it (see Link reset received). An accepted ACK
marks its entry acked. A repeated ACK for an entry that is acked but still
waits for an older overlap is accepted again with no effect. A repeat checked
between the release decision and the table free may be accepted without effect
or dropped and counted. Every other ACK is dropped and counted in ACK_DROPS.

An entry is released with status 0 once it is acked and its match vector is
clear. Release clears the entry's column in every match vector, invalidates
every youngest-overlap field that names it, frees its ring slot and the entry,
and reads the ring slot for the host ack's tag and queue. The table frees the
entry, its column and its youngest fields a cycle after the ring slot (edges
t + 4 and t + 5 in the table Ack to host ack). Until then the entry still
counts as taken, but it is neither released again nor ended by a LINK_RESET.
For an ACK that finds its entry releasable at once, the ring is read in the
second cycle of the check on the guess that the entry will be released, and
the host ack leaves 5 cycles after the ACK reaches the pins. An entry that
becomes releasable later, when an older overlap leaves, is found by a search
one cycle behind, and its host ack comes 5 cycles after the older write's when
nothing contends.

The host ack port takes one ack per cycle into a 4-place buffer ahead of its
port registers. The table comes first: aborts (status 3), then delayed
releases, then the release of a fresh ACK. Delayed releases and aborts go
lowest entry first, and an aborted entry joins the abort search only once its
match vector is clear, so that of two overlapping writes that a LINK_RESET
ends, the older one's host ack comes first. The intake's error acks (status 1 and 2) go only in a cycle in which
the table has nothing to send, so they can overtake good writes that wait for
a table entry but never hold up a release.

Mirror log
~~~~~~~~~~

The log is a ring of 1,024 records of 128 bits over four SRAMs, interleaved
on the two low pointer bits, with head and tail pointers. A LOG whose volume's
expected sequence is unset or equal to the record's sequence is appended at
the tail, and the expected sequence becomes sequence + 1. Otherwise the LOG is
dropped and counted in LOG_DROPS. A LOG that finds 1,024 records in the log is
dropped and counted without touching the scoreboard. A RETIRE(N) moves the
head forward by N, and a RETIRE of 0 or beyond the occupancy is dropped and
counted in RETIRE_ERRORS. When an append and a replay read want the same SRAM
in one cycle, the append goes first.

Replay
~~~~~~

A replay starts on a rise of ``failover_req`` (after its synchronizer) or on
COMMAND.REPLAY, and a trigger while one runs is ignored. It walks the log from
the head, presents each record on ``replay_desc`` with valid/ready, follows
records appended while it runs, and ends when every record up to the tail has
been taken. One record waits in a buffer behind the port register, and
``replay_valid`` is low for a cycle after each transfer, so replay presents at
most one record every two cycles. Replay frees nothing, so a second replay
presents the same records again, less those retired in between.

Control
~~~~~~~

The AXI4-Lite slave and its port registers run on ``aclk``, and the registers
live on ``clk``. The slave takes one access at a time, a write before a read
when both wait, and takes a write's address and data together. It hands the
access to the ``clk`` side as a request held for one ``aclk`` cycle. A toggle
flop on ``aclk``, sampled on ``clk``, tells the ``clk`` side which of its
edges line up with an ``aclk`` rising edge, and the access acts exactly once,
on that edge. Paths between the two clocks are timed as one core cycle with
no exception.

Pass-through
~~~~~~~~~~~~

``pass_out`` is ``pass_in`` delayed by two ``clk`` cycles through two register
stages, both in the scan chains.

Link protocol
-------------

Epoch
~~~~~

The epoch is 8 bits. It is cleared only by the power-on reset and advances by
one at the end of every core reset and at every LINK_RESET taken from the
peer. A WRITE header carries the epoch at which it leaves, the switch returns
it in the ACK, and an ACK is accepted only with the current epoch.

The step at the end of a core reset keeps a late ACK from before the reset
from matching a write after it that reuses the same entry, volume and
sequence, since the sequences start again after the reset. The step at a
LINK_RESET does the same for a write that the LINK_RESET aborts. The peer may
have taken that write's LOG and dropped it, so the switch can still return
its ACK, and the freed entry may meanwhile hold another write. Within one
epoch the volume and sequence tell the writes apart (see Ack retire). An ACK
would have to be owed across 256 epoch steps to match wrongly, and the
Akure-MCE integration notes (section Link) bound how long the switch may owe
one.

Link start after our own reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset the engine clears both scoreboards (256 cycles) with its
ports closed. It then grants its 8 receive credits, and transmit sends
LINK_RESET as its first link cycle once the switch has returned a credit. The
LINK_RESET carries our tag, which is the epoch when our first LINK_RESET after
the reset leaves.

The link stays down until a HELD arrives whose tag equals our tag. That HELD
loads PEER_LOG_COUNT with the number of our records that the peer still holds
and brings the link up (STATUS.LINK_UP). Any other HELD is ignored and not
counted, for example the reply to a LINK_RESET from an earlier life when two
core resets come close together.

While the link is down no WRITE header leaves, and every LOG and RETIRE that
arrives is dropped and counted in LOG_DROPS or RETIRE_ERRORS, with its credit
returned. They come from a peer that had not yet taken our LINK_RESET. The
peer zeroes its count of our records when it takes it, so logging them would
let the peer overflow our log later. Writes that arrive meanwhile are checked
and inserted and wait in the table.

Link reset received
~~~~~~~~~~~~~~~~~~~

A LINK_RESET from the peer means that the peer engine has had a core reset,
that its log is empty and that its switch port lost whatever it held. The
engine takes it when no LOG or RETIRE is in progress and then does the
following:

1. It advances the epoch.
2. It queues a HELD reply with the number of records in its own mirror log and
   the LINK_RESET's tag. A LINK_RESET taken while a reply still waits replaces
   that reply.
3. It zeroes PEER_LOG_COUNT and drops a RETIRE that has not left yet, without
   counting it. This takes effect with the abort of step 5, but the HELD reply
   can leave from the cycle after the take, so no RETIRE leaves from the take
   on, and a command that arrives in the two cycles between is dropped in the
   same way. A RETIRE command that arrives in the cycle in which the count is
   zeroed, or later while it is 0, is refused and counted.
4. It marks every expected peer sequence unset by clearing the peer
   scoreboard (256 cycles). LOG processing waits for the clear.
5. Two cycles after the epoch step, it ends every SENT entry, acked or not,
   with status 3. This includes the entry whose header leaves in that cycle,
   so exactly the writes whose header carries the old epoch are ended. An ACK
   checked in that cycle is dropped, and the receive queue takes nothing in
   the two cycles, so every later ACK is checked after the abort. The ended
   entries leave on the host ack port one per cycle, an entry only once no
   older overlapping entry is open, each freeing its column, youngest fields
   and ring slot as it leaves. A release already decided
   completes with status 0.
6. It sets the PEER_RESET event.

No WRITE header leaves while the HELD reply waits. The peer drops every LOG
that arrives before our HELD, so a header sent ahead of it would be counted by
us and never logged. A write whose header left before the abort but whose
beats are still going out is ended too, and its remaining beats are still
sent on both ports, so the link framing and the local cache copy stay whole.
Writes inserted but not yet sent stay open and are sent after the HELD reply.
The local next sequences are kept, and the peer takes the first record of each
volume after its reset as that volume's starting value. Our log of the peer's
records is kept, because a replay after a later peer failure needs it.

When both engines reset close together, our LINK_RESET can be lost in the
peer's receive queue at its reset, and we would wait for its HELD for ever.
So when we take a LINK_RESET whose tag differs from the last one taken (or is
the first since our reset) while our link is down, transmit sends our
LINK_RESET again with the same tag, ahead of the HELD reply. A LINK_RESET with
a repeated tag is processed as above but sends nothing again, so the exchange
cannot ping-pong. A LINK_RESET taken before ours has left sends nothing more.
Ours leaves once, ahead of the HELD.

Message priority on the link
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

When several messages wait, LINK_RESET goes first, then HELD, then RETIRE. A
RETIRE never holds back a WRITE header. When both can go, the header goes and
the RETIRE rides on the write's next beat. A
WRITE header waits while our LINK_RESET or a HELD reply waits, while the link
is down, and while PEER_LOG_COUNT, with the headers already on their way,
would pass 1,024.

Unprotected window
~~~~~~~~~~~~~~~~~~

A core reset of the peer empties its log at once, but we learn of it only
when its LINK_RESET arrives. A write whose ACK reaches us in between gets
status 0 although the peer's log no longer holds it, nor any earlier record of
ours. The engine cannot close this window. PEER_RESET tells firmware that the
mirror was lost, and firmware must treat the writes acknowledged before it as
not protected by the peer's log.

Replay order
~~~~~~~~~~~~

Within one epoch of the sender, a volume's records are appended only in
sequence, so replay presents them in sequence order. After the sender's core
reset its sequences restart at 0 while its older records stay in our log, so
the log can hold volume 7 with sequences 56 and 57 (epoch 3) followed by 0 and
1 (epoch 4). Replay keeps arrival order, which is the right order across the
reset, and the record's epoch field separates the two lives. The consumer of
``replay_desc`` must not reorder records by sequence across epochs.

Receive faults
~~~~~~~~~~~~~~

With both engines working and linked, a LOG never meets a set expected
sequence that differs from its own and never finds the log full, because the
sender counts the records it has in our log. A LOG dropped for either reason
therefore means that the mirror is no longer complete, and firmware sees it in
LOG_DROPS. The outcome of each received message is listed in the interface
document.

Replay with other traffic
~~~~~~~~~~~~~~~~~~~~~~~~~

A LOG during replay is appended as at any other time, and the replay reaches
it before it ends. A RETIRE during replay that frees records not yet presented
moves the walk on to the new oldest record, and a freed record in the buffer
or on its way from the log is dropped. Once a record is on ``replay_desc`` it
stays there, valid and unchanged, until ``replay_ready`` takes it, even if a
RETIRE frees it meanwhile, and a record that moves to the port in the cycle of
the free is still presented. A LINK_RESET does not stop a replay. A replay of
an empty log starts and ends at once, so ``failover_active`` is high for one
cycle and REPLAY_DONE is set.

Intake errors
~~~~~~~~~~~~~

A write whose beat count does not match its descriptor is treated as a guard
error, because ``host_in_last`` is trusted as the end of the write and the
descriptor is not. Beats past the 64th have no staging place, so they are
taken and discarded. The engine finds the start of a write from the end of
the one before, so a ``host_in_first`` inside a write is taken as data. The
status of each outcome is listed in the interface document.

Throughput and sizing
---------------------

The throughput target is one 512-bit beat per cycle at the host intake. A 4 KiB
write is 64 beats, so at full rate one write arrives every 64 cycles. Each
write holds one table entry until its host ack, so the table bounds the ack
time that full rate can carry.

The remote-ack time is counted from the clock edge at which a write's first
beat is accepted at ``host_in`` to the edge at which its ACK is sampled at
``link_rx``. With the pipelines below, write n's first beat is accepted at edge
F and its last at F + 63, and it is issued to the table in the cycle after
edge F + 67. Its ACK arrives at F + A, and the table counts its entry free
again at edge F + A + 5, so the entry can be issued again in the cycle after
that edge. Write n + E (E = ``OWT_ENTRIES``) is issued in the cycle after edge
F + 64E + 67 and needs that entry, so full rate holds while

    A + 5 <= 64E + 67, that is A <= 64E + 62.

Full rate therefore holds for 4 KiB writes whenever acks return within
64 x ``OWT_ENTRIES`` cycles, 2,688 cycles at 42 entries, with 62 cycles to
spare. The ring slot is held for the same time, and a staging slot for about
140 cycles, so neither binds.

Counted from the send instead, the reference is the edge after which the
header is on ``link_tx``, about 76 cycles after F. The workload run
(``test=workload``) puts every write on one queue, returns each ACK exactly
64 x ``OWT_ENTRIES`` cycles after the first beat was accepted, and prints
``FIGURE intake_beats_per_cycle`` over its steady-state window. It also
reports the longest ack time counted from the send at which full rate still
holds, 64E less the longest header delay it saw.

Full rate also needs a switch credit pool that covers the credit round trip
(see the Akure-MCE integration notes, section Link) and a peer that retires
records at the rate of writes, since the engine stops sending at 1,024
records in the peer's log. RETIRE rides on data beats, so retiring costs no
link cycles at full rate.

``OWT_ENTRIES`` is the sizing parameter, allowed from 32 to 64. The customer
accepts 32 to 72 and asks for the value nearest the planned 82,000 cells after
the first synthesis. One host queue's ring has 64 slots, so a host that uses a
single queue can keep no more than 64 writes open, and with 72 entries it would
reach only 64/72 = 0.89 beats per cycle. The parameter is therefore capped at
64. The first synthesis at 64 entries came out well above the plan, so the
size was chosen by trial syntheses of the same RTL at 851 ps:

.. list-table:: Trial syntheses by table size
   :header-rows: 1
   :widths: 30 35 35

   * - ``OWT_ENTRIES``
     - cells
     - full rate with acks within (cycles)
   * - 64
     - 108,391
     - 4,096
   * - 48
     - 88,358
     - 3,072
   * - 44
     - 84,468
     - 2,816
   * - 42
     - 82,661
     - 2,688
   * - 40
     - 80,268
     - 2,560

``OWT_ENTRIES`` is 42, the value nearest 82,000 cells. The table's two
entry-by-entry matrices (match vectors and the age order that finds the
youngest overlap) grow with the square of the entries, which is why the cell
count falls so fast. The run record Run 05: sizing the open-write table gives
the full list and the register counts and areas.

Pipelines
---------

Edges are numbered from the edge at which the port register samples the
event. These are the pipelines of the RTL when nothing stalls. Verification
checks the bounds at the ports given in the interface document and the
full-rate figure above.

.. list-table:: Insert pipeline (last beat sampled at edge L)
   :header-rows: 1
   :widths: 14 86

   * - edge
     - action
   * - L + 1
     - partial CRCs of the beat's eight 64-bit pieces registered
   * - L + 2
     - sector guard accumulated
   * - L + 3
     - guard compared, write's verdict registered
   * - L + 4
     - good write in the waiting queue, issued in the next cycle when an
       entry and a ring slot are free
   * - L + 5
     - scoreboard read, new write registered once per quarter of the table
   * - L + 6
     - scoreboard word captured, partial compares registered per entry
   * - L + 7
     - sequence formed (with write-back bypass), overlap vector registered
   * - L + 8
     - entry written with its sequence, match vector and youngest field,
       write handed to transmit, descriptor on its way to the ring
   * - L + 9 to L + 12
     - beat 0 issued when a credit and a cache buffer place are free,
       staging read and capture, header built, port registers loaded, so the
       first beat is on ``link_tx`` and ``cache_wr`` after edge L + 12

.. list-table:: Ack to host ack (ACK sampled at edge t)
   :header-rows: 1
   :widths: 14 86

   * - edge
     - action
   * - t + 1
     - message taken from the receive queue, or straight from the port
       register when the queue is empty
   * - t + 2
     - entry looked up, sequence and epoch compared
   * - t + 3
     - entry state checked, acked set or released, ring read issued
   * - t + 4
     - ring slot freed, ring data captured
   * - t + 5
     - entry freed in the table and its column cleared, host ack port
       registers loaded, and ``host_ack_valid`` is high after this edge

The ack path takes at most 5 cycles without contention. Contention comes from
another release or abort, a message ahead in the receive queue, a ring write
in the same cycle, a full host ack buffer or ``host_ack_ready`` held low. A
ring write comes with every insert, so an ACK checked while an insert writes
the ring misses the early ring read. Its entry is then found by the search one
cycle behind, like a delayed release, and the host ack leaves 7 or 8 cycles
after the ACK.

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
counted there). The binding paths are the overlap compare (the new write fanned
out to every entry and the 48-bit range compares, split over two cycles), the
youngest search, the CRC stages, the release pick and the SRAM reads.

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
the pin to the first synchronizer flop. In the test modes every input may
change from 1 ns to 4 ns after a ``scan_clk`` edge and the outputs are
strobed at 4 ns, with ``scan_en`` held to 3 to 4 ns (see Test in the
integration notes).

Floorplan
---------

The outline is 1.6:1, taller than wide. At 64% utilization, with 21,067 um2 of
SRAM (14 macros of 16.72 x 84 um and 2 of 16.72 x 42 um) and an estimated
16,000 um2 of placed cells and taps, the core is about 58,000 um2, which gives
about 190 x 305 um (3,520 sites by 1,130 rows). The outline was frozen with
the RTL at a die of 192.456 x 305.370 um (58,770 um2) and a core eight rows in
from each edge, 188.136 x 301.050 um (56,638 um2), and the floorplan no longer
derives it from the netlist. Utilization is the netlist's cells, counted as
the scan twins that replace the flops, and its SRAMs over the core: 64.1% for
the present netlist (15,253 um2 of cells and 21,067 um2 of SRAM), and 66.2%
placed and 69.1% routed once taps, the clock tree and the repair buffers are
in (run 36). Each SRAM has every signal pin on one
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
``scan_clk`` delayed by g steps. A step is ten HB4xp67 cells in
``mce_delay_line``, 412 to 442 ps at FF and 849 to 918 ps at SS by the kit's
Liberty. The step must be at least 250 ps at FF with on-chip variation taken
against it, that is the later group's early arrival less the earlier group's
late arrival, each with the 5% derate, plus the credit of the clock path the
two groups share. Seven cells gave only 175 ps that way on the routed block
(run 29 gave 210 ps with ten cells, before the test clock delay buffers were
kept, see below), so the steps were lengthened. Group 3 lags group 0 by about
2.7 ns at SS, inside the 5 ns high phase. In ``capture``
every group takes the undelayed ``scan_clk``, so functional paths see no
stagger. The ``aclk`` group takes the undelayed test
clock in both test modes, so the AXI flops belong to group 0.

Each group's select between its delayed and undelayed clock is held by a
latch (DLLx1) that is transparent only while ``scan_clk``, the group's delayed
clock and a late copy of each are all low. The late copies, two more HB4xp67
cells, are the ones that feed the group's clock mux, so a select that passes
just before the latch closes still settles before either clock edge reaches
the mux. A change of ``scan_en`` therefore never cuts or adds a pulse, whether
it comes while the clock runs or while it is stopped low. For example, when
the tester lowers ``scan_en`` with the clock stopped low after the last shift
pulse, every select moves to the undelayed clock before the capture pulse,
and the first shift pulse after capture is staggered again. The kit has no
2:1 clock mux cell, so each mux is an INVx2 and an AO22x2, and group 0 goes
through the same mux path as the others.

The stagger unit simulation (``tests/stagger``, ``make stagger``) checks this
at FF and SS, with delays taken from the kit's Liberty tables. It sweeps the
``scan_en`` edge across the clock period in 25 ps steps and across the whole
35 ns of a stopped-low clock, with 2 ps steps near every edge, in both
directions, 8,584 scenarios per corner, and counts each group's edges. It
measures steps of 412, 442 and 436 ps at FF and 849, 918 and 903 ps at SS.
The shortest low phase, 1.6 ns at SS, comes where a delayed group goes back to
the undelayed clock, and the bench asks at least 1 ns. It passes at both
corners and fails with the select latch bypassed and with the
late mux inputs removed. Each mode's SDC fixes the selects by case analysis,
with a comment.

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
conditional D checks. The kit's SDFHx1 also carries checks without a
condition on D and on SI, and the clock gate on its enable, which case
analysis cannot turn off. Each mode's SDC therefore disables the checks that
its ``scan_en`` value makes meaningless, with a comment: the SI checks in
``func`` and ``capture``, and the D and clock-gate enable checks in
``shift``. ``shift`` then times SI alone between groups. On the stitched
design only the 24 SI paths of the chain crossings are timed between groups
(run 09). The layout's own SDC turns the timer's default arcs off instead, which
the router's timer applies only where a conditional arc stands beside the
default one. The sign-off timer also drops the kit's state-dependent arcs
that stand alone, so in the mode SDCs the same setting left 52,814 endpoints
untimed (run 21), and the checks are disabled by name there.

Test clock balance
~~~~~~~~~~~~~~~~~~

In ``func`` the part of the tree above the mode muxes balances the groups: the
deepest group tree, group 0's, which holds the port registers all round the
edge, is fed earliest. In the test modes the clock enters at each mux's test
input instead, below that balance. Without a correction the groups would be
clocked apart by the difference in their insertion delay under the mux, which
in run 12 made capture miss hold by 145 ps and cut the step from group 0 to
group 1 at the flops to 164 ps at FF. The layout therefore places each mode
mux, and the AXI mode mux, next to the stagger mux that feeds it, and after
the tree puts BUFx4 delay buffers on each test input for its group's shortfall
against the deepest group, about 25 ps each at SS. In ``func`` these buffers
drive no clock, and timing repair removed all but three of thirteen (run 29),
so they are kept from repair. On the routed block the mean arrivals at the
flops lie 404, 427 and 444 ps apart at FF and 844, 891 and 896 ps apart at SS,
and with variation against them the steps at FF are 283, 306 and 326 ps
(``make stagger-routed``, run 36).

The AXI flops lie 7 ps before group 0 at FF and 17 ps after it at SS in the
test modes (run 36; 6 and 40 ps after it in run 22). The AXI mode mux drives
the ``aclk`` delay chain over an unbuffered 54 um wire, a slow stage that
costs about 40 ps more than group 0's mux stage at SS and 17 ps at FF, while
group 0's tree carries 50 to 63 ps of wire delay, which does not shrink at FF
as the cells do. The test clock balance measures from the mux output, so it
does not see the mux stage. The offset is well inside the test modes' port
skew limit of 500 ps and hold is repaired on the routed clocks
(``scripts/trace_axi_clock.tcl``).

Resets
------

``rst_n`` (core), ``por_n`` (power-on) and ``aresetn`` (AXI) are asynchronous
active-low inputs. Every flop has a synchronous reset or none (wide data
registers), so every flop can become a scan flop.

.. list-table::
   :header-rows: 1
   :widths: 18 30 26 26

   * - reset
     - asserted by
     - released by
     - resets
   * - core
     - ``rst_n`` or ``por_n`` low, at once from the pin
     - the two-flop synchronizer on ``clk``
     - everything on ``clk`` except the epoch
   * - power-on
     - ``por_n`` low, at once from the pin
     - the two-flop synchronizer on ``clk``
     - the epoch (and, through the core and AXI resets, everything else)
   * - AXI
     - ``por_n`` low at once, or ``aresetn`` low through its synchronizer on
       ``aclk``
     - the synchronizers of ``aresetn`` and ``por_n`` on ``aclk``
     - the AXI slave and its port registers

The core and power-on resets assert straight from their pins, through the
reset tree, so every flop with a reset is defined from the first edge after
power-up while the synchronizers still hold unknown values. The pins are given
two core cycles (1,702 ps) to reach every flop, and the synchronized release
comes later. Flops see a fall at different edges, so a pin reaches no flop
that its reset does not clear: the epoch's step at the end of a core reset is
taken from the synchronized reset register, and the scoreboard request leaves
the core reset to the scoreboard's own reset. On ``aclk`` the core reset
reaches only the AXI slave's accept decision, which two ready flops hold
(``awready`` with ``wready``, and ``arready``). The kind of access keeps one
of them low, so one flop samples the fall and the access sequence follows
from it. ``make reset-reach`` checks this on the RTL, and the sign-off
crossing entries list the flops that each pin reaches. ``aresetn`` alone asserts through its synchronizer too, because
an access handed to the core just before it must still complete. In
``scan_mode`` the synchronizers are bypassed and the tester drives the resets
directly: the core reset is ``rst_n`` or ``por_n`` low, the power-on reset
``por_n`` low and the AXI reset ``aresetn`` low. The timing of the ports
around a reset is given in the interface document.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset is a link-down event. All core state returns to its reset value,
except the epoch. Open writes get no host ack, and the host treats them as
aborted. The staging, table, rings, receive queue and mirror log are emptied
(their pointers are core state), so our log of the peer's records is lost. The
registers on ``clk`` return to their reset values, and the pass-through
outputs 0.

When the reset ends, the epoch advances. The engine then keeps its ports
closed while it clears both scoreboards (256 cycles). After that STATUS.READY
rises, ``host_in_ready`` may rise, the AXI slave accepts transfers again and
the 8 receive credits are granted. The engine starts with no link credits,
because the switch port is reset with it and grants its pool again. It sends
LINK_RESET as soon as it has a credit and no WRITE until its link is up (see
Link start after our own reset).

AXI reset alone
~~~~~~~~~~~~~~~

An AXI reset resets the AXI slave and its port registers. The AXI ports accept
nothing while it lasts. The core and its registers keep running and keep their
values. An access that was handed to the ``clk`` side before the reset takes
effect exactly once, and its response is lost with the reset. An access whose
valid falls in the reset before its handshake has no effect, whatever its
address and data lines carry then, because only an access whose valids are
high at the handshake edge is handed over.

Power-on reset
~~~~~~~~~~~~~~

``por_n`` is asserted at power-up. It asserts the core and AXI resets as well,
and while low it clears the epoch. The epoch advances when the core reset
ends, so EPOCH reads 1 after power-up.

Protocol models
---------------

Two Murphi models check the link protocol and the table pipeline at the
smallest sizes at which requests collide. ``make model`` checks both with every
fix in place, and ``murphi/run.sh cases`` turns each fix off in turn and
passes only if the verifier then finds the expected counterexample. Each
verifier is compiled with ``-O2 -mcx16`` and runs on 4 threads.

The message model holds two engines and the switch between them at the level
of link messages: LOG, ACK, RETIRE, LINK_RESET and HELD, core resets of
either engine at any point, and failover replay. The switch keeps one buffer
per transmitting port, acks a WRITE once the peer has taken its LOG (appended
or dropped), and delivers acks in any order. It may deliver an ACK of a live
write once more at any later time, one such repeat owed at a time. Its checks are credit
conservation, entry ownership, a peer-log count that matches the peer's log,
per-volume sequence order within a sender epoch, an ACK that releases only its
own write and is never dropped for a live one, host acks in overlap order, no
acknowledged write missing from the peer's log outside the unprotected window,
and deadlock (a calm run always drains to an idle, linked state).

The pipeline model follows one engine's insert and ack pipelines cycle by
cycle, with the table, match vectors, youngest fields, scoreboard
read-modify-write, host ack port, guard-fail acks and a LINK_RESET, and only
the stalls and bypasses stated in this specification. A write lands in the
table three cycles after its issue. An ACK is checked over two cycles and
releases its entry at once when it can. Otherwise the entry is found by the
slow search, whose candidate list is registered a cycle behind the table and
whose pick is registered again, and aborted entries go through an abort list
of the same timing, which an ended entry joins only once its match vector is
clear. The ring read waits in the cycle after each insert, and a
LINK_RESET is taken three cycles before its abort, with no ACK checked in
between. A released entry leaves on the host ack port a cycle after the
decision and frees in the table a cycle later. The model checks that no
entry, ring slot or sequence is taken twice, and that no entry is released
twice or after it has left. It checks that a status 0 release is acked and a
status 3 release was ended, that the scoreboard never reads and writes in one
cycle, that match vectors and youngest fields are exact, that an ACK marks
only its own write, that no host ack of either status overtakes an older
overlapping write, and that no write ended by LINK_RESET gets status 0. Deadlock is
checked from every state by a run with no more input, every header sent and
every ACK delivered at once, which must drain within 60 cycles.

Once it picked releases this way, the model found a fault in the RTL: a slow
pick made in the abort cycle, from a list registered before the abort, left
with status 0 although the abort had ended its entry
(``abort_meets_slow_pick``). The slow search leaves out the entries that the
abort takes in its cycle. With the abort list of the RTL before its fix, which
took ended entries whatever their match vectors, the model also finds
a younger overlapping write's status-3 host ack leaving first
(``abort_overtakes_older``), and the message model, once the switch repeats
ACKs, finds a repeat releasing the next write of another volume in the same
entry, sequence and epoch (``ack_after_reuse``).

.. list-table:: Model runs
   :header-rows: 1
   :widths: 18 46 14 12 10

   * - run
     - size
     - states
     - time
     - result
   * - message model
     - 2 engines (only one takes host writes), 2 entries, 2 volumes, 2-bit
       sequence, 2-place log, credit pool and receive queue of 1, at most 2
       core resets, epoch 0 to 10, one repeated ACK owed at a time
     - 17,054,858
     - 173 s
     - no error
   * - pipeline model
     - 3 entries, 2 volumes in one scoreboard word, 1-bit sequence, 1 host
       queue of 3 ring slots, 1 LINK_RESET
     - 2,529,197
     - 184 to 210 s
     - no error
   * - 20 variants, one fix off each
     - as above, 1 thread
     - 45 to 132,626 each
     - about 7.5 min in all
     - 20 counterexamples, as expected

The models leave some things out. In the message model only one engine takes
host writes, the replay walk itself is not modelled (failover is exercised
only in the variant that drops LOGs during replay), the scoreboard clears take
no time, a write is one link cycle, the epoch never wraps and a run has at
most two core resets. A LINK_RESET frees all ended writes at once, so the
order of status-3 host acks is left to the pipeline model, and a repeat owed
across a full turn of a volume's sequence is kept out (an insert waits
instead), as the Akure-MCE integration notes (section Link) require of the
switch. The pipeline model has no block ranges (writes overlap
when their volumes are equal), one host queue, one LINK_RESET, no core
reset, no HELD reply, no host ack buffer (with ``host_ack_ready`` high its
room never stalls a release) and a 1-bit sequence. The testbench covers the
range compare, the replay walk and the wrap.

Each counterexample is summarized under its name in ``tests/cases/murphi/``.
Fifteen of them are repeated as directed cases in the testbench runs below.
Three more (``insert_meets_free``, ``send_meets_link_reset`` and
``ack_meets_abort``) need two events in one exact cycle, which the ports
cannot place, so the bench moves one event a cycle at a time across the
other, and their rules are also stated as assertions in the RTL, which the
testbench build enables. ``search_meets_pick`` and ``candidate_meets_release``
are rules of the model's own search, which the RTL states as the exclusions
of its search and candidate lists, and have no directed case.

.. list-table:: Counterexamples and the testbench
   :header-rows: 1
   :widths: 30 36 34

   * - counterexample
     - rule it shows
     - testbench
   * - ``case1_epoch_reset``
     - the epoch advances at the end of a core reset
     - ``test=core_reset``, late ACK after the reset
   * - ``case2_no_held``
     - HELD reloads the peer-log count
     - ``test=core_reset`` (peer holds 1,000 records),
       ``test=peer_reset`` (1,020)
   * - ``case3_log_dropped_in_replay``
     - a LOG during replay is appended
     - ``test=replay``, LOGs during the replay
   * - ``case4_no_abort``
     - LINK_RESET ends the SENT writes with status 3
     - ``test=peer_reset``, writes sent before the LINK_RESET
   * - ``case5_expected_zero``
     - expected sequences become unset
     - ``test=peer_reset``, first LOG of a volume after the LINK_RESET
   * - ``ack_after_abort``
     - the epoch advances at every LINK_RESET taken
     - ``test=peer_reset``, late ACK of an aborted write whose entry was
       reused on another volume
   * - ``stale_held``
     - HELD carries the LINK_RESET's tag
     - ``test=core_reset``, HELD with a wrong tag ignored
   * - ``write_before_link_reset``
     - LOG and RETIRE dropped while the link is down
     - ``test=core_reset``, LOG and RETIRE before the HELD
   * - ``write_before_held_reply``
     - no WRITE header while a HELD reply waits
     - ``test=peer_reset``, and every run checks it at ``link_tx``
   * - ``lost_link_reset``
     - LINK_RESET sent again on a new tag while the link is down
     - ``test=peer_reset``, peer's LINK_RESET during our link-down
   * - ``scoreboard_bypass``
     - write-back bypass
     - ``test=ordering``, two volumes of one word back to back
   * - ``write_back_port``
     - no scoreboard request in the write-back cycle
     - ``test=ordering``, back-to-back inserts after a full table
   * - ``insert_meets_free``
     - an entry freed in the landing cycle is left out
     - ``test=ordering``, an ACK moved across an overlapping insert;
       ``test=peer_reset``, an overlapping insert as the entry ends
   * - ``send_meets_link_reset``
     - the abort takes the header leaving in its cycle
     - ``test=peer_reset``, LINK_RESET moved across a header
   * - ``ack_meets_abort``
     - an ACK checked in the abort cycle is dropped
     - ``test=peer_reset``, ACK and LINK_RESET back to back in both orders
   * - ``search_meets_pick``
     - each search leaves out the entries picked in its cycle
     - none (a rule of the model's own search, which the RTL states as its
       exclusions)
   * - ``candidate_meets_release``
     - the candidate lists leave out entries on their way out
     - none (as above)
   * - ``ack_after_reuse``
     - an ACK matches the write's volume as well
     - ``test=ordering``, repeated ACK of another volume's write in the same
       entry, epoch and sequence
   * - ``abort_overtakes_older``
     - an ended entry leaves only once its match vector is clear
     - ``test=peer_reset``, overlapping writes ended by one LINK_RESET, the
       older in the higher entry
   * - ``abort_meets_slow_pick``
     - the abort ends an entry the slow search picks in its cycle
     - ``test=abort_meets_pick`` (also run within ``test=peer_reset``), ACK,
       ACK and LINK_RESET in consecutive link cycles, in two passes
