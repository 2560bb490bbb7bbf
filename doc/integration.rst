Akure-MCE integration notes
===========================

Akure-MCE is one flat hard block, ``akure_mce``, placed once per controller
chip, with the same block in the peer controller. It sits between the host DMA
on its west edge, the cache memory controller on its east edge and the
switch's nontransparent port on its north edge, with firmware access, clocks,
resets and test on the south edge. The block is 192.456 um wide and 305.370
um tall, and its own power grid takes M8 and M9 over the whole outline. These
notes give what the chip must provide around it. The ports, formats and
registers are in the Akure-MCE interface document.

Pins and budgets
----------------

Every functional input and output is registered next to its pin. A budget is
the external delay that the chip may spend on its side of the pin, counted
from the mean clock arrival at our port registers, so the block itself keeps
the rest of the period. For example, a ``host_in_data`` bit launched by the
host DMA must reach our pin within 340 ps of that edge, and a
``link_tx_data`` bit leaves our pin with 465 ps left for the wiring to the
switch and its setup. In the functional mode the minimum delay is 0 on every
budget. Signal pins are on M4 and M6 on the side edges and on M5 and M7 on
the north and south edges.

.. list-table:: Pins by side
   :header-rows: 1
   :widths: 20 34 8 22 16

   * - side
     - ports
     - pins
     - budget
     - timed by
   * - west, upper two thirds
     - ``host_in_*``, ``host_ack_*``
     - 731
     - 340 ps
     - ``clk``
   * - west, lower third
     - ``pass_in``
     - 576
     - 300 ps
     - ``clk``
   * - east, upper 45%
     - ``cache_wr_*``
     - 538
     - 380 ps
     - ``clk``
   * - east, middle
     - ``replay_*``
     - 130
     - 380 ps
     - ``clk``
   * - east, lower third
     - ``pass_out``
     - 576
     - 300 ps
     - ``clk``
   * - north
     - ``link_tx_*``, ``link_rx_*``
     - 772
     - 465 ps
     - ``clk``
   * - south, middle three fifths
     - ``s_axi_*``
     - 106
     - 850 ps
     - ``aclk``
   * -
     - ``failover_active``
     - 1
     - 380 ps
     - ``clk``
   * -
     - ``failover_req``, ``aresetn``
     - 2
     - 600 ps to the first synchronizer flop
     - none (asynchronous)
   * -
     - ``rst_n``, ``por_n``
     - 2
     - 600 ps to the first synchronizer flop, 1,702 ps to every flop
     - none (asynchronous)
   * -
     - ``clk``, ``aclk``, ``scan_clk``
     - 3
     - clock pins
     -
   * -
     - ``scan_mode``
     - 1
     - static
     -
   * -
     - ``scan_en``
     - 1
     - changes 3 ns to 4 ns after an edge
     - ``scan_clk``
   * -
     - ``scan_in``, ``scan_out``
     - 32
     - inputs change 1 ns to 4 ns after an edge, outputs strobed at 4 ns
     - ``scan_clk``

That makes 3,471 signal pins, and the supply pins ``VDD`` and ``VSS`` come on
top. The AXI budgets are of the 1,702 ps ``aclk`` period. In the test modes
every other port is driven and strobed by the tester against ``scan_clk``
with the budgets of the last row.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 50 14 22

   * - clock
     - source
     - period
     - clocks
   * - ``clk``
     - the chip's clock generator
     - 851 ps
     - everything but the AXI slave
   * - ``aclk``
     - ``clk`` divided by two in the chip's clock generator, on its own pin
     - 1,702 ps
     - the AXI slave and its port registers
   * - ``scan_clk``
     - the tester, through the chip's test port, asynchronous to both
     - 10 ns
     - every flop in the test modes

The rising edges of ``aclk`` must coincide with rising edges of ``clk`` at our
pins. Paths between the two are timed inside the block as one synchronous
core cycle, so the phase error at our pins must fit within the clock
uncertainty the block is signed off with (25 ps for setup, 8 ps for hold).
``aclk`` must not be derived inside the block, and it must not be gated
independently of ``clk``. Both functional clocks must run while any reset is
asserted, because every reset inside the block is synchronous after its
synchronizer.

Resets
------

