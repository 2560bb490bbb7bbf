Run 39: the tool rows tried again, and what the shift audit's length follows
============================================================================

The sign-off command's ``tool:`` rows were tried again on another new machine
of the same kind, with the same sign-off command (1.6d) and timer (OpenROAD
26Q2) as runs 37 and 38. The run was made from a clean clone of commit
97c10a4, whose design is that of release 1.0 (commit a535371). ``make finish
routed-def`` on 8 threads rebuilt the layout from the committed files in 17
minutes (14:57 to 15:14 UTC); the routed DEF has the SHA-256
``279570a3...1283`` of runs 37 and 38, and its routed picture (``make
routed-picture``) is byte for byte ``run36-routed.png``, which therefore
stands for this run. ``make signoff`` then started at 15:41 UTC with the
threads of runs 37 and 38 (8 for the functional configuration, 6 for the
shift configuration 20 minutes later), and with the configurations of that
commit: func and capture in ``akure_mce`` at patience 5, func and shift in
``akure_mce_shift`` at patience 3.

.. image:: run36-routed.png
   :height: 300

The functional configuration
----------------------------

``akure_mce`` ended at 17:59 UTC (2 h 18 min) with run 37's verdict, and
``--record`` left ``runs/signoff.csv`` unchanged to the digit. Its func audit
took 98 minutes and its capture audit 123 on this machine:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 8050 s
   PASS  clocks       13 of 13 items passed, 8052 s
   OPEN  constrained  18 of 19 items passed, 8053 s
           fail held: 1 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]]): scan_en [open: tool: ...]
   PASS  sdc          22 of 22 items passed, 8056 s
   SIGNOFF OPEN akure_mce (not signed off): 28 passed; open: constrained; not applicable: frozen, antenna, rebuilt, levels, record

The shift configuration
-----------------------

``akure_mce_shift`` ended at 19:27 UTC (3 h 26 min) with run 37's verdict,
and again left ``runs/signoff.csv`` unchanged to the digit (shift power
67.1 mW; hold +2.2 ps). Its func audit ended; its shift audit, which started
at 16:20:53 UTC, stopped at its time-out of 180 minutes:

.. code-block:: text

   OPEN  sdc          0 of 1 items passed, 12164 s
           error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see .../timing/shift/SS/audit.log [open: tool: ...]
   OPEN  exceptions   0 of 1 items passed, 12164 s
   OPEN  clocks       0 of 1 items passed, 12164 s
   OPEN  constrained  0 of 1 items passed, 12164 s
   SIGNOFF OPEN akure_mce_shift (not signed off): 25 passed; open: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, record

The audit's table, read as the next section explains, shows how far it got.
Its first pass had reached ``link_tx_side[87]`` (port 2,031 of 3,470, about
845 of its 1,505 input searches) by 18:01 UTC and ``s_axi_rresp[1]`` (port
3,397, 1,450 input searches) by 18:56 UTC: about 6.2 s an input search
over the whole, and 5.4 s in the last hour, once the functional run had
ended. At that pace the audit's 3,010 input searches take some 4.6 to 5.2 h
on this machine.

The project's checks
--------------------

The checks that ``make signoff`` runs after the two configurations all
passed, with run 37's figures to the printed digit, and the run ended at
19:40 UTC without a failed step:

.. code-block:: text

   PASS netlist utilization: 64.1% (36,321 of 56,638 um2 core, cells as scan twins and SRAMs), target 64%
   PASS hold buffers: 6.49% of standard-cell area (13,801 named hold<N>, 1,151 of 17,735 um2), limit under 7%
   FF: step 1-0  282.7 ps with variation (at least 250) ok
   FF: step 2-1  306.0 ps with variation (at least 250) ok
   FF: step 3-2  325.7 ps with variation (at least 250) ok
   shift SS hold: 26013 endpoints, worst 665.8 ps at u_clk_rst.g_group[3].u_select/D (scan_en from 3000 ps) pass
   CLOCK TREES PASS (0 failing)
   routed: 16 passed, 0 failed
   VDD: worst 5.181 mV (0.74 % of 0.7 V) ... shift_VDD.png
   VSS: worst 5.711 mV (0.816 % of 0.7 V) ... shift_VSS.png
   49 passed, 0 failed

What a port search costs
------------------------

Each mode's audit searches once from each input bit and once to each output
bit, as the SDC stands, and then again with its path exceptions held back.
In shift that is 3,470 port bits (1,505 inputs, of which ``scan_en`` and
``scan_mode`` are held, and 1,965 outputs) a pass. The audit writes a row of
its table only for a port with a path, and in shift that is 1,981 ports (the
1,965 outputs and the 16 scan inputs); the others leave no trace until the
next row.

