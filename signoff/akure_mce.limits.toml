# Akure-MCE functional sign-off: IR drop at the sustained full-rate 4 KiB
# mirroring workload.
include = "signoff/akure_mce_common.limits.toml"

# The specification allows 3% per rail at 1.25 times this workload's power.
# Static drop scales with current, so that is 2.4% at the power simulated here.
[limits]
ir_drop_pct = 2.4

[power]
mode = "func"
workload = "test=workload"