All three resets are active low and asynchronous at the pins. ``rst_n`` and
``por_n`` assert their resets straight from the pins and release them through
two-flop synchronizers, so both pins must be free of glitches. ``aresetn``
goes through its synchronizer both ways. In ``scan_mode`` the synchronizers
are bypassed and the tester drives all three resets directly.

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - pin
     - hold low for
     - resets
   * - ``por_n``
     - 16 ``clk`` and ``aclk`` cycles, with both running
     - the epoch, and through the core and AXI resets everything else
   * - ``rst_n``
     - 16 ``clk`` cycles
     - everything on ``clk`` but the epoch
   * - ``aresetn``
     - 16 ``aclk`` cycles
     - the AXI slave and its port registers

Power-on reset
~~~~~~~~~~~~~~

``por_n`` is asserted at power-up and must not be pulsed at any other time.
It also resets the core and the AXI slave, so ``rst_n`` may be released
before or with it. The epoch is cleared while ``por_n`` is low and advances
when the core reset ends, so EPOCH reads 1 after power-up. The epoch is what
keeps acks from before a reset from matching later writes.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset (``rst_n``) alone is a link-down event for both engines. The chip
must reset the switch's port for this engine together with the engine. The
port must drop what it holds and grant its credit pool again after the reset,
by ``link_tx_credit`` pulses. With h the ``clk`` edge at which the later of
``rst_n`` and ``por_n`` is sampled high, the engine counts ``link_tx_credit``
pulses sampled from edge h + 3 on, during the scoreboard clear too, and the
switch must not pulse before. Writes that were open at the reset get no host
ack, and the host DMA must treat them as aborted and resume at a write
boundary. A core reset drops ``cache_wr_valid`` in the middle of a write, and
the cache controller must accept a partial burst for a write that the host
then treats as aborted. ``pass_out`` is 0 while the core is in reset.

After a core reset the engine keeps its ports closed for about 260 cycles
while it clears its sequence scoreboards. It then grants its receive credits,
sends LINK_RESET and waits for the HELD that answers it before mirroring
again. An engine's own core reset empties its log of the peer's records, so
firmware must assume that the peer's writes acknowledged before that reset
are not protected by this engine's log.

AXI reset alone
~~~~~~~~~~~~~~~

``aresetn`` can be asserted alone. The AXI ports accept nothing while it lasts,
and the core keeps running with its registers unchanged. An access that was
handed to the core just before the reset still takes effect once, and its
response is lost with the reset. An access whose valid falls in the reset
before its handshake has no effect.

Link
----

Messages in each direction must arrive in the order they were sent. The switch
forwards our WRITE header to the peer engine as a LOG (type changed, other bits
unchanged) and delivers the peer's RETIRE, LINK_RESET and HELD unchanged. The
data beats of a write follow its header in consecutive link cycles of our
stream, and every other link cycle carries a message alone with zero data.

The ACK for a write must carry bits 123:77 of its header (entry, epoch,
sequence and volume) with the other bits zero. The volume is needed because
sequences count per volume, so a repeated ACK of an earlier write in the same
entry could otherwise match the write that holds the entry now. The switch
must not repeat an ACK once 2^24 more writes of its volume have been sent, when
the volume's sequence comes round again. It must be
returned only after the data is persistent in the peer's memory and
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

Pass-through
------------

The cache controller's 576-bit write bus enters on ``pass_in`` on the lower
third of the west edge and leaves on ``pass_out`` on the lower third of the
east edge, two ``clk`` cycles later, through two register stages. Each side
has a 300 ps budget, so the chip's wiring on each side must deliver within
300 ps of its own launch or capture edge. The pass-through registers are in
our scan chains, so ``pass_out`` carries scan data in the test modes, and the
cache controller must ignore it then.

Test
----

The block has three modes. ``scan_mode`` must be static within a test.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``scan_mode``
     - ``scan_en``
     - clocks
   * - functional
     - 0
     - 0
     - ``clk`` and ``aclk``
   * - shift
     - 1
     - 1
     - ``scan_clk``, staggered into four groups
   * - capture
     - 1
     - 0
     - ``scan_clk``, every group on the undelayed clock

Tester timing
~~~~~~~~~~~~~

