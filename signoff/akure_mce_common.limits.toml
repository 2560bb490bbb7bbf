# Akure-MCE limits shared by the functional and the shift-activity sign-off
# configurations. Every figure is the specification's: core clock 1.175 GHz at
# SS 0.63 V 100 C, hold also at FF, 5% OCV (the command's default derate),
# 25 ps setup and 8 ps hold uncertainty, signals on M1 to M7 only.

kind = "block"
kit = "asap7"

# The planned size is about 82,000 cells at 64 open-write entries. This value is
# a ceiling at twice that estimate, since synthesis settings alone move the count
# by half.
cells = 164000

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.851
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.702
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "scan_clk"
modes = ["shift", "capture"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# Port budgets, functional mode
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 0.340]
output_ns = [0.0, 0.340]

[[timing.port]]
name = "cache_*"
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# The switch is far, so the link keeps only 386 ps of the cycle inside.
[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 0.465]
output_ns = [0.0, 0.465]

[[timing.port]]
name = "pass_*"
modes = ["func"]
input_ns = [0.0, 0.300]
output_ns = [0.0, 0.300]

# AXI4-Lite takes 850 ps of its own 1,702 ps clock.
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

[routing]
top_layer = "M7"

# One 512-bit beat per cycle, sustained, printed by the workload run as
# FIGURE intake_beats_per_cycle over its steady-state window.
[[goal]]
figure = "bench_intake_beats_per_cycle"
min = 1.0

# The outline frozen with the RTL: cells and SRAMs of the frozen netlist at 64%
# utilization, 1.6:1, die 192.456 x 305.370 um.
[[goal]]
figure = "die_area_um2"
max = 58771
