Runs 13 to 18: test clock balance and repair on the routed wires
================================================================

Run 12 left capture hold 145 ps short at SS on 1,982 endpoints. The cause was in
the clock structure. In func the part of the tree above the four mode muxes
balances the groups, feeding group 0, whose tree is the deepest, earliest. In
the test modes the clock enters at each mode mux's test input instead, below
that balance, so each group is clocked late or early by its own insertion delay
under the mux. Group 0's mode mux had also been placed 73 um from its stagger
mux, on an unbuffered wire. The same offsets shrank the stagger step from group
0 to group 1 at the flops to 164 ps at FF, against 283 ps in the delay line.

The mode muxes and the AXI mode mux now go next to their stagger muxes before
the tree (``flow/cts.tcl``). After the tree, each group's test input gets
BUFx4 delay buffers for its shortfall against the deepest group
(``flow/post_cts.tcl``): 5, 2 and 3 buffers for groups 1 to 3 in run 13, none
for group 0 and the AXI group. Hold in capture is then repaired after the tree
as shift hold already was. What routing still takes away is repaired on the
extracted wires: a hook after detailed routing repairs func, and a session for
each test mode repairs hold, routing only the changed nets again.

.. code-block:: text

   Test clock of group 0: insertion 312.7 ps under the mux, 0 delay buffers
   Test clock of group 1: insertion 197.0 ps under the mux, 5 delay buffers
   Test clock of group 2: insertion 261.2 ps under the mux, 2 delay buffers
   Test clock of group 3: insertion 247.6 ps under the mux, 3 delay buffers
   Test clock of AXI: insertion 319.9 ps under the mux, 0 delay buffers

Run 13 was built from the floorplan at 6 threads. Runs 14 to 17 restarted from
the tree stage on its placement at 6 threads, and run 18 from global route at
8 threads. The slacks are the flow's own reports on the extracted 6_final
wires, one corner a session, in ps.

===  ==========================================  ======  ======  =====  =============  ======  ======
run  change                                      func    func    shift  capture        hold    step
                                                 setup   hold    hold   hold           buf.    1-0
                                                 SS      FF      FF     SS / FF        %       FF
===  ==========================================  ======  ======  =====  =============  ======  ======
12   (before)                                    -22.7   +12.8   +2.3   -145 / -84     6.90    163.6
13   mux placement, test clock delay buffers     +25.3   +15.9   +6.0   -16.1 / -0.8   5.83    275.7
14   capture hold pass after the tree (10 ps)    +23.9   +14.6   +6.5   +3.8 / -3.0    5.70
15   capture margin 25 ps                        +20.3   +18.3   +6.5   +20.3 / +5.5   7.20
16   margin 10, routed capture repair at +2 ps   -2.3    +14.6   +6.6   +27.3 / +16.9  6.40
17   routed repair only up to zero               +23.9   +14.6   +6.5   +11.5 / +4.9   5.70
18   buffers on the gated scan outputs           +31.2   +15.3   +6.6   +10.7 / +4.6   5.79    275.8
===  ==========================================  ======  ======  =====  =============  ======  ======

Run 15 met capture hold with a larger margin but took the hold buffers over the
7% limit, so it was dropped. In run 16 the resizer, given a hold margin above
zero, also padded every endpoint that met hold narrowly, 1,679 buffers for one
endpoint at -3.0 ps, and broke func setup; with the margin just under zero it
put in 3. Run 18 adds a buffer behind each gated scan output, which the first
whole sign-off run had found unbuffered. On run 18 the router found no violation, the scan shift simulation passed
on all 16 chains, and the layout stagger steps at FF are 275.8, 303.3 and
310.5 ps (604.3, 610.3 and 624.5 ps at SS). Since its stages ran at two
thread counts, the sign-off runs judge a clean rebuild at the default 8
threads instead (runs 20 and 22, in the next record).

Not decided here. The capture margin of 10 ps after the tree was chosen from
runs 14 and 15 only. Group 0's tree is still the deepest, and its port
registers sit 44 ps after the mean clock arrival at FF, which is why the link
receive inputs carry hold buffers.

.. image:: run18-routed.png
   :height: 300
