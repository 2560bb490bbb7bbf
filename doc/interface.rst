Akure-MCE interface
===================

This document gives what is seen at the ports and registers of ``akure_mce``,
fully enough to verify the block from it. The function behind the ports, the
budgets and the reset sequence are explained in the Akure-MCE specification.

Every functional input and output is registered next to its pin, with one flop
between the pin and any logic, the AXI ports on ``aclk`` and the others on
``clk``. A valid/ready pair transfers on a rising edge at which both are high,
and a raised valid keeps its data until it transfers, as in AXI4-Stream. The
one exception is a core reset, which drops every output valid. Budgets are the
external input or output delay against the mean clock arrival at the port
registers, with a minimum of 0. Cycle counts are those of the RTL with
``OWT_ENTRIES`` at 42.

Ports
-----

.. list-table:: Clocks, resets and test
   :header-rows: 1
   :widths: 16 7 7 11 14 45

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 851 ps
   * - ``aclk``
     - in
     - 1
     -
     -
     - AXI clock, ``clk`` / 2, rising edges aligned with ``clk`` at the pins
   * - ``rst_n``
     - in
     - 1
     - async
     - 600 ps to the synchronizer, 1,702 ps to every flop
     - core reset, active low, asserts at once and releases through the
       synchronizer
   * - ``por_n``
     - in
     - 1
     - async
     - 600 ps to the synchronizer, 1,702 ps to every flop
     - power-on reset, active low, clears the epoch and also resets the core
       and the AXI slave
   * - ``aresetn``
     - in
     - 1
     - async
     - 600 ps to the synchronizer
     - AXI reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     -
     - test clock, 100 MHz
   * - ``scan_mode``
     - in
     - 1
     - static
     - case analysis
     - test mode, selects the test clocks and blocks SRAM access
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - 3 to 4 ns, or clock stopped low
     - shift enable
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - 1 to 4 ns
     - chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - 4 ns
     - chain outputs, 0 before scan insertion

.. list-table:: Host intake and host ack (west)
   :header-rows: 1
   :widths: 16 7 7 11 14 45

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``host_in_valid``
     - in
     - 1
     - ``clk``
     - 340 ps
     - beat valid
   * - ``host_in_ready``
     - out
     - 1
     - ``clk``
     - 340 ps
     - beat taken
   * - ``host_in_data``
     - in
     - 512
     - ``clk``
     - 340 ps
     - beat data, byte 0 in bits 7:0
   * - ``host_in_first``
     - in
     - 1
     - ``clk``
     - 340 ps
     - first beat of a write, ``host_in_desc`` valid (the engine finds the
       start of a write from the end of the one before)
   * - ``host_in_last``
     - in
     - 1
     - ``clk``
     - 340 ps
     - last beat of a write
   * - ``host_in_desc``
     - in
     - 128
     - ``clk``
     - 340 ps
     - host descriptor
   * - ``host_in_pi``
     - in
     - 64
     - ``clk``
     - 340 ps
     - protection information of the sector whose last beat this is (beat
       index mod 8 = 7)
   * - ``host_ack_valid``
     - out
     - 1
     - ``clk``
     - 340 ps
     - host ack valid
   * - ``host_ack_ready``
     - in
     - 1
     - ``clk``
     - 340 ps
     - host ack taken
   * - ``host_ack_tag``
     - out
     - 16
     - ``clk``
     - 340 ps
     - tag from the descriptor
   * - ``host_ack_queue``
     - out
     - 3
     - ``clk``
     - 340 ps
     - queue from the descriptor
   * - ``host_ack_status``
     - out
     - 2
     - ``clk``
     - 340 ps
     - 0 OK, 1 guard error, 2 reference-tag error, 3 aborted by a link reset

