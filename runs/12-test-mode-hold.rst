Run 12: shift hold in its own pass, port buffers and RTL freeze
===============================================================

The CI rebuild at commit ac89fe0 failed its routed slack step with -3,780 ps of
setup and -340 ps of hold. The cause was the timer, not the layout: the func
constraints then gave the scan inputs a 4 ns budget against scan_clk, and the
timer still checked SI at every scan flop through the check arcs that carry no
condition, although scan_en is 0 in func. The func and capture constraints now
turn those default arcs off, as the shift constraints already did, and the same
database then read -1.8 ps of setup at SS and -8.5 ps of hold at FF again.

The layout constraints no longer leave scan_en free. It is held at 0 on the SE
pins, so the functional repair stops padding SI paths, and shift hold is
repaired after the tree in a session of its own against the shift constraints.
The stagger group script now traces port registers through logic, as the target
check does, so the pass-through registers behind their reset gate join group 0.
Every data input that meets logic directly gets its buffer back before global
route. In the test modes the tester changes its inputs no earlier than 1 ns
after a scan clock edge, which takes the capture misses at the port registers
away. The RTL is frozen with this commit.

===========================================  =================  =================
figure                                       run 09 (ea73270)   run 12
===========================================  =================  =================
hold buffers, share of cell area             8.98%              6.90%
port registers on group 0                    3,076 of 3,393     3,391 of 3,391
func setup at SS / hold at FF                +6.8 / +6.8 ps     -22.7 / +12.8 ps
shift hold at FF / SS                        +8.6 / +1.1 ps     +2.3 / +10.2 ps
capture hold at SS (sign-off, run 10)        -245 ps            -145 ps
placed utilization                           not measured       65.9%
===========================================  =================  =================

Open after this run. Func setup misses by 22.7 ps at SS on link_rx port
registers that carry seven hold buffers, and capture hold misses by 145 ps at
SS on 1,982 endpoints. The capture misses come from the clock structure: the
tree above the mode muxes balances the groups in func, but in the test modes
the clock enters at each mode mux, below that balance, and group 0's mode mux
had been placed 73 um from its stagger mux. Run 13 takes this up. The layout
stagger steps were not measured in this run.
