Run 07: placement of the sized design
=====================================

Full rebuild from the committed RTL into an empty build folder: synthesis,
floorplan, grid, scan-flop swap, placement, the placed DEF, the picture, the timing
and IR estimates, the early sign-off and equivalence.

=========================  ==========================================
figure                     value
=========================  ==========================================
synthesized cells          84,863 (25,970 registers), 33,910 um2
SRAM area                  20,639 um2 (16 macros)
standard-cell Vt mix       LVT 3.2%, RVT 93.3%, SLVT 3.5%
core                       188.14 x 301.05 um (1.600:1)
die                        192.456 x 305.370 um
utilization                60.6% at the floorplan, 66.2% placed
scan flops swapped         25,966
taps                       10,533 in 4,633 row segments
setup at SS, func          WNS -39.5 ps, TNS -2,403 ps, 126 endpoints
hold at SS / FF            +19.0 ps / -12.1 ps (before hold repair)
IR estimate at 142 mW      VDD 1.58%, VSS 1.63% (limit 2.4%)
early sign-off             SIGNOFF PARTIAL, nothing failed
equivalence                proved, 37 s
floorplan targets          8 of 8
=========================  ==========================================

.. image:: r17-placed.png
   :width: 300

Early sign-off lines:

.. code-block:: text

   lock, placement (taps), exceptions passed; sdc 31 of 31; constrained 26 of 26
   60,022 timed endpoints, 13 exceptions, 12,878 excepted endpoints (the reset tree)
   note: the false paths on scan_in and scan_out match no path until the chains are stitched

The IR estimate first read 2.56% on VDD: the narrower die fitted only three bump
columns under the old rule (first pad at half a pitch plus half the remainder). The
grid and the feed points now fit as many columns and rows as keep each outer pad
centre 20 um inside the die, 4 x 6 bumps. Assumptions are those of run 04, with the
SRAMs at the sign-off totals (62.6 mW). The equivalence job first gave no verdict;
the reference held unknowns from reads past the ends of the 42-entry arrays and
from case statements without a matching item, which the job now takes as free.
Not run at this stage: the sign-off command's own power, IR, routing and decks.