In both test modes the tester must change every input between 1 ns and 4 ns
after a rising edge of ``scan_clk`` and strobe the outputs 4 ns after it. As
for the functional ports, these times count from the mean clock arrival at
the port registers, which are all in group 0. That arrival is about 0.4 ns
after the pin edge at FF and 0.7 ns at SS (runs 36 and 37). The constraints of the
test modes and the hand-off SDC give these budgets.

``scan_en`` is the exception, because it reaches every scan flop and the later
groups take each edge well after group 0. It must change either with
``scan_clk`` stopped low or between 3 ns and 4 ns after a rising edge. An
earlier change would make the later groups take D on the last shift pulse.
``make scan-en-window`` times every path from ``scan_en`` on the routed design
in shift and capture at FF and SS with the change anywhere in that window. On
the release run 37 its worst hold slack at SS is +650 ps (capture), at the
select latch of group 3 (+1,446.5 ps in run 22, whose steps were
shorter).

``scan_clk`` must stay high for at least 4 ns. Group 3 lags group 0 by about
2.7 ns at SS, and the lockup latch into group 3, which is transparent while
group 0's clock is low, must stay closed until group 3 has taken its bit. The
seven-cell delay lines of run 22 needed 3 ns. The timing of the views
assumes the 50% waveform of a 10 ns period.

Chains
~~~~~~

There are 16 chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, with 25,966
scan flops and 12 lockup latches. Each chain's head and tail flop is in group
0, and its body is in one stagger group. A chain that passes from group 0
into a later group goes through a lockup latch (``scan_lockup_N`` on chain N).
The return to group 0 needs no latch, because the later group launches after
group 0's edge. The lengths below come from the chain definitions of the
read-back run, and a full load takes 1,625 shift pulses.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - body in group
     - length (flops)
     - lockup latch
   * - 0 to 3
     - 0
     - 1,617
     - none
   * - 4 to 7
     - 1
     - 1,625
     - one a chain
   * - 8 to 11
     - 2
     - 1,625
     - one a chain
   * - 12 and 14
     - 3
     - 1,624
     - one a chain
   * - 13 and 15
     - 3
     - 1,625
     - one a chain

The scan flops have QN only, so every flop holds the complement of the bit
before it. The chain definitions give each flop's parity, which is 1 where
the flop holds the ``scan_in`` bit inverted, and every hop that inverts. The
read-back run's chains have no inverting hop. A flop line reads as follows:

.. code-block:: text

   chain chain_4 scan_in scan_in[4] scan_out scan_out[4] length 1625 scan_out_parity 1
         1 u_passthru.stage[118]$_SDFF_PP0_ 0 group 0 hop 0
     latch scan_lockup_4
         2 u_owt.match_q[334]$_SDFF_PP0_ 1 group 1 hop 0

The fields are the position, the flop, its parity, its stagger group and
whether the hop from the previous flop's QN (or from ``scan_in``) inverts.
``scan_out_parity`` is 1 where a bit leaves at ``scan_out`` inverted from the
way it entered.

Stagger groups
~~~~~~~~~~~~~~

Shift edges are staggered inside the block so that no more than a quarter of
the scan flops switch on one edge. Group g takes ``scan_clk`` delayed by g
steps of ten HB4xp67 cells, which give at least 250 ps at FF with on-chip
variation taken against the step. The tester needs nothing for this, and the
stagger selects never cut or add a pulse when ``scan_en`` changes within its
window. Group 0 holds every port register and the AXI flops.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - group 0
     - group 1
     - group 2
     - group 3
   * - 6,492 flops
     - 6,492 flops
     - 6,492 flops
     - 6,490 flops

.. list-table:: Steps between groups (ps), runs 36 and 37 (the same layout)
   :header-rows: 1
   :widths: 16 17 17 17 16 17

   * - step
     - routed flops, FF
     - with variation, FF
     - routed flops, SS
     - sweep, FF
     - sweep, SS
   * - 0 to 1
     - 404
     - 283
     - 844
     - 386
     - 789
   * - 1 to 2
     - 427
     - 306
     - 891
     - 416
     - 862
   * - 2 to 3
     - 444
     - 326
     - 896
     - 410
     - 851

