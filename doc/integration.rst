Akure-MCE integration notes
===========================

Akure-MCE is one flat hard block, ``akure_mce``, placed once per controller
chip, with the same block in the peer controller. It sits between the host DMA
on its west edge, the cache memory controller on its east edge and the
switch's nontransparent port on its north edge, with firmware access and test
on the south edge. These notes give what the chip must provide around it. The
ports, formats and registers are in the Akure-MCE interface document.

Clocks
------

``clk`` is the 851 ps core clock. ``aclk`` must be ``clk`` divided by two in the
chip's clock generator, delivered on its own pin with its rising edges
coinciding with rising edges of ``clk`` at our pins. Paths between the two are
timed inside the block as one synchronous core cycle, so the phase error at
our pins must fit within the clock uncertainty the block is signed off with
(25 ps for setup, 8 ps for hold). ``aclk`` must not be derived inside the
block, and it must not be gated independently of ``clk``.

``scan_clk`` comes from a test pin at up to 100 MHz and is asynchronous to both.
Both functional clocks must run while any reset is asserted, because every
reset inside the block is synchronous after its synchronizer.

Resets and their order
----------------------

At power-up, ``por_n`` is asserted, with ``clk`` and ``aclk`` running for at
least 16 cycles in reset. ``por_n`` also resets the core and the AXI slave, so
``rst_n`` may be released before or with it. ``por_n`` clears the epoch, which
every later core reset and every LINK_RESET from the peer advance, and EPOCH
reads 1 after power-up. ``por_n`` must not be pulsed at any other time,
because the epoch is what keeps acks from before a reset from matching later
writes. ``aresetn`` must be held low for at least 16 ``aclk`` cycles and can
be asserted alone.

``rst_n`` and ``por_n`` assert their resets straight from the pins and release
them through two-flop synchronizers, so both pins must be free of glitches.
``aresetn`` goes through its synchronizer both ways. In ``scan_mode`` the
synchronizers are bypassed and the tester drives all three resets directly.

A core reset (``rst_n``) alone is a link-down event for both engines. The chip
must reset the switch's port for this engine together with the engine. The
port must drop what it holds and grant its credit pool again after the reset,
by ``link_tx_credit`` pulses. Writes that were open at the reset get no host
ack, and the host DMA must treat them as aborted and resume at a write
boundary. A core reset drops ``cache_wr_valid`` in the middle of a write, and
the cache controller must accept a partial burst for a write that the host
then treats as aborted.

After a core reset the engine keeps its ports closed for about 260 cycles while
it clears its sequence scoreboards. It then grants its receive credits, sends
LINK_RESET and waits for the HELD that answers it before mirroring again. Firmware sees the peer's resets in the
PEER_RESET event. An engine's own core reset empties its log of the peer's
records, so firmware must assume that the peer's writes acknowledged before
that reset are not protected by this engine's log.

Link
----

Messages in each direction must arrive in the order they were sent. The switch
forwards our WRITE header to the peer engine as a LOG (type changed, other bits
unchanged) and delivers the peer's RETIRE, LINK_RESET and HELD unchanged. The
data beats of a write follow its header in consecutive link cycles of our
stream, and every other link cycle carries a message alone with zero data.

The ACK for a write must carry the entry, epoch and sequence of its header.
It must be returned only after the data is persistent in the peer's memory and
the peer engine has taken the LOG from its receive queue, whether it appended
or dropped it (the switch cannot tell which).

Our epoch advances at the end of each of our core resets and at each
LINK_RESET we take, and an ACK is accepted only with the current epoch. The
switch must deliver or drop every ACK it owes us before our epoch has advanced
255 times since the WRITE was sent, because after 256 steps an old ACK could
match a later write.

A core reset of the peer empties its log before its LINK_RESET reaches us. A
write whose ACK arrives in that window gets status 0 although the peer's log no
longer holds it, and the engine cannot tell. Firmware learns of the peer's
reset from the PEER_RESET event and must treat the writes acknowledged before
it as not protected by the peer's log.

The switch grants link credits to ``link_tx`` with ``link_tx_credit`` pulses.
For full rate its pool must cover the round trip from a link cycle leaving our
port register to its credit being sampled back at our port, plus 4 cycles, and
it must not exceed 255 credits. Toward ``link_rx`` the switch must hold one of
our credits for each message. We grant 8 after each core reset and return one
per message taken.

The peer's firmware must retire records at the rate of our writes, since we
stop sending at 1,024 records in the peer's log. Full rate for 4 KiB writes
holds while remote acks return within 64 x ``OWT_ENTRIES`` cycles (2,688 cycles
at the 42 entries of the block), counted from the first beat accepted at
``host_in``.

Host, cache and replay ports
----------------------------

