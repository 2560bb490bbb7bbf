Run 03: synthesis effort against placed timing
==============================================

The same RTL was synthesized at medium and high effort and placed. A make rule
had kept an older netlist in the layout, so the figures of the placements before
this run belong to an older netlist; the rule now rebuilds the layout's netlist
database whenever the netlist or the flow SDC changes.

===================  =======  ========  ==============  ==========  ==========  =========
synthesis            cells    area um2  tool estimate   placed WNS  placed TNS  failing
===================  =======  ========  ==============  ==========  ==========  =========
medium (default)     103,906  37,179    -59 ps          -174.5 ps   -9,606 ps   407
high, 1.15 derate    102,757  37,157    -89 ps          -454 ps     n/a         n/a
high                 103,982  37,198    +2 ps           -106.0 ps   -3,782 ps   119
===================  =======  ========  ==============  ==========  ==========  =========

The extra late derate made synthesis call the clock out of reach and build small
again. The synthesis script now uses high effort (87 s, 1.85 GB). The remaining
failures of the high-effort run were in the transmit's cache port (-106 ps: the
cache_wr_ready input enabled about 1,100 flops), the table's range compare
(-47.8 ps) and the release search (-31.8 ps).

Fix that followed: cache_wr_ready drives only the valid flops and the enable of a
clock gate over the port's data flops.
