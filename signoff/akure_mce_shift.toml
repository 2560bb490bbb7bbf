include = "signoff/akure_mce_shift.limits.toml"
design = "designs/akure_mce.json"

# aclk is clk divided by two with rising edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/synth/akure_mce.v"
def = "build/flow/results/asap7/akure_mce/base/6_final.def"
gds = "build/flow/results/asap7/akure_mce/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# Clocks and ports beside the specification's
# scan_clk also clocks the stagger select latches in functional mode.
[[timing.clock]]
name = "scan_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# The replay port and failover_active take the cache port's budget.
[[timing.port]]
name = "replay_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name = "failover_active"
modes = ["func"]
output_ns = [0.0, 0.380]

# In the test modes the tester drives and strobes every port at 4 ns of
# the 10 ns scan clock.
[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 3

# SRAMs
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after placement"

# Crossings
[[crossing]]
scheme = "other"
from = ["rst_n", "por_n", "aresetn", "failover_req"]
modes = ["shift", "capture"]
reason = "in the test modes the resets bypass their synchronizers and the tester drives them and failover_req in step with scan_clk"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "por_n", "aresetn", "failover_req"]
modes = ["func"]
reason = "outside pins, each into its own two-flop synchronizer"

# Power
# Feed points on the M9 straps under each bump, from scripts/bump_sources.py
# on the placed DEF.
[power]
# 12 VDD and 12 VSS bumps on a die of 203.634 x 323.460 um
sources.VDD = [["M9", 24.617, 36.73], ["M9", 20.217, 36.73], ["M9", 24.617, 136.73], ["M9", 20.217, 136.73], ["M9", 24.617, 236.73], ["M9", 20.217, 236.73], ["M9", 74.617, 86.73], ["M9", 70.217, 86.73], ["M9", 74.617, 186.73], ["M9", 70.217, 186.73], ["M9", 74.617, 286.73], ["M9", 70.217, 286.73], ["M9", 124.617, 36.73], ["M9", 120.217, 36.73], ["M9", 124.617, 136.73], ["M9", 120.217, 136.73], ["M9", 124.617, 236.73], ["M9", 120.217, 236.73], ["M9", 174.617, 86.73], ["M9", 170.217, 86.73], ["M9", 174.617, 186.73], ["M9", 170.217, 186.73], ["M9", 174.617, 286.73], ["M9", 170.217, 286.73]]
sources.VSS = [["M9", 29.017, 86.73], ["M9", 33.417, 86.73], ["M9", 29.017, 186.73], ["M9", 33.417, 186.73], ["M9", 29.017, 286.73], ["M9", 33.417, 286.73], ["M9", 79.017, 36.73], ["M9", 83.417, 36.73], ["M9", 79.017, 136.73], ["M9", 83.417, 136.73], ["M9", 79.017, 236.73], ["M9", 83.417, 236.73], ["M9", 129.017, 86.73], ["M9", 133.417, 86.73], ["M9", 129.017, 186.73], ["M9", 133.417, 186.73], ["M9", 129.017, 286.73], ["M9", 133.417, 286.73], ["M9", 179.017, 36.73], ["M9", 183.417, 36.73], ["M9", 179.017, 136.73], ["M9", 183.417, 136.73], ["M9", 179.017, 236.73], ["M9", 183.417, 236.73]]
