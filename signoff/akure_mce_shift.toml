include = ["signoff/akure_mce_shift.limits.toml", "signoff/akure_mce_common.toml"]

# The shift case times shift, and func beside it so that scan_mode and
# scan_en are each timed at both values. Each mode's timing audit searches
# from every input bit alone, twice (a search to an output takes
# milliseconds). In shift a search from an input took about 3 s on run 38's
# machine and 5 to 7 s on run 39's, so the shift audit needs about 2.7 h on
# the first and some 5 h or more on the second. Patience 4 gives each tool up
# to 4 h: enough for the shift audit on the faster machine, and short enough
# that a whole run ends within a working session on the slower one, where the
# shift audit then stops at its time-out.
patience = 4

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
# clock edge, and strobes the outputs at 4 ns, which is 6 ns before the next
# edge. Shift mode only moves the chains, so the crossing check does not
# search it and it needs no crossing of its own.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 6.0]