.. list-table:: Cache write port, replay and failover (east and south)
   :header-rows: 1
   :widths: 16 7 7 11 14 45

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``cache_wr_valid``
     - out
     - 1
     - ``clk``
     - 380 ps
     - cache beat valid
   * - ``cache_wr_ready``
     - in
     - 1
     - ``clk``
     - 380 ps
     - cache beat taken
   * - ``cache_wr_addr``
     - out
     - 24
     - ``clk``
     - 380 ps
     - beat address (64-byte beats)
   * - ``cache_wr_data``
     - out
     - 512
     - ``clk``
     - 380 ps
     - beat data
   * - ``replay_valid``
     - out
     - 1
     - ``clk``
     - 380 ps
     - replay descriptor valid
   * - ``replay_ready``
     - in
     - 1
     - ``clk``
     - 380 ps
     - replay descriptor taken
   * - ``replay_desc``
     - out
     - 128
     - ``clk``
     - 380 ps
     - a peer record, the LOG message exactly as received
   * - ``failover_req``
     - in
     - 1
     - async
     - 600 ps to the synchronizer
     - level, a rise starts a replay
   * - ``failover_active``
     - out
     - 1
     - ``clk``
     - 380 ps
     - a replay runs

.. list-table:: Link (north)
   :header-rows: 1
   :widths: 16 7 7 11 14 45

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``link_tx_valid``
     - out
     - 1
     - ``clk``
     - 465 ps
     - a link cycle is sent (data beat, sideband message or both)
   * - ``link_tx_data``
     - out
     - 512
     - ``clk``
     - 465 ps
     - beat data, 0 in a cycle that carries a message alone
   * - ``link_tx_side``
     - out
     - 128
     - ``clk``
     - 465 ps
     - sideband message, type NONE on a plain data beat
   * - ``link_tx_credit``
     - in
     - 1
     - ``clk``
     - 465 ps
     - pulse, one link-cycle credit returned by the switch
   * - ``link_rx_valid``
     - in
     - 1
     - ``clk``
     - 465 ps
     - one message
   * - ``link_rx_msg``
     - in
     - 128
     - ``clk``
     - 465 ps
     - message
   * - ``link_rx_credit``
     - out
     - 1
     - ``clk``
     - 465 ps
     - pulse, one message slot freed (also the initial grant)

.. list-table:: Pass-through and AXI4-Lite (west, east and south)
   :header-rows: 1
   :widths: 16 7 7 11 14 45

   * - name
     - dir
     - width
     - clock
     - budget
     - meaning
   * - ``pass_in``
     - in
     - 576
     - ``clk``
     - 300 ps
     - cache controller bus, west
   * - ``pass_out``
     - out
     - 576
     - ``clk``
     - 300 ps
     - the same bus, east, two cycles later
   * - ``s_axi_aw*``
     -
     -
     - ``aclk``
     - 850 ps
     - ``awvalid`` in, ``awready`` out, ``awaddr[11:0]`` in
   * - ``s_axi_w*``
     -
     -
     - ``aclk``
     - 850 ps
     - ``wvalid`` in, ``wready`` out, ``wdata[31:0]`` in, ``wstrb[3:0]`` in
   * - ``s_axi_b*``
     -
     -
     - ``aclk``
     - 850 ps
     - ``bvalid`` out, ``bready`` in, ``bresp[1:0]`` out
   * - ``s_axi_ar*``
     -
     -
     - ``aclk``
     - 850 ps
     - ``arvalid`` in, ``arready`` out, ``araddr[11:0]`` in
   * - ``s_axi_r*``
     -
     -
     - ``aclk``
     - 850 ps
     - ``rvalid`` out, ``rready`` in, ``rdata[31:0]`` out, ``rresp[1:0]`` out

The AXI budgets are of the 1,702 ps ``aclk`` period. The parameter
``OWT_ENTRIES`` (default 42, allowed 32 to 64) sets the number of open writes.

Formats
-------

.. list-table:: Host descriptor (``host_in_desc``)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 15:0
     - tag
   * - 18:16
     - queue, 0 to 7
   * - 21:19
     - sectors minus 1 (a write is 1 to 8 sectors of 512 bytes, 8 to 64 beats)
   * - 30:22
     - volume, 0 to 511
   * - 31
     - reserved, 0
   * - 79:32
     - LBA, 48 bits, in 512-byte blocks
   * - 103:80
     - cache beat address, 24 bits
   * - 127:104
     - reserved, 0

