# What both sign-off configurations of akure_mce share: the design, its
# files, the limits beside the specification's, the SRAMs, the scan and latch
# allowances, the functional crossings and the bump feeds. Each configuration
# adds its modes with their own port limits and crossings, its patience and
# its power case.
design = "designs/akure_mce.json"

# aclk is clk divided by two with rising edges aligned
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/flow/synth/akure_mce.v"
def = "build/flow/akure_mce_final.def"
gds = "build/flow/results/asap7/akure_mce/base/6_final.gds"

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

# In func the chain ports carry nothing, and keep the tester's budget
# against scan_clk that the test modes give them.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 6.0]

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

# Latches
[[allow]]
what = "latch"
names = ["u_clk_rst.g_group*.u_select", "scan_lockup_*"]
reason = "each stagger select is a latch open only while its clocks are low, so it changes only between pulses; each lockup latch holds a chain's bit for half a cycle where the chain enters a later stagger group"

[[allow]]
what = "unread_input"
names = ["host_in_pi[32]", "host_in_pi[33]", "host_in_pi[34]", "host_in_pi[35]", "host_in_pi[36]", "host_in_pi[37]", "host_in_pi[38]", "host_in_pi[39]", "host_in_pi[40]", "host_in_pi[41]", "host_in_pi[42]", "host_in_pi[43]", "host_in_pi[44]", "host_in_pi[45]", "host_in_pi[46]", "host_in_pi[47]"]
reason = "the application tag of the protection information is not checked: the specification checks the guard and the reference tag only"

[[allow]]
what = "unread_input"
names = ["host_in_first"]
reason = "a write starts on the first beat after the previous write's last beat, so the first-beat flag carries nothing the engine needs"

[[allow]]
what = "unread_input"
names = ["s_axi_wdata[11]", "s_axi_wdata[12]", "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]", "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]", "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]", "s_axi_wdata[31]", "s_axi_wstrb[2]", "s_axi_wstrb[3]"]
reason = "no writable register field lies above bit 10, so the upper write data bits and their byte strobes are not stored"

# Planted faults
# One more register stage between the ACK's port register and host_ack_valid
[[fault]]
name = "ack_extra_stage"
patch = "tests/cases/faults/ack_extra_stage.patch"
fails = "bench:run/test=ordering"

# The slow search picks an entry that the abort ends in the same cycle
[[fault]]
name = "abort_meets_pick"
patch = "tests/cases/faults/abort_meets_pick.patch"
fails = "bench:run/test=peer_reset"

# Crossings
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "por_n", "aresetn", "failover_req"]
to = ["u_clk_rst.u_*_sync.meta"]
modes = ["func"]
reason = "outside pins, each into its own two-flop synchronizer"

# The pins also assert their resets at once. make reset-reach shows that they
# reach no flop that they do not reset, and these entries list, clock by
# clock, the flops that they may reach.
[[crossing]]
scheme = "other"
from = ["rst_n", "por_n"]
to = ["u_intake.*", "u_owt.*", "u_desc_ring.*", "u_passthru.*", "u_retire.*", "u_rx.*", "u_tx.*", "u_seq_local.*", "u_seq_peer.*", "u_mlog.*", "u_replay.*", "u_csr.core_open", "u_csr.counter", "u_csr.counter_step", "u_csr.events", "u_csr.intake_enable", "u_csr.owt_select", "u_csr.replay_command", "u_csr.retire_cmd_valid", "u_clk_rst.core_ready", "u_clk_rst.failover_start"]
modes = ["func"]
reason = "the core reset, which either pin asserts at once, is the synchronous reset of each of these flops on clk; a reset is held low for at least 16 cycles, the SDC bounds these paths to two core cycles, and only the synchronizers release it"

[[crossing]]
scheme = "other"
from = ["por_n"]
to = ["u_clk_rst.core_rst_prev", "u_clk_rst.epoch", "u_csr.aclk_toggle", "u_csr.aw_valid", "u_csr.w_valid", "u_csr.ar_valid", "u_csr.axi_state", "u_csr.request", "u_csr.request_write", "u_csr.s_axi_bvalid", "u_csr.s_axi_bresp", "u_csr.s_axi_rvalid", "u_csr.s_axi_rresp"]
modes = ["func"]
reason = "por_n asserts the power-on reset on clk and the AXI reset on aclk at once, as the synchronous reset of each of these flops; it is held low for at least 16 cycles of each clock, the SDC bounds these paths to two core cycles, and only the synchronizers release it"

