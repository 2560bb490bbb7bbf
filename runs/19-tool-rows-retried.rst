Run 38: the tool rows tried again on the release design
=========================================================

The sign-off command's ``tool:`` rows were tried again on a new machine of
the same kind, with the same sign-off command (1.6d) and timer (OpenROAD 26Q2)
as run 37. ``make signoff`` ran from a clean clone of commit 74eaee5, whose
design is that of release 1.0 (commit a535371; later commits change records
and documents alone), after ``.ci/run`` had passed on the same clone (every
step, 36 minutes). Threads as in run 37: 8 for the flow and the functional
configuration, 6 for the shift configuration, which started 20 minutes after
the functional one. The run started at 09:55 UTC.

The layout is rebuilt from the committed files; the routed DEF that the run
exported has the SHA-256 ``279570a3...1283``, and its routed picture
(``make routed-picture``) is byte for byte the same file as
``run36-routed.png``, so that picture stands for this run.

The functional configuration
----------------------------

``akure_mce`` ended at 12:32 UTC with the same verdict and figures as run 37.
``--record`` wrote the same ``runs/signoff.csv``, to the digit. Its audit
(sdc, exceptions, clocks, constrained) ended in 68 minutes on this machine,
against about 2 h 40 min in run 37. Excerpt of the run's log:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 4060 s
   PASS  clocks       13 of 13 items passed, 4060 s
   OPEN  constrained  18 of 19 items passed, 4061 s
           fail held: 1 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]]): scan_en [open: tool: ...]
   PASS  sdc          22 of 22 items passed, 4063 s
   figures: ... power_mw=124.07 period_ns=0.851 setup_slack_ns=0.015249 hold_slack_ns=0.002832 ...
   SIGNOFF OPEN akure_mce (not signed off): 28 passed; open: constrained; not applicable: frozen, antenna, rebuilt, levels, record

So ``akure_mce:constrained:held`` still stands: this configuration holds
``scan_en`` at 0 in both its modes, and the mode that sets it to 1 is shift,
whose audit cannot end in a run (below).

The shift-mode audit
--------------------

``tools/probe_port_search.tcl`` timed the audit's search from single input
ports again, in the sign-off command's timer, at SS on the layout that this
run's functional configuration exported, with that run's SPEF, while the run
went on beside it (so the machine was loaded):

=====  =======================================  ====================  ======
mode   ports                                    sign-off timer        paths
=====  =======================================  ====================  ======
shift  ``host_in_data[404]``, ``pass_in[440]``  2,894 ms, 2,958 ms    0, 0
func   ``host_in_data[404]``, ``pass_in[440]``  649 ms, 657 ms        2, 2
=====  =======================================  ====================  ======

Run 26 measured about 7 s in shift and about 2 s in func for searches of the
same kind on the same machine kind, so this machine is faster by about three
in func and by about 2.4 in shift. The audit makes two searches from each of
the 3,390 input bits (once with the SDC as written, once with its exceptions
held back), so the shift audit now needs some 5.5 h. The shift
configuration's shift audit started at 11:52 UTC; at 14:01 UTC its table held
3,151 of the 6,780 port searches (1,981 of the first pass and 1,170 of the
second), against a time-out of 180 minutes (patience 3), which falls at about
14:52 UTC. The audit therefore cannot end in this run either, and the four
shift-configuration rows stand as they are.

What was not done
-----------------

* The shift configuration's verdict, the project's checks after the two runs
  and the views of this run were not awaited before this record was
  committed: the session had to land before the time-out fell. The layout and
  the functional configuration's figures are run 37's, so the release
  figures in the README stay run 37's.
* A patience that lets the shift audit end (about 6 on this machine) would
  make the shift configuration's whole run about 6 h, which does not fit in a
  session with its records; it was not tried.

Correction (run 39)
-------------------

The count above is of rows of the audit's table, and the audit writes a row
only for a port with a path: 1,981 of the 3,470 port bits in shift. The
1,981 rows of the first pass therefore meant that the first pass had ended,
and the 1,170 of the second reach ``link_tx_side[70]``, port 2,013 of 3,470.
Searches to outputs take milliseconds, so the audit's length is that of its
3,010 input searches, of which 2,348 were made by 14:01 UTC: at that pace it
would have ended at about 14:36 UTC, before its time-out, and the estimate
of some 5.5 h above is wrong. The session stopped at 14:24 UTC, before the
audit's end, so its outcome is not known. ``20-shift-audit-length.rst`` has
the measurement.