Reserved bits are ignored. The host must not send a write whose block range
wraps past 2^48 - 1, and the engine does not check for one.

.. list-table:: Protection information (``host_in_pi``)
   :header-rows: 1
   :widths: 15 85

   * - bits
     - field
   * - 63:48
     - guard, CRC16 T10-DIF (polynomial 0x8BB7, initial 0, no reflection, no
       final XOR) over the sector's 512 bytes, byte 0 being
       ``host_in_data[7:0]`` of the sector's first beat, bytes in increasing bit
       order, most significant bit of each byte first
   * - 47:32
     - application tag, not checked
   * - 31:0
     - reference tag, must equal (LBA + sector index within the write)
       modulo 2^32

.. list-table:: Link messages (``link_tx_side``, ``link_rx_msg``)
   :header-rows: 1
   :widths: 24 76

   * - bits
     - field
   * - 127:124
     - type: 0 NONE, 1 WRITE, 2 LOG, 3 ACK, 4 RETIRE, 5 LINK_RESET, 6 HELD
   * - WRITE and LOG
     - 123:118 entry index, 117:110 epoch, 109:86 sequence, 85:77 volume,
       76:29 LBA, 28:26 sectors minus 1, 25:2 cache beat address, 1:0 zero
   * - ACK
     - 123:118 entry index, 117:110 epoch, 109:86 sequence, 85:77 volume,
       other bits zero
   * - RETIRE
     - 10:0 count of oldest records to free, 1 to 1,024, other bits zero
   * - LINK_RESET
     - 117:110 tag, the sender's epoch when its first LINK_RESET after its
       core reset leaves, other bits zero
   * - HELD
     - 117:110 tag of the LINK_RESET it answers, 10:0 number of the
       LINK_RESET sender's records that the replying engine holds in its log,
       0 to 1,024, other bits zero

We send WRITE, RETIRE, LINK_RESET and HELD, and receive LOG, ACK, RETIRE,
LINK_RESET and HELD. The switch turns our WRITE into a LOG for the peer (same
bits, type changed) and returns an ACK with the WRITE's bits 123:77 (entry,
epoch, sequence and volume).
Sequences count modulo 2^24 and epochs modulo 2^8.

Ports in operation
------------------

Host intake
~~~~~~~~~~~

A write is a run of beats that ends with a beat carrying ``host_in_last``. A
beat that arrives while no write is open starts a write, and its
``host_in_desc`` is the write's descriptor, so the host must set
``host_in_first`` and the descriptor on exactly that beat. A ``host_in_first``
inside a write is taken as data. ``host_in_pi`` is taken from every beat whose
index within the write is 7 modulo 8.

``host_in_ready`` is low while the core is in reset or clearing. Otherwise,
with CONTROL.INTAKE_EN at 1, it is high only while a staging slot is free for
a write that could start on the next beat, which inside a write means one free
slot beyond the write's own. It can therefore fall inside a write, and it
rises again when transmit frees a slot. With INTAKE_EN at 0 no new write
starts, and a write in progress completes at one beat every two cycles.

Every write gets exactly one host ack, with the status below.

.. list-table:: Write outcome
   :header-rows: 1
   :widths: 50 12 38

   * - write
     - status
     - effect
   * - every guard and reference tag correct, acked by the peer
     - 0
     - mirrored, written to the cache port
   * - any guard mismatch
     - 1
     - none beyond GUARD_ERRORS
   * - reference-tag mismatch, every guard correct
     - 2
     - none beyond REFTAG_ERRORS
   * - beat count not 8 x sectors, or more than 64 beats (beats past the 64th
       are taken and discarded)
     - 1
     - none beyond GUARD_ERRORS
   * - header sent with the epoch before a LINK_RESET from the peer was
       taken, and not yet released by then (also when already acked)
     - 3
     - counted in ABORTS
   * - open when a core reset starts
     - none
     - the host treats it as aborted

Host ack
~~~~~~~~