[[crossing]]
scheme = "other"
from = ["rst_n", "por_n"]
to = ["u_csr.s_axi_awready", "u_csr.s_axi_arready"]
modes = ["func"]
reason = "the AXI slave's accept decision on aclk: the core reset holds both ready flops low, and the kind of access holds one of them low in every cycle, so one flop samples a fall and the access sequence follows from it"

# Power
# The SRAM settings are the functional ones. The shift clock is slower, so in
# the shift case they are a margin.
[power]
# 4.0 mW specified - 3.29 mW from Liberty (2 x 1.345 pJ x 1.175 GHz + 0.129 mW leakage)
macro_mw.fakeram_256x128 = 0.71
# fakeram_256x64: 2.5 mW specified, below the 3.29 mW that Liberty alone
# gives, so nothing is added and the macro has no entry.

# Feed points at the crossings of the M8 and M9 straps under each bump's
# pad, four a bump, from scripts/bump_sources.py on the placed DEF.
# 12 VDD and 12 VSS bumps on a die of 192.456 x 305.370 um
sources.VDD = [["M9", 19.028, 25.485], ["M9", 19.028, 21.085], ["M9", 14.628, 25.485], ["M9", 14.628, 21.085], ["M9", 19.028, 125.485], ["M9", 19.028, 121.085], ["M9", 14.628, 125.485], ["M9", 14.628, 121.085], ["M9", 19.028, 225.485], ["M9", 19.028, 221.085], ["M9", 14.628, 225.485], ["M9", 14.628, 221.085], ["M9", 69.028, 75.485], ["M9", 69.028, 71.085], ["M9", 64.628, 75.485], ["M9", 64.628, 71.085], ["M9", 69.028, 175.485], ["M9", 69.028, 171.085], ["M9", 64.628, 175.485], ["M9", 64.628, 171.085], ["M9", 69.028, 275.485], ["M9", 69.028, 271.085], ["M9", 64.628, 275.485], ["M9", 64.628, 271.085], ["M9", 119.028, 25.485], ["M9", 119.028, 21.085], ["M9", 114.628, 25.485], ["M9", 114.628, 21.085], ["M9", 119.028, 125.485], ["M9", 119.028, 121.085], ["M9", 114.628, 125.485], ["M9", 114.628, 121.085], ["M9", 119.028, 225.485], ["M9", 119.028, 221.085], ["M9", 114.628, 225.485], ["M9", 114.628, 221.085], ["M9", 169.028, 75.485], ["M9", 169.028, 71.085], ["M9", 164.628, 75.485], ["M9", 164.628, 71.085], ["M9", 169.028, 175.485], ["M9", 169.028, 171.085], ["M9", 164.628, 175.485], ["M9", 164.628, 171.085], ["M9", 169.028, 275.485], ["M9", 169.028, 271.085], ["M9", 164.628, 275.485], ["M9", 164.628, 271.085]]
sources.VSS = [["M9", 23.428, 79.885], ["M9", 23.428, 84.285], ["M9", 27.828, 79.885], ["M9", 27.828, 84.285], ["M9", 23.428, 179.885], ["M9", 23.428, 184.285], ["M9", 27.828, 179.885], ["M9", 27.828, 184.285], ["M9", 23.428, 279.885], ["M9", 23.428, 284.285], ["M9", 27.828, 279.885], ["M9", 27.828, 284.285], ["M9", 73.428, 29.885], ["M9", 73.428, 34.285], ["M9", 77.828, 29.885], ["M9", 77.828, 34.285], ["M9", 73.428, 129.885], ["M9", 73.428, 134.285], ["M9", 77.828, 129.885], ["M9", 77.828, 134.285], ["M9", 73.428, 229.885], ["M9", 73.428, 234.285], ["M9", 77.828, 229.885], ["M9", 77.828, 234.285], ["M9", 123.428, 79.885], ["M9", 123.428, 84.285], ["M9", 127.828, 79.885], ["M9", 127.828, 84.285], ["M9", 123.428, 179.885], ["M9", 123.428, 184.285], ["M9", 127.828, 179.885], ["M9", 127.828, 184.285], ["M9", 123.428, 279.885], ["M9", 123.428, 284.285], ["M9", 127.828, 279.885], ["M9", 127.828, 284.285], ["M9", 173.428, 29.885], ["M9", 173.428, 34.285], ["M9", 177.828, 29.885], ["M9", 177.828, 34.285], ["M9", 173.428, 129.885], ["M9", 173.428, 134.285], ["M9", 177.828, 129.885], ["M9", 177.828, 134.285], ["M9", 173.428, 229.885], ["M9", 173.428, 234.285], ["M9", 177.828, 229.885], ["M9", 177.828, 234.285]]
