include = ["signoff/akure_mce_shift.limits.toml", "signoff/akure_mce_common.toml"]

# The shift case times shift, and func beside it so that scan_mode and
# scan_en are each timed at both values. The shift audit needs about 13 h
# and stops at its time-out. 3 h is what the func audit took in run 27 (just under 3 h,
# with three audits side by side; here it has one beside it).
patience = 3

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The stagger groups 1 to 3 have clocks of their own in shift.
[[timing.clock]]
name = "scan_group*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

# In shift the tester changes its inputs between 1 ns and 4 ns after a scan
# clock edge, and strobes the outputs at 4 ns. Shift mode only moves the
# chains, so the crossing check does not search it and it needs no crossing
# of its own.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]
