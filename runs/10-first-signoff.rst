Run 10: first whole sign-off run
================================

The sign-off command ran whole on ``signoff/akure_mce.toml`` (4 cores) over the
routed, stitched database of run 09. That database was built from the RTL before
the two four-state fixes (the reset host-ack status and AXI response codes) and
before the scan outputs were gated with ``scan_mode``, so it is one step behind
the committed RTL. The shift configuration was not run.

.. code-block:: text

   PASS  lock, size, placement, design, grid, lvs, equiv, crossings, rtl, bench,
         parasitics, macros, corners, coverage
   FAIL  structure    6 of 7 items passed
         fail unread_input: 40 unread inputs not listed under [[allow]] what = "unread_input":
              host_in_first, host_in_pi[32], host_in_pi[33], host_in_pi[34], host_in_pi[35] and 35 more
   FAIL  electrical   18 of 19 items passed
         fail port_buffers: 7 ports meet logic with no buffer or pad between: pass_in[10], pass_in[170],
              pass_in[248], pass_in[24], pass_in[259] and 2 more
   FAIL  slack        45 of 48 items passed
         fail hold/capture/SS: -0.24497 ns, aresetn to u_clk_rst.u_aresetn_sync.meta/D; 2711 of 54032 endpoints miss
         fail hold/capture/TT: -0.16663 ns, aresetn to u_clk_rst.u_aresetn_sync.meta/D; 3300 of 54032 endpoints miss
         fail hold/capture/FF: -0.13237 ns, failover_req to u_clk_rst.u_failover_sync.meta/D; 4123 of 54032 endpoints miss
   PASS  rtl          note: 128 of 81943 compare points rest on 20000 random cycles (u_intake.c1_part)

Setup and hold pass in the functional and shift modes at every corner. The
unread inputs are those the specification leaves unused (the application tag,
the first-beat flag, AXI write data and strobes above bit 10); they are now
allowed with their reasons. The capture-mode hold misses sit at the port
registers, whose inputs the test mode holds 0 ps after the undelayed scan clock
against a tree of about 450 ps, while the flow repairs hold in the functional
mode only. Seven pass-through inputs lost their port buffers. Both stand in
signoff/pending.

Not read in this record: the power, IR, DRC, clocks, sdc, constrained,
exceptions, gatesim and mutants checks of the same run, which had not finished
when this record was written.
