include = ["signoff/akure_mce.limits.toml", "signoff/akure_mce_common.toml"]

# The functional case times func and capture. Each audit of the routed
# design searches from every port bit in turn, which took just under 3 h in
# func and about 3.5 h in capture with both running side by side on 8
# threads (run 27), and 98 and 123 minutes in run 39, so each tool may take
# up to 5 h.
patience = 5

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# In capture the tester changes its inputs between 1 ns and 4 ns after a scan
# clock edge, and strobes the outputs at 4 ns, which is 6 ns before the next
# edge.
[[timing.port]]
name = "*"
modes = ["capture"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 6.0]

[[crossing]]
scheme = "other"
from = ["rst_n", "por_n", "aresetn", "failover_req"]
modes = ["capture"]
reason = "in the test modes the resets bypass their synchronizers and the tester drives them and failover_req in step with scan_clk"