The routed-flop columns are the steps between the groups' mean clock
arrivals at their flops (``make stagger-routed``). The step with variation
takes the later group's early arrival, the earlier group's late arrival and
the credit of their shared clock path, and the specification asks at least
250 ps of it at FF. The sweep columns are the steps at the group muxes in the
sweep of the stagger selects on the routed delays
(``make stagger-routed-sweep``).

Shift and capture
~~~~~~~~~~~~~~~~~

A pattern is loaded with ``scan_mode`` and ``scan_en`` high by 1,625 pulses
of ``scan_clk``. The tester then lowers ``scan_en`` with the clock stopped
low, or within its window, gives one capture pulse and raises ``scan_en``
again for the unload, which overlaps the next load. Capture is a slow
stuck-at capture with every group on the undelayed clock, and no at-speed
test is planned. SRAM reads and writes are blocked in ``scan_mode``, so the
SRAMs are not tested through the chains and need their own test if the chip
requires one.

Power and IR drop
-----------------

VDD and VSS bumps alternate at a 50 um pitch over the whole block. There are
24 of them, 4 columns by 6 rows, centred at x = 21.228 + 50 i um and y =
27.685 + 50 j um from the lower left corner of the die, with VDD where i + j
is even. Each bump lands on the block's M9 supply pins of its own net, which
are 16 straps 2 um wide for each of ``VDD`` and ``VSS``. Signals use M1 to M7
only, and M8 and M9 over the block carry the block's grid alone.

The block is signed off at 3% static drop per rail at 1.25 times its
full-rate power, which is 2.4% at the workload's own power, and at 3% in
shift. The drop is measured from the bump landing sites and covers the
block's grid only. In a hierarchy the drops of the levels add, so the
package, bumps and any chip-level grid must be budgeted on top of it.

.. list-table:: Static IR drop, sign-off in the release run (run 37)
   :header-rows: 1
   :widths: 14 30 14 12 12 18

   * - case
     - activity
     - power
     - VDD
     - VSS
     - run
   * - functional
     - the bench's workload run (``test=workload``), TT
     - 124.1 mW
     - 1.72%
     - 1.46%
     - 37, ``akure_mce``
   * - shift
     - the scan shift run (``test=scan_shift``), TT
     - 67.1 mW
     - 0.74%
     - 0.82%
     - 37, ``akure_mce_shift``

The maps of both cases are drawn from the whole sign-off runs' own voltage
files.

SRAM views
----------

The 16 SRAMs (14 ``fakeram_256x128`` and 2 ``fakeram_256x64``) come with a
typical Liberty view only, which serves every corner. The mode SDCs derate
their arcs by 10% each way, twice the derate of the cells. Every figure that
passes through an SRAM is therefore an estimate: the timing of paths into
and out of the SRAMs in the SS and FF views, the SRAMs' share of the power
(62.6 mW of the 142 mW that run 7 estimated at TT; the sign-off power of
the workload is 124.1 mW in run 37) and the IR drop that follows from it.
The kit's SRAMs are abstracts without layout, so the GDS view holds their
cells empty, and the SRAM layouts must be merged into those cells by name in
the chip's GDS.

Hand-off views
--------------

``make views`` writes every view into ``build/views`` from the final routed
database, reads each one back with a tool that consumes it and draws the IR
maps. ``make views-files`` writes the views alone and ``make views-read-back``
writes and reads them. The IR maps need the whole sign-off runs of both
configurations (``make signoff``), and ``make views-ir-maps`` stops with the
name of the missing file without them.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - view
     - file
     - read back by
   * - GDS
     - ``akure_mce.gds``
     - KLayout: one top cell, outline equal to the LEF's, 16 SRAMs, no
       cell without layout but the SRAM abstracts
   * - LEF abstract
     - ``akure_mce.lef``
     - the router's LEF reader: class BLOCK, the netlist's ports as pins on
       the die edge, ``VDD`` and ``VSS`` on M9, M1 to M9 obstructed over the
       whole outline
   * - Liberty
     - ``akure_mce_SS.lib``, ``akure_mce_TT.lib``, ``akure_mce_FF.lib``
     - the timer, one corner a session: one cell, the netlist's ports,
       setup, hold and clock-to-output arcs
   * - routed netlist
     - ``akure_mce.v``
     - the timer, linked from the kit's Liberty, with the SPEF and each SDC
   * - SPEF
     - ``akure_mce.spef``
     - the timer: every net with a load annotated
   * - SDC
     - ``akure_mce_func.sdc``, ``akure_mce_shift.sdc``,
       ``akure_mce_capture.sdc``
     - the timer: the same worst slacks at SS as the routed database with the
       source constraints
   * - scan netlist
     - ``akure_mce_scan.v``
     - the router, which traces its chains again
   * - chain definitions
     - ``akure_mce_scan_chains.txt``
     - equal to the chains traced in the scan netlist, groups and latches as
       in Test above
   * - scan shift simulation
     - ``akure_mce_scan_shift.log``
     - the simulator, on the routed netlist view with the chain view: every
       bit of all 16 chains
   * - IR maps
     - ``ir/func_VDD.png``, ``ir/func_VSS.png``, ``ir/shift_VDD.png``,
       ``ir/shift_VSS.png``
     -