A good write's host ack comes after the edge at which its ACK is sampled at
``link_rx``, at most 5 edges later when nothing contends (``link_rx_valid``
sampled at edge t, ``host_ack_valid`` high after edge t + 5 at the latest). For
two good writes that overlap (same volume, intersecting block ranges), the
older write's host ack always comes first, also when a peer's LINK_RESET
ends either with status 3. If the younger write is acked by the
time the older one leaves the table, its host ack comes 5 cycles after the
older write's when nothing contends. No other order between host acks is
promised. A host ack with status 1 or 2 comes after the write's
last beat, in a cycle in which no table entry is being released or aborted.
It can overtake good writes that wait for a table entry, and no order among
error acks is promised.

Cache write port and link transmit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each beat of a good write goes out on ``link_tx`` and on ``cache_wr``, at
``cache_wr_addr`` = cache beat address + beat index modulo 2^24. A beat is
issued when a link credit is available and the engine's 4-beat cache buffer
has room. The link beat leaves three cycles later, and the cache beat is
presented on ``cache_wr`` in the same cycle unless earlier beats still wait
there, so the link runs at most six beats ahead of the cache port (link beats
sent less cache beats taken on ``cache_wr``). Beats
appear in the same order on both ports, and no cache beat is presented before
its link beat.

Writes go whole and in insert order, and the beats of one write are never
interleaved with another write's. The first beat carries the WRITE header, the
others carry NONE or one of RETIRE, LINK_RESET or HELD. A message goes alone
(``link_tx_data`` = 0) only between writes, because the switch takes every
link cycle after a header as that write's next beat.

Every cycle with ``link_tx_valid`` high costs one credit. Credits start at 0
after a core reset and are added by ``link_tx_credit`` pulses into an 8-bit
counter, so the switch must never have more than 255 credits granted and
unspent. ``link_tx_valid`` is never high without a credit, and a credit
sampled at edge t is spent at the earliest by a link cycle that is high after
edge t + 4.

After a core reset the first link cycle is LINK_RESET, with our tag. When
several messages wait, LINK_RESET goes first, then HELD, then RETIRE. No WRITE
header leaves while our LINK_RESET or a HELD reply waits, before a HELD with
our tag has arrived (STATUS.LINK_UP), or when it would take PEER_LOG_COUNT,
with the headers already on their way, past 1,024.

Link receive
~~~~~~~~~~~~

The engine grants 8 credits by 8 ``link_rx_credit`` pulses, one per cycle,
when it is out of reset and its scoreboards are clear (STATUS.READY). It
returns one pulse for each message that leaves its 8-deep queue. The sender
must hold a credit for each message. A message that arrives before the grant
or with the queue full is lost and not counted. Messages are applied in
arrival order. While the link is down, from a core reset until the HELD with
our tag arrives, LOG and RETIRE are dropped and counted.

.. list-table:: Received messages
   :header-rows: 1
   :widths: 18 82

   * - message
     - outcome
   * - ACK
     - accepted when its entry is open and SENT, its sequence and volume
       equal the entry's, its epoch equals the current epoch and no abort acts
       in the same cycle. The volume tells apart the writes that take an
       entry in turn, since sequences count per volume and the next write in
       a freed entry can carry the same sequence in the same epoch. A repeated ACK for an entry that is acked and still open is
       accepted again with no effect. Every other ACK is dropped and counted
       in ACK_DROPS.
   * - LOG
     - with the link up, appended when the volume's expected sequence is
       unset or equal, and the expected sequence becomes sequence + 1.
       Dropped and counted in LOG_DROPS when the sequence differs, when the
       log holds 1,024 records or while the link is down. A dropped LOG
       changes nothing else.
   * - RETIRE(N)
     - with the link up, frees the N oldest records. Dropped and counted in
       RETIRE_ERRORS when N is 0 or more than LOG_COUNT, or while the link is
       down.
   * - LINK_RESET
     - EPOCH + 1, HELD(LOG_COUNT) with the LINK_RESET's tag queued (replacing
       a reply that still waits), PEER_LOG_COUNT zeroed, a RETIRE not yet
       sent dropped without a count, every expected sequence unset (256
       cycles, LOG processing waits), every SENT write whose header carries
       the old epoch ended with status 3, PEER_RESET set. If our link is down
       and the tag differs from the last LINK_RESET taken since our reset (or
       none was taken), our own LINK_RESET is sent again, with our tag, ahead
       of the HELD. A LINK_RESET taken before ours has left sends nothing
       more. Ours leaves once, ahead of the HELD.
   * - HELD(n)
     - if our link is down, our LINK_RESET has left and the tag equals our
       tag, PEER_LOG_COUNT = n and the link comes up, else ignored and not
       counted
   * - NONE, WRITE, 7 to 15
     - taken and ignored, credit returned, not counted

