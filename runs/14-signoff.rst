Runs 20 to 23: the sign-off runs and what they found
====================================================

The sign-off command ran whole on run 18 first (stopped once its electrical
check had failed), on run 20 (stopped part way), and on run 22, the
database that a clean rebuild of commit 51003d0 gives and that CI rebuilt with
the same slacks (run 23, both configurations). Each of the first runs found
something that the flow's own reports had not.

Scan output buffers. The port buffers put back before global route went in
next to the scan output gates, at the chain tails. The one behind
``scan_out[2]`` stood 290 um from its pin with a 384 ps slew on the port's own
net, over the 320 ps limit, and repair does not buffer a port net. Each output
buffer now goes to its pin (run 20).

SRAM power setting. The power and IR checks refused ``macro_mw`` of zero for
the 256x64, which needs nothing added. The entry is gone.

Supply feed points. With two feed points a bump on the M9 straps between the
strap crossings, the drop solver read 9.82% on VDD against 1.61% on VSS. The
VDD current ran 50 um along M9 to the next crossing instead of down the via
beside it. The bump's 16 um pad covers four crossings of its own straps, and
feeding there read 1.64% on VDD on the same layout.

Default arcs. The mode constraints had turned the timer's default arcs off,
so that the scan flop's unconditional SI checks (func, capture) and D checks
(shift) would not be timed. The router's timer keeps an arc that stands alone,
but the sign-off timer does not, and it dropped the kit's state-dependent
arcs: the early sign-off of run 20 found 52,814 endpoints untimed, and the
slack check of run 18's sign-off had passed only because most paths were gone.
The mode constraints now disable those checks by name, and the early sign-off
times 90,069 endpoints with constrained, exceptions and sdc passing. Run 21
tried the same change in the layout's own constraints. Timing-driven
placement then came out differently, capture hold after the tree took 4,536
buffers and the hold buffers rose to 8.73%, so the layout keeps the default
arcs off and run 22 is run 20's tree stage with the test-mode passes done
again under the new mode constraints.

Scan shift activity. On the routed netlist the testbench's AXI master read
the AXI registers' scan data as a write response, in test mode and again in
the cycle after it, before the power-on reset. The master now rests from test
mode until the next AXI reset.

Run 23, functional configuration (``signoff/akure_mce.toml``, 14 cores):

.. code-block:: text

   PASS  lock size placement design structure bench grid coverage crossings
         equiv macros lvs parasitics electrical slack (54 of 54) corners rtl
         power gatesim (24 of 24) ir routing drc mutants goals
   ERROR sdc, exceptions, clocks, constrained: openroad had not finished
         after 60 minutes (func at SS)
   ERROR record: runs/signoff.csv has no row for akure_mce
   SIGNOFF FAIL akure_mce (not signed off): 24 passed; failed: clocks, sdc,
         constrained, exceptions, record

===========================================  ==================================
figure (sign-off, run 23)                    value
===========================================  ==================================
setup slack, func at SS / TT / FF            +20.6 / +144.3 / +204.8 ps
hold slack, func at FF / TT / SS             +13.1 / +29.7 / +50.2 ps
hold slack, shift at FF / SS                 +4.8 / +20.6 ps
hold slack, capture at FF / SS               +6.9 / +21.5 ps
power at the workload                        123.4 mW (62.8 mW in the SRAMs)
static IR drop, functional                   VDD 1.77%, VSS 1.37% (limit 2.4%)
lines / branches covered                     99.5% / 98.8%
mutants killed, all / control                93.3% / 90.0%
routed cells, utilization                    110,163, 68.5%
===========================================  ==================================

The four audit checks ran out of time for func at SS while the shift
configuration shared the cores. They passed in the early sign-off of the
placed design, and the configurations now give every tool three times the
time (``patience = 3``). The record check needs a whole run with
``--record``, which has not been made. Run 23, shift configuration (``signoff/akure_mce_shift.toml``, 6 cores,
started before the patience change), as far as it had gone when this record
was written:

.. code-block:: text

   PASS  lock design size placement structure grid equiv lvs crossings bench
         coverage parasitics electrical slack (54 of 54) corners rtl power
         macros ir routing gatesim (24 of 24) drc mutants
   still running: sdc, exceptions, clocks, constrained (then goals, record)

The shift-activity IR drop is 0.81% on VDD and 0.71% on VSS at 67.5 mW,
against a limit of 3%. A separate run of the four audit checks on the func
configuration at ``patience = 3`` was also still running when this was
written.

.. image:: ir/func_VDD.png
   :height: 300

.. image:: ir/shift_VDD.png
   :height: 300

Not checked here: TT-corner hold in the test modes is in the report but was
not read, and the drc check judged 124 of the die's 620 windows, as it always
does.
