# Akure-MCE shift-activity sign-off: the same design and layout, with power and
# IR drop taken from the scan shift run.
include = "signoff/akure_mce_common.limits.toml"

[limits]
ir_drop_pct = 3.0

[power]
mode = "shift"
workload = "test=scan_shift"
