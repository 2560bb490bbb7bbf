Run 08: first clock tree, routing and GDS
=========================================

The placed design of run 07 was taken through the clock tree, global and detailed
routing, fill and the GDS merge. The whole run from macro placement takes about
7 minutes on 8 threads (clock tree 89 s and 2.2 GB, global route 58 s, detailed
route 48 s and 2.5 GB).

Clock tree. The tree builder did not relate the aclk tree to clk, because aclk is
generated on its own port, and built it 245 ps early (log excerpts, section Run 08):

============  ===================  ========  ============================
clock         latency (ps)         skew      largest slew at a register
============  ===================  ========  ============================
clk           428.3 to 449.5       21.2 ps   43.4 ps
aclk          193.1 to 194.4       1.2 ps
============  ===================  ========  ============================

Hold before repair was then -199 ps at u_csr. The post-tree hook now puts delay
buffers ahead of the aclk root until its mean arrival matches clk's (12 buffers).
The SRAM clock pins come off before the tree and go onto the register tree after
it, each beside its nearest register leaf; in one run that leaf drove clock gates,
which the builder clocks about 215 ps early, and one SRAM arrived 130 ps early, so
clock gates are no longer candidates. A trial with buffers every 60 um made the
tree longer (521 to 539 ps) and was dropped.

Routing. On the floorplan of run 07 the router left four M4 spacing violations:

.. code-block:: text

   Metal Spacing on M4, srcs u_staging.g_lane[0].g_bank[1] and g_lane[1].g_bank[0], (52.144,207.12)-(52.164,291.12)
   (also lanes 1/2, lanes 2/3 and u_mlog.g_bank[1]/[2])

Back-to-back SRAMs stood 0.02 um apart (16.72 um is 309.6 sites and both places
snapped down) against an M4 spacing of 0.024 um. The floorplan script now moves
the western SRAM of any such pair west by whole sites until the gap clears M4's
spacing, read from the technology. The routed design then has no router violation
and no antenna violation.

=======================================  ==========================================
figure                                   value
=======================================  ==========================================
setup at SS, func, extracted             +15.8 ps (u_rx.port_msg[72]), TNS 0
hold at SS / FF, func, extracted         +9.3 ps / +0.8 ps (u_passthru, pass_in)
clock latency, skew (clk, SS)            450.4 to 463.3 ps, 12.9 ps
router violations, antenna violations    0, 0
global-route overflow                    none over real capacity; 12 gcell edges
                                         one track over the 0.75 adjusted capacity,
                                         in the north strip above staging
cells without taps and fill              107,196 (84,863 synthesized)
hold buffers                             8,594 (6,766 at the tree, 1,828 at global route)
design area, utilization                 38,509 um2, 68%
=======================================  ==========================================

.. image:: r18-routed.png
   :width: 300

Most hold buffers sit on port paths: every directly registered input has a
minimum delay of 0 counted from the mean clock arrival, and with 5% derates on a
300 to 440 ps tree each needs 45 to 60 ps (2,744 buffers on host_in alone). The
functional timing above also showed the group-0 stagger select latch checked
against its clock mux at -163 ps, since the timer cannot carry scan_en's 0 through
the latch; the functional constraints now hold the selects at 0 by case analysis,
as the capture constraints already did.

Not run in this record: the sign-off command on the routed database, scan
stitching (the chains are still open), hold repair after detailed routing, and
the hold-buffer share of cell area.