Replay and failover
~~~~~~~~~~~~~~~~~~~

A rise of ``failover_req`` (after two synchronizer flops, so it must stay at
each level for at least 3 ``clk`` cycles) or a write of COMMAND.REPLAY starts a
replay if none runs. A level already high when the core reset ends starts
nothing. ``failover_active`` rises after the edge at which the replay starts and
falls after the edge at which REPLAY_DONE is set. A replay presents every
record from the oldest to the newest on ``replay_desc``, including records
appended while it runs, and ends when it reaches the tail with every record
taken. ``replay_valid`` is low for at least one cycle after each transfer.
Once ``replay_valid`` is high, ``replay_desc`` stays valid and unchanged until
``replay_ready`` takes it, even if a RETIRE frees that record meanwhile, and
the walk then goes on from the new oldest record at the earliest. REPLAYED
counts the records taken, saturates at 2,047 and is zeroed when a replay
starts.

Pass-through
~~~~~~~~~~~~

``pass_out`` after edge n equals ``pass_in`` sampled at edge n - 1, that is
exactly two cycles of latency through two register stages. It is 0 while the
core is in reset and follows ``pass_in`` again two cycles after the reset ends.

Resets at the ports
~~~~~~~~~~~~~~~~~~~

Edges are ``clk`` edges unless stated. A reset is sampled at the first edge at
which its pin is seen at the new level.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - event
     - ports
   * - ``rst_n`` (or ``por_n``) falls
     - after the second ``clk`` edge after the fall at the latest,
       ``host_in_ready``, ``host_ack_valid``, ``cache_wr_valid``,
       ``link_tx_valid``, ``link_rx_credit``, ``replay_valid`` and
       ``failover_active`` are low and ``pass_out`` is 0. The AXI slave takes
       no new access from the second ``aclk`` edge after the fall. An access
       taken before that completes on the AXI side, and its effect may be
       lost with the reset.
   * - ``rst_n`` sampled high at edge h (``por_n`` high)
     - ``host_in_ready`` stays low while the scoreboards are cleared (256
       cycles) and rises by edge h + 264 when INTAKE_EN is 1. STATUS.READY
       rises, the AXI slave accepts transfers and the 8 ``link_rx_credit``
       pulses are sent from the same time. The first link cycle is
       LINK_RESET, sent once a credit has arrived. The engine counts
       ``link_tx_credit`` pulses sampled from edge h + 3 on, during the
       scoreboard clear too, and the switch must not pulse before.
       STATUS.LINK_UP rises when the HELD with our tag arrives. After
       ``por_n``, EPOCH reads 1.
   * - ``aresetn`` sampled low at ``aclk`` edge r
     - by ``aclk`` edge r + 3, every AXI ready and valid output is low.
       The core ports carry on unchanged.
   * - ``aresetn`` sampled high at ``aclk`` edge h
     - an access presented from ``aclk`` edge h on sees its ready rise by
       ``aclk`` edge h + 4 unless the core is in reset or clearing.

An access presented in the first cycle after a reset ends is held by the
master until its ready rises, is then taken once and completes normally. Every
reset must stay low for at least 16 cycles of its clock, with the clocks
running. In ``scan_mode`` the synchronizers are bypassed, and the pins drive
the core, power-on and AXI resets directly.

Registers
---------