The netlist leaves out fill, decap and tap cells, which have no function.
One SPEF serves SS, TT and FF, because the kit's extraction rules hold one RC
corner, as in sign-off. The Liberty views are of the functional mode, written
from its SDC without the driving cells, so that the chip's own drivers time
the inputs. There ``scan_mode``, ``scan_en`` and the chain ports carry no
arc, and neither do the inputs that the block does not use
(``host_in_first``, ``host_in_pi[47:32]``, ``s_axi_wdata[31:11]`` and
``s_axi_wstrb[3:2]``). Each mode's SDC stands alone, with every port budget
set on its reference register pin, so it needs no helper script. The scan
netlist is the placed design with its chains stitched, before the clock tree
and repair.

The views were built and read back in the release run, run 37 (``make
signoff`` from a clean checkout of commit a535371), on the final routed
database (``build/views/read_back/summary.txt``). All 49 checks passed. The
timer found the same worst slacks at SS from the views as from the database:
func setup +17.5 ps and hold +25.8 ps, shift hold +7.8 ps and capture hold
+8.6 ps. These come from the views' own SDCs, which leave out the driving
cells, so they differ from the sign-off slacks, which drive every input from
a BUFx4. On an earlier layout, a copy of the LEF with its obstructions cut
out and a copy of the SPEF without 200 of its nets each made the read-back
fail, and truncated copies of the GDS, the LEF and the SPEF stopped their
readers. The IR maps are drawn
from run 37's two sign-off runs, and copies are in ``runs/ir/``.

Open items
----------

The block is not signed off. Release 1.0 rests on run 37, ``make signoff``
from a clean checkout, and both sign-off configurations end SIGNOFF OPEN with
only tool rows open. The functional configuration times func and capture:
28 checks pass, and the one open item is ``scan_en``, which that
configuration holds at 0 in both its modes. The mode that sets it to 1 is
shift, whose audit has not ended within a run so far: the sign-off command
searches from each of the block's 1,505 input bits alone, twice, and in
shift mode one search takes about 3 s on one machine (run 38) and 5 to 7 s
on another (run 39), so the audit needs about 2.7 hours on the first and
some 5 hours or more on the second; searches to outputs take milliseconds.
Runs 38 and 39 gave the functional configuration's verdict and figures
again. The shift configuration times func and shift: 25 checks pass, and
its four audit checks (sdc, exceptions, clocks and constrained) are open as
tool rows, since the shift audit stopped at its 180-minute time-out in every
whole run that was awaited. Its patience is now 4, which gives the shift
audit 4 hours. On the routed design, ``make
routed-clock-check``, ``make routed-setup-check``, ``make scan-en-window``
and ``make stagger-routed`` stand in for them, and the early sign-off of both
configurations passes in all three modes on the placed design.

These weaknesses are known and left:

* The AXI group's flops lie about 17 ps after group 0 at SS in the test
  modes (review finding L3), because the AXI mode mux drives an unbuffered
  54 um wire that the test clock balance does not see.
* The SRAM views are typical only, so paths and power through the SRAMs are
  estimates (see SRAM views).
* The equivalence step and the sign-off command's RTL check let an x of the
  RTL match any value. The RTL check leaves 127 compare points to random
  cycles, which the equivalence step proves.
* Two mutants survive. One is equivalent, and the other changes
  ``host_ack_tag`` and ``host_ack_queue`` only while ``host_ack_valid`` is
  low, where the interface defines no value.
