Run 44: the reset pins' reach mended and laid out
=================================================

The review-F4 mend took the AXI slave's accept decision from
``core_open & ~rst`` in its state register and in its three ready flops.
``rst`` is the core reset, which ``rst_n`` and ``por_n`` assert straight from
the pins, and the SDC bounds those paths to 1,702 ps and nothing else, so a
fall near an ``aclk`` edge could reach the state and the readies at
different edges. The state could then enter the write accept with the
readies low, which answers a write that was never transferred, or the readies
could rise with the state idle, which leaves a transferred write unanswered
(review F9). The common crossing entry let the pins pass on the reason "a
synchronous reset at every flop that has one", which was not true of those
flops.

A check of that reason came first. ``make reset-reach`` builds a flat bit-level netlist of the RTL with Yosys, holds
``scan_mode`` and ``scan_en`` at 0 and fails every sampling point that a pin
reaches and does not force to a constant. On the RTL of commit feb8945 it
found the AXI slave's flops and two more places:

.. code-block:: text

   FAIL rst_n: reaches 6485 sampling points (6435 reset, 1 synchronizer, 49 miss); it does not reset these:
     u_clk_rst.epoch[0] ($dff D)                 (and bits 1 to 7)
     u_csr.axi_state[0] ($dff D)                 (and bits 1 and 2)
     u_csr.s_axi_arready ($dff D)
     u_csr.s_axi_awready ($dff D)
     u_csr.s_axi_wready ($dff D)
     u_seq_local.read_check_q ($dff D)           (and 33 request bits)
     u_seq_local.u_sram.u_macro/ce_in[0] (fakeram_256x64 ce_in)
   FAIL por_n: reaches 6498 sampling points (6461 reset, 2 synchronizer, 35 miss); it does not reset these:

The epoch took its step at the end of a core reset from the raw core reset,
so a fall of ``rst_n`` in the cycle after a release could step some epoch
bits and not others. The owt's scoreboard request carried ``~rst``, which
reached the local scoreboard's request registers and its SRAM enable. Commit
9574971 mends all three:

- The ready flops are the accept states. ``awready`` and ``wready`` share one
  flop, ``arready`` is held low whenever a write waits, and the state leaves
  idle from the readies, so one flop samples a fall. Cycle timing and the
  second-edge rule are unchanged, and the bench's ``test=core_reset`` cases
  pass as before.
- The epoch's step is taken from the synchronized reset register.
- The scoreboard request leaves the core reset to the scoreboard's own reset.

After the mend both pins pass, with 6,437 and 6,461 points. The crossing
entry was split into three, so that each lists the flops its reason is true
of on each clock. The sign-off crossings check with these entries fails on
run 43's layout, which still holds the old RTL:

.. code-block:: text

   FAIL  crossings    8 of 9 items passed, 280 s
           fail unlisted/func: 13 crossings with no [[crossing]] entry: por_n (asynchronous) to u_csr.s_axi_wready (clk), rst_n (asynchronous) to u_csr.s_axi_wready (clk).
               scheme = "?"; from = ["rst_n"]; to = ["u_clk_rst.core_rst_prev", "u_clk_rst.epoch", "u_csr.axi_state", "u_csr.s_axi_wready"]

It passes on run 44 (9 of 9 items in the functional configuration, 6 of 6
in the shift configuration). The scoreboard's request bits lie inside the
entry's ``u_seq_local.*`` pattern, so only the project's check sees that
part.

Layout and sign-off
-------------------

Run 44 laid out a clean clone of commit 9574971 from synthesis on 8 threads
(15:50 to 16:01 UTC, routed DEF SHA-256 ``058762db...bac49``), with no ECO.
The flow's timing of the routed design passed every mode and corner. The
steps of ``make signoff`` were then run by hand as in run 43: the functional
configuration whole with ``--record``, the shift configuration 20 minutes
later without its four audit checks, the project's checks on the routed
design, the equivalence step and the hand-off views. A port-search probe
beside the flow, on run 43's layout, took 9.3 s for one input
(``tools/log_excerpts.rst``), so the shift audit's 3,010 searches would again
need some 7 to 8 h against its 4 h, and its four checks stay open as
``tool:`` rows.

.. image:: run44-routed.png
   :height: 300

Results
-------

.. code-block:: text

   PASS  crossings    9 of 9 items passed, 801 s
   PASS  mutants      2 of 2 items passed, 4854 s
   OPEN  constrained  18 of 19 items passed, 10448 s
   SIGNOFF OPEN akure_mce (not signed off): 28 passed; open: constrained; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PARTIAL akure_mce_shift (not signed off): 25 passed; not applicable: frozen, antenna, rebuilt, levels, record; not run: clocks, sdc, constrained, exceptions

=========================  ===============  ====================
figure                     run 43           run 44
=========================  ===============  ====================
setup slack (sign-off)     +18.2 ps         +41.4 ps
hold slack, func+capture   +8.9 ps          +8.8 ps
hold slack, func+shift     +4.0 ps          +3.9 ps
synthesized cells          84,450           85,766
routed standard cells      112,522          113,913
wire length                936,502 um       983,770 um
hold buffers               6.84%            6.71%
power, workload / shift    124.5 / 67.3 mW  123.7 / 67.0 mW
IR drop VDD func / shift   1.72 / 0.74%     1.73 / 0.75%
stagger steps at FF        284 / 306 / 322  282 / 310 / 327 ps
=========================  ===============  ====================

The only open item of the functional configuration is the ``constrained:held``
tool row, which the whole run judged again. The project's checks all passed:
layout targets, the stagger steps and sweep, the ``scan_en`` window (worst
hold +768.6 ps at SS), the scan shift through 16 chains (3,318 cycles), the
four-state runs, the clock trees, the equivalence step (4,182 of 4,182
compare points) and the hand-off views (49 of 49 read-back checks). A clean
clone of commit 12fe844 passed ``.ci/run``, reset reach included.

Synthesis gave 1,316 more cells than for run 43 and routing 5% more wire,
for an RTL change of a few flops; the cause was not looked into, and every
target still holds. Two mutants survived the draw. Bit 2 of the intake's
error-slot search stuck at 1 survived run 43 too. The other is new in this
draw: ``verdict_valid_q`` without its core reset. Such a flop can still
pulse in the first cycle of a reset, and it then writes only ``order_q`` and
``status_q``, which are read only through the order count and error bits
that the same reset clears, so the mutant is taken as equivalent by
reasoning; no proof or forced run was made. What was not run: the shift
configuration's four audit checks, and ``make signoff`` as one command,
whose steps were run by hand so that the shift run could leave those checks
out.