The AXI4-Lite slave answers OKAY for every mapped address and SLVERR with read
data 0 and no effect for every other one, including a misaligned address. The
write strobes apply, so a register bit changes only when its byte is strobed,
and COMMAND and RETIRE act only when byte 0 or 1 is strobed (an unstrobed
byte of the count reads as 0). A write to a read-only register answers OKAY
and has no effect, and a read of a write-only register returns 0. The slave
serves one access at a time, and a write is taken once both its address and
its data are present, with ``awready`` and ``wready`` rising together. Each
ready is low while no access waits, and rises one ``aclk`` cycle after its
valid (for a write, both valids) is sampled high. Each register write, command and read
side effect acts exactly once, on the ``clk`` edge that lines up with an
``aclk`` rising edge. The registers live on ``clk`` and reset with the core.
Counters are 16 bits, saturate at 0xFFFF, read 0 in bits 31:16 and count an
event one cycle after it. RETIRE_ERRORS can step by 2 in one cycle.
Bits that are not fields read 0.

.. list-table::
   :header-rows: 1
   :widths: 9 17 8 10 56

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ID
     - RO
     - 0x4D434531
     - identifier
   * - 0x004
     - CONTROL
     - RW
     - 0x1
     - [0] INTAKE_EN, 0 holds ``host_in_ready`` low from the next write's first
       beat (a write in progress completes)
   * - 0x008
     - STATUS
     - RO
     - 0x0
     - [0] READY (out of reset, scoreboards clear), [1] LINK_UP (the HELD
       with our tag has arrived since the reset), [2] REPLAY_ACTIVE,
       [3] TABLE_FULL (``OWT_ENTRIES`` entries open)
   * - 0x00C
     - EVENTS
     - W1C
     - 0x0
     - [0] PEER_RESET (LINK_RESET received), [1] REPLAY_DONE
   * - 0x010
     - COMMAND
     - WO
     -
     - [0] REPLAY, start a replay
   * - 0x014
     - RETIRE
     - WO
     -
     - [10:0] count, send RETIRE(count)
   * - 0x020
     - GUARD_ERRORS
     - RC
     - 0
     - writes ended with status 1
   * - 0x024
     - REFTAG_ERRORS
     - RC
     - 0
     - writes ended with status 2
   * - 0x028
     - ACK_DROPS
     - RC
     - 0
     - ACKs dropped
   * - 0x02C
     - LOG_DROPS
     - RC
     - 0
     - LOGs dropped for a sequence mismatch, a full log or a link that is
       down
   * - 0x030
     - RETIRE_ERRORS
     - RC
     - 0
     - received RETIREs dropped (0, beyond LOG_COUNT, or link down), RETIRE
       commands refused
   * - 0x034
     - ABORTS
     - RC
     - 0
     - writes ended with status 3
   * - 0x040
     - PEER_LOG_COUNT
     - RO
     - 0
     - [10:0] our records in the peer's log
   * - 0x044
     - LOG_COUNT
     - RO
     - 0
     - [10:0] peer records in our log
   * - 0x048
     - OPEN_WRITES
     - RO
     - 0
     - [6:0] open table entries
   * - 0x04C
     - EPOCH
     - RO
     - 1 after power-up
     - [7:0] current epoch, cleared by ``por_n`` only, advanced at the end of
       every core reset and at every LINK_RESET taken
   * - 0x050
     - REPLAYED
     - RO
     - 0
     - [10:0] records taken in the last replay, saturating at 2,047
   * - 0x060
     - OWT_SELECT
     - RW
     - 0
     - [5:0] entry shown in OWT_ENTRY
   * - 0x064
     - OWT_ENTRY
     - RO
     -
     - [0] valid, [1] sent, [2] acked, [3] youngest valid, [9:4] youngest
       index, [24:16] volume, and 0 for an index at or above ``OWT_ENTRIES``.
       For a free entry only [0] is defined.