``tools/probe_port_search.tcl``, which now also times the search to an
output as the audit makes it, was run at SS on the layout that a sign-off
run of this commit exported (``--only slack``), one thread a session:

=====  ===================================  ==============================  =====
mode   port                                 time (ms), machine idle or      paths
                                            beside the sign-off runs
=====  ===================================  ==============================  =====
shift  ``host_in_data[404]`` (input)        4,845 idle; 5,068 to 7,528      0
shift  ``host_in_data[403]`` (input)        5,618 idle; 5,324               0
shift  ``pass_in[440]`` (input)             5,644 to 6,777                  0
func   ``host_in_data[404]`` (input)        1,212 idle; 1,214 to 1,249      2
shift  ``cache_wr_data[471]``,              21, 0, 1                        0, 2,
       ``link_tx_data[436]``,                                               2
       ``pass_out[216]`` (outputs)
func   the same outputs                     32, 0, 0                        2
=====  ===================================  ==============================  =====

A search from an input thus takes 5 to 6 s in shift on this machine, about
1.8 times what run 38's machine took (2.9 s), and a search to an output takes
milliseconds. The shift audit's length is therefore that of its 3,010 input
searches: some 5 h on this machine (above) and about 2.7 h on run 38's
(below), with a few minutes for the session's other queries.

``tools/probe_shift_variants.sh`` (new) ran the probe side by side on the
same three inputs with the shift constraints as written, with copies that
leave out their two ``set_disable_timing`` lines or their three stagger
group clocks, and with func (machine loaded by the sign-off runs). The
copies exist for this measurement alone; neither is a constraint of the
design:

==========================================  =====================  =====
constraints                                 time (ms)              paths
==========================================  =====================  =====
shift as written                            5,538  5,324  5,644    0
without the D and enable check disables     3,709  3,340  3,236    2
without the stagger group clocks            3,233  2,947  3,064    0
func                                        1,214  1,229  1,333    2
==========================================  =====================  =====

A first, unscripted pass of the same comparison, one input each (it also
tried a copy without the case analysis on the stagger select latches: 6,096
ms), gave the same picture. The time of a search follows the mode's clocks
and disabled checks, not the paths that it finds. Even the copies would leave the audit at some 2.5 h on
this machine, so no rewording of the shift constraints would bring it within
a 180-minute time-out here, and none was made.

A misreading in the record of run 38
------------------------------------

Run 38's record counted the rows of the shift audit's table as searches and
so put the audit at some 5.5 h. Rows stand only for ports with a path. At
14:01 UTC its table held 1,981 rows of the first pass, which is every port
with a path, so the first pass had ended, and 1,170 rows of the second,
which end at ``link_tx_side[70]``, port 2,013 of 3,470. By then it had made
2,348 of its 3,010 input searches in about 125 minutes (about 3.2 s each,
beside the functional run), so at that pace it would have ended at about
14:36 UTC, before its time-out at 14:52. That session stopped at 14:24 UTC,
so whether run 38's shift audit ended, and what it found, is not known.

What changed after this run
---------------------------

* The shift configuration's patience is now 4, so that each of its tools may
  take up to 4 h: enough for the shift audit on a machine like run 38's
  (about 2.7 h), and short enough that ``make signoff`` still ends within a
  working session on a machine like this one (about 5.5 h in all), where
  the shift audit then stops at its time-out. A patience that covers this
  machine (6 or more) would make the whole run longer than a session can
  wait for. The functional configuration keeps patience 5.
* The pending rows give the measured figures in place of the 5.5 h and 13 h
  estimates, which counted rows as searches or took every port's search to
  cost as much as an input's.
* ``tools/probe_port_search.tcl`` also times searches to outputs, and
  ``tools/probe_shift_variants.sh`` is new.

A trial of shift in the functional configuration
------------------------------------------------

The constrained check's remedy for ``held`` is to "add the other [[mode]]".
A copy of the configurations with a third ``[[mode]]``, shift, in
``akure_mce.toml`` (and the shift mode's clock and port entries moved into
the shared file) was run early on this layout's placed design
(``--early``, which groups the bits of a bus in the audit), and was not
committed:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 1040 s
   PASS  constrained  26 of 26 items passed, 1040 s
           note: nothing fails under the pending row early/akure_mce:constrained:held in signoff 1.6d: remove the row if its fault is mended
   PASS  sdc          31 of 31 items passed, 1047 s
   SIGNOFF PARTIAL akure_mce (not signed off): 5 passed; ...

So with shift beside func and capture the functional configuration's audit
passes on the placed design, ``held`` included. In a whole run, though, the
configuration's four audit checks would then wait on the shift audit, and on
a machine like this one a time-out in shift would leave them with no item of
any mode, as in runs 27 and 28, where the func and capture audits, which end,
go unjudged. The change was therefore not made: it waits for a whole run in
which the shift configuration's shift audit ends.
