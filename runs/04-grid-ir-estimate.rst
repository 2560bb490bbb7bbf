Run 04: power grid against a static IR estimate at placement
============================================================

The grid was sized against the planned functional power of 140 mW at the typical
corner (61 mW of it in SRAMs) before any routing, with bumps alternating VDD and
VSS at a 50 um pitch as 16 um square feed points, each feeding only its own net.

===================================================================  ======  ======
grid                                                                 VDD     VSS
===================================================================  ======  ======
first grid: M8/M9 straps 1.6 um at 1.2 um spacing, bumps at 25 um    67.6%   67.2%
clock root power spread over the cells                               4.13%   4.86%
all straps actually built (pdngen drops straps closer than 2.4)      3.95%   3.07%
bump grid centred on the die                                         3.13%   3.53%
M5 at 2.7 um pitch                                                   2.55%   2.95%
M5 at 2.7 um and M7 at 5.4 um                                        2.04%   2.37%
plus four 2 um M8/M9 straps per net per bump row and column          1.67%   1.96%
===================================================================  ======  ======

Causes. The first figure came from the unbuffered clock root, which before the
tree drives 23,627 pins and carried 6.8 mW in one cell; the estimate now spreads
the power of nets with more than 500 pins over the cells. The grid tool silently
dropped one of three M9 straps at 1.0 and 1.2 um spacing, which was found by
listing the straps.

Assumptions: typical Liberty at 0.70 V, placement parasitics, each SRAM at its
planned total (4.0 or 2.5 mW), standard cells scaled by one data activity to the
rest, M8 and M9 at 8.4e-3 and 8.9e-3 kohm/um. Not included: clock-tree buffers,
hold buffers, decap, routing, and the sign-off command's own resistances. These
are estimates; the sign-off IR check needs the routed database and the workload.