A RETIRE command is refused and counted when its count is 0 or exceeds
PEER_LOG_COUNT less the counts of commands accepted but not yet sent, and
when it arrives in the cycle in which a LINK_RESET from the peer takes effect
(PEER_LOG_COUNT is zeroed at its end) or later while PEER_LOG_COUNT is 0. A
command that arrives in the two cycles before that, after the peer's
LINK_RESET is taken, is dropped without a count, as is one that waits, and no
RETIRE leaves from the take until the LINK_RESET has taken effect. Otherwise it is sent, merged with any accepted commands that have not left
into one RETIRE carrying the sum of their counts, and PEER_LOG_COUNT drops by
that sum when the RETIRE leaves.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - case
     - outcome
   * - insert and release of another entry in one cycle
     - the new write gets no match bit for the leaving entry and cannot name
       it as youngest, and the leaving entry can be taken from the next cycle
   * - two or more entries releasable in one cycle
     - one host ack per cycle, order free; releasable entries never overlap
       each other
   * - release or abort and error host ack in one cycle
     - the table's ack goes first, and the error ack waits for a cycle with
       nothing from the table
   * - ACK and LINK_RESET close together
     - an ACK checked before the abort may end the write with status 0, and
       one checked in the abort's cycle or later is dropped and counted, the
       write ending with status 3. The write gets exactly one host ack either
       way.
   * - header leaving as the peer's LINK_RESET takes effect
     - the header carries the old epoch and the write ends with status 3
   * - duplicate ACK
     - accepted with no effect while the entry is acked and still open,
       dropped and counted once it has left. A repeat checked between the
       release decision and the table free may be accepted without effect or
       dropped and counted.
   * - ACK after the entry was reused, or from before a core reset or a
       LINK_RESET
     - dropped and counted (volume, sequence or epoch mismatch)
   * - LOG and RETIRE in the receive queue together
     - applied in arrival order, and a RETIRE is checked against an occupancy
       that counts every LOG ahead of it
   * - LOG or RETIRE while our link is down
     - dropped and counted, credit returned
   * - LOG during replay
     - appended, and presented by the running replay before it ends
   * - RETIRE during replay
     - records retired before they reach ``replay_desc`` are skipped, and a
       record already on ``replay_desc`` stays until taken
   * - second replay trigger while one runs, or ``failover_req`` and COMMAND
       together
     - one replay, the other trigger ignored
   * - LINK_RESET received during replay
     - the replay carries on, since the log is kept
   * - AXI access during a core reset
     - not accepted until the clear ends; one accepted before the reset
       completes on the AXI side, and its effect may be lost with the reset
   * - AXI access during an AXI reset
     - not accepted; one handed to the ``clk`` side before the reset acts once
       and its response is lost, and an access whose valid falls in the reset
       before its handshake has no effect
   * - AXI read and write presented together
     - the write goes first, then the read
   * - hardware event in the cycle of a W1C write
     - the event bit stays set
   * - count in the cycle of a clear-on-read
     - the read returns the count before the new event and leaves 1
   * - link credits at zero
     - nothing is sent, data or message, until a credit arrives
   * - receive credits at zero
     - the switch must not send, and a message past 8 is lost
   * - RETIRE command while earlier ones wait to leave
     - accepted if within PEER_LOG_COUNT less the waiting counts, and merged
       with them into one RETIRE
   * - RETIRE command waiting when the peer's LINK_RESET arrives
     - dropped without a count, since the peer's log is empty
   * - descriptor-ring write and read in one cycle
     - the write goes first and the read a cycle later
   * - staging write and read on one bank in one cycle
     - the write goes first and the read a cycle later
   * - scoreboard requests to the two volumes of one word, or to one volume,
       back to back
     - each sees the result of the one before, as if done one at a time
   * - WRITE waiting while PEER_LOG_COUNT is 1,024
     - held until a RETIRE leaves
   * - HELD with a tag other than ours, or with the link up
     - ignored and not counted
   * - LINK_RESET from the peer while our link is down
     - processed (HELD reply queued), and if its tag is new our LINK_RESET
       goes again first; the link comes up only on the HELD with our tag
   * - LINK_RESET while a HELD reply waits
     - the reply is replaced by one with the newest count and tag
   * - HELD reply and a WRITE ready to start
     - the HELD goes first
   * - LINK_RESET, HELD and RETIRE waiting together
     - sent in that order, then the next WRITE header
   * - RETIRE and a WRITE header that can both leave
     - a RETIRE never holds back a WRITE header. When both can go, the header
       goes and the RETIRE rides on the write's next beat.
   * - message ready inside a write
     - rides on the write's next beat
   * - table full or ring queue full
     - the head of the waiting queue waits, and every good write behind it