A host ack with status 0 means that the write is persistent on the peer. The
block's own copy can still be on its way to ``cache_wr`` at that moment,
because the cache port may run up to six beats behind the link. A host ack
with status 3 means that the peer's LINK_RESET ended the write before it was
acknowledged, and the host treats it as aborted, as it does the writes open at
a core reset.

Replay presents records in the order they arrived. Within one epoch of the
sending engine that is each volume's sequence order. After the sender's core
reset its sequences start again at 0 while its older records stay in the log,
so the consumer of ``replay_desc`` must keep arrival order and use the
record's epoch field to tell the two lives apart.

Test
----

The block has three modes: functional (``scan_mode`` = 0), shift (``scan_mode``
= 1, ``scan_en`` = 1) and capture (``scan_mode`` = 1, ``scan_en`` = 0).
``scan_mode`` must be static within a test. It has 16 scan chains from
``scan_in[15:0]`` to ``scan_out[15:0]``, which the scan netlist's chain
definitions describe, each with its head and tail flop on the undelayed clock.
In both test modes the tester must change every input between 1 ns and 4 ns
after a rising edge of ``scan_clk`` and strobe the outputs 4 ns after it. As
for the functional ports, these times count from the mean clock arrival at
the port registers in group 0, about 0.4 ns after the pin edge at FF and
0.7 ns at SS. The constraints of the test modes and the hand-off SDC give
exactly these budgets. ``scan_en`` is the exception. It reaches every scan
flop, and groups 1 to 3 take each edge up to 2.6 ns after the pin at SS, so
it must change either with ``scan_clk`` stopped low or between 3 ns and 4 ns
after a rising edge. An earlier change would make the later groups take D
on the last shift pulse. ``scan_clk`` must also stay high for at least 3 ns,
because the lockup latches into groups 1 to 3 hold their bit for the high
phase.

Shift edges are staggered inside the block into four groups at least 250 ps
apart at FF (at most about 2.3 ns from the first group to the last at SS), so no more
than a quarter of the scan flops switch on one edge. On the routed block the
mean arrivals of the four groups lie 277, 301 and 312 ps apart at FF. Each
group's flops spread over up to 23 ps at FF, and with the 5% early and late
derates against each other the earliest flop of a group can clock as little
as 96 ps after the latest of the group before. The tester needs nothing
for this, and the stagger selects never cut or add a pulse when ``scan_en`` changes
within the window above. On the routed block, every path from ``scan_en`` meets
setup and hold with the change anywhere in that window. Its hold slack at SS
leaves about 1.4 ns to spare, so the window's start at 3 ns is not tight.
Capture is a slow stuck-at capture with every group on the undelayed clock,
and no at-speed test is planned. SRAM reads and writes are blocked in
``scan_mode``, so the SRAMs are not tested through the chains and need their own
test if the chip requires one.

The pass-through registers are in our scan chains, so ``pass_out`` carries scan
data in the test modes, and the cache controller must ignore it then.

Pass-through
------------

The cache controller's 576-bit write bus enters on ``pass_in`` on the lower
third of the west edge and leaves on ``pass_out`` on the lower third of the
east edge, exactly two ``clk`` cycles later, through two register stages. Each
side has a 300 ps budget against the mean clock arrival at our port registers,
so the chip's wiring on each side must deliver within 300 ps of its own launch
or capture edge. ``pass_out`` is 0 while our core is in reset.

Power and bumps
---------------

A first estimate of the block's functional power is about 142 mW at the typical
corner, including 62.6 mW of SRAMs. It rests on the SRAMs' typical-only models
and is an estimate. VDD and VSS bumps must alternate at a 50 um pitch over the
whole block, landing on the block's M9 supply pins. Signals use M1 to M7 only,
so M8 and M9 over the block are ours.

The block is signed off at 3% static drop per rail at 1.25 times its
full-rate power, measured from the bump landing sites. That limit covers the
block's grid only. In a hierarchy the drops of the levels add, so the package,
bumps and any chip-level grid must be budgeted on top of it.

Hand-off views
--------------

The Makefile builds every view from a clean checkout.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - view
     - contents
   * - GDS
     - final layout, merged with the kit's cell and SRAM layouts
   * - LEF
     - abstract with pins, obstructions and supply pins
   * - Liberty
     - timing model of the block at SS (0.63 V, 100 C), TT and FF
   * - netlist
     - final gate-level Verilog
   * - scan netlist
     - scan-inserted netlist with the definitions of its 16 chains
   * - SPEF
     - parasitics extracted from the routed layout
   * - SDC
     - one per mode, ``func``, ``shift`` and ``capture``
   * - IR maps
     - static drop at the workload's activity and at shift activity
   * - scan shift simulation
     - shift through every chain on the final netlist
   * - routed database
     - the database that the views come from
