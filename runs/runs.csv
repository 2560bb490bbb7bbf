run,record,rtl,stage reached,setup WNS ps (SS),setup TNS ps,hold worst ps (FF),overflow,router DRC,cells,area um2,note
01,01-first-synthesis.rst,64 entries,synthesis,-339 (estimate),,,,,104600,37047,clock relaxed by one out-of-reach loop
02,02-first-floorplan.rst,64 entries,placement (failed),,,,,,104600,37047,macro script and blockage faults
03a,03-synthesis-effort.rst,64 entries,placement,-174.5,-9606,,,,103906,37179,medium effort
03b,03-synthesis-effort.rst,64 entries,placement,-106.0,-3782,-10.7,,,103982,37198,high effort
04,04-grid-ir-estimate.rst,64 entries,placement,,,,,,103982,37198,IR estimate 67.6% to 1.96%
05,05-sizing.rst,42 entries,synthesis,met (estimate),,,,,82661,33632,OWT_ENTRIES = 42
06a,06-placed-timing.rst,42 entries,placement,-93.0,-3696,,,,82581,,
06b,06-placed-timing.rst,42 entries,placement,-62.6,-148,,,,84349,,
06c,06-placed-timing.rst,42 entries,placement,-39.5,-2403,-12.1,,,84863,33910,
07,07-placement.rst,42 entries,placement,-39.5,-2403,-12.1,,,84863,33910,IR estimate 1.58%/1.63%
08,08-first-route.rst,42 entries,GDS,+15.8,0,+0.8,none over real capacity,0,107196,38509,first route; 8594 hold buffers
09,09-scan-stitch.rst,42 entries,GDS,+6.8,0,+6.8,,0,117318,,16 chains; hold buffers 8.98%
10,10-first-signoff.rst,42 entries,sign-off,func and shift pass,,capture -245 (SS),,0,,,first whole sign-off run (partial)
11,12-test-mode-hold.rst,42 entries (05310d3),GDS,-2.1,,-8.5,,0,,,CI rebuild with the stitched chains and the four-state fixes
12,12-test-mode-hold.rst,42 entries (frozen),GDS,-22.7,,+12.8,,0,,,shift hold pass; hold buffers 6.90%; capture -145 SS
13,13-test-clock-balance.rst,42 entries (frozen),GDS,+25.3,,+15.9,,0,,,test clock balanced; capture -16.1 SS
14,13-test-clock-balance.rst,42 entries (frozen),GDS,+23.9,,+14.6,,0,,,capture hold pass; capture -3.0 FF
15,13-test-clock-balance.rst,42 entries (frozen),GDS,+20.3,,+18.3,,0,,,capture margin 25; hold buffers 7.20% (dropped)
16,13-test-clock-balance.rst,42 entries (frozen),GDS,-2.3,,+14.6,,0,,,routed capture repair padded 1679 buffers
17,13-test-clock-balance.rst,42 entries (frozen),GDS,+23.9,,+14.6,,0,,,routed repair up to zero; hold buffers 5.70%
18,13-test-clock-balance.rst,42 entries (frozen),GDS,+31.2,0,+15.3,,0,,,scan outputs buffered; stages at 6 and 8 threads
20,14-signoff.rst,42 entries (frozen),GDS,+31.3,0,+15.0,,0,110289,,clean rebuild at 8 threads; scan output buffers at their pins
21,14-signoff.rst,42 entries (frozen),GDS,-0.4,,+15.4,,0,116925,,layout SDC without default arcs; hold buffers 8.73% (dropped)
22,14-signoff.rst,42 entries (frozen),GDS,+22.4,0,+12.4,,0,110163,,run 20 tree stage with the final mode SDCs; reproduced by CI
23,14-signoff.rst,42 entries (frozen),sign-off,+20.6,,+4.8 (shift),,0,110163,,whole runs of both configurations on run 22; audit checks out of time
24,15-signoff-record.rst,42 entries (frozen),sign-off,+20.6,,+4.8 (shift),,0,110163,,whole runs of both configurations on run 22 with --record; shift-mode audit out of time
25,15-signoff-record.rst,42 entries (frozen),GDS,+17.8,0,+1.9 (shift),,0,113528,,delay buffers kept from repair (L3 trial); AXI offset unchanged at SS; hold buffers 7.11% (dropped)
26,16-whole-runs.rst,42 entries (frozen),sign-off,,,,,0,110163,,port search timed in both timers on run 22; whole func run stopped by the machine's shutdown (no verdict)
27,16-whole-runs.rst,42 entries (frozen),sign-off,+20.6,,+4.8 (shift),,0,110163,,whole func configuration on run 22 rebuilt (signoff 1.6d); SIGNOFF OPEN; shift-mode audit out of time
28,16-whole-runs.rst,42 entries (frozen),sign-off,+20.6,,+4.8 (shift),,0,110163,,whole shift configuration on run 22 rebuilt (signoff 1.6d); SIGNOFF OPEN; shift-mode audit out of time
29,17-closure.rst,42 entries (ten-cell steps),GDS,,,,,,,,ten-cell delay lines; repair removed 10 of 13 test clock delay buffers; first step 209.7 ps at FF with variation (fails 250)
30,17-closure.rst,42 entries (ten-cell steps),GDS,+13.1,0,+5.5 (shift),29 edges (free tracks),0,113843,,test clock delay buffers kept; steps 279/324/328 ps at FF with variation; hold buffers 7.84% (over 7%)
33,17-closure.rst,42 entries (ten-cell steps),GDS,,,,,,,,func hold margin 8 ps and capture margin 5 ps; 18443 hold buffers against 17103 (dropped)
34,17-closure.rst,42 entries (release-selection fix),GDS,+19.5,0,+2.2 (capture),30 edges (free tracks),0,111943,,slow search leaves out aborted entries (review M6); steps 282/306/325 ps at FF with variation; hold buffers 6.49%
31,17-closure.rst,42 entries (ten-cell steps),sign-off,+17.2,,+9.0 (capture),,0,113843,,"functional configuration whole on run 30 (func and capture; audits ended); SIGNOFF FAIL: faults (patch wording), constrained open (held scan_en, tool row)"
35,17-closure.rst,42 entries (release-selection fix),sign-off (part),,,,,0,111943,,--only on run 34: slack 36/36 and LVS pass; electrical fails 6 pins over 320 ps slew at SS on the scan_mode port buffer net
36,17-closure.rst,42 entries (release-selection fix),GDS,+15.7,0,+2.6 (capture),26 edges (free tracks),0,111941,,BUFx4 port buffer for inputs with more than 8 loads (scan_mode); sign-off electrical passes; steps 283/306/326 ps at FF with variation
32,17-closure.rst,42 entries (ten-cell steps),sign-off,+17.2,,+6.3 (shift),,0,113843,,shift configuration whole on run 30 (func and shift); SIGNOFF FAIL: faults (patch wording); the four audit checks open as tool rows (shift audit out of time)
37,18-release.rst,42 entries (release-selection fix),sign-off (release),+15.2,0,+2.2 (shift),,0,111941,,make signoff from a clean checkout of a535371: rebuilt run 36's layout; akure_mce SIGNOFF OPEN (28 pass; constrained:held tool row); akure_mce_shift SIGNOFF OPEN (25 pass; four shift-audit tool rows)
38,19-tool-rows-retried.rst,42 entries (release-selection fix),sign-off (retry),+15.2,0,+2.8 (capture),,0,111941,,make signoff from a clean clone of 74eaee5 on a new machine: same layout and akure_mce figures as run 37; akure_mce SIGNOFF OPEN (constrained:held tool row); shift audit put at about 5.5 h (a misreading: about 2.7 h there by run 39) and not awaited
39,20-shift-audit-length.rst,42 entries (release-selection fix),sign-off (retry),+15.2,0,+2.2 (shift),,0,111941,,make signoff from a clean clone of 97c10a4 on another new machine: same layout and figures as run 37; akure_mce SIGNOFF OPEN (constrained:held tool row); akure_mce_shift SIGNOFF OPEN (shift audit out of time at 180 min); shift audit measured at about 5 h here and 2.7 h on run 38 machine
40,21-functional-fixes.rst,42 entries (F1 to F7 mended),GDS,+7.6,0,+1.7 (func),,0,112522,,first layout of the corrected RTL; sign-off electrical failed (3 port buffers taken out at global route; scan_mode slew 0.397 ns); port buffers put back on the routed wires
41,21-functional-fixes.rst,42 entries (F1 to F7 mended),sign-off (stopped),+18.2,,,,0,112522,,bench did not build in the sign-off simulator (nested loop index); stopped
42,21-functional-fixes.rst,42 entries (F1 to F7 mended),sign-off (stopped),+18.2,,+4.0 (shift),,0,112522,,gatesim test=axi_reset failed from random starts (bench AXI model at power-on); stopped
43,21-functional-fixes.rst,42 entries (F1 to F7 mended),sign-off,+18.2,0,+4.0 (shift),,0,112522,,clean clone of feb8945; akure_mce SIGNOFF OPEN (28 pass; constrained:held tool row); akure_mce_shift SIGNOFF PARTIAL (25 pass; four audit checks left out)
44,22-reset-reach.rst,42 entries (F9 mended),sign-off,+41.4,0,+3.9 (shift),,0,113913,,clean clone of 9574971; akure_mce SIGNOFF OPEN (28 pass; constrained:held tool row); akure_mce_shift SIGNOFF PARTIAL (25 pass; four audit checks left out); make reset-reach fails on feb8945 and passes
