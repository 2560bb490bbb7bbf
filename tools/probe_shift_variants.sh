#!/usr/bin/env bash
# What the time of the sign-off timing audit's port search in shift mode
# follows (run 39). Runs tools/probe_port_search.tcl in openroad, one thread
# a session and all sessions side by side, on the same ports with:
#   shift      constraints/shift.sdc as written
#   nodisable  the same without its two set_disable_timing lines (the scan
#              flops' D checks and the clock gates' enable checks)
#   nogroups   the same without the three stagger group clocks and their
#              set_sense stops, so that scan_clk alone reaches every group
#   func       constraints/func.sdc, for comparison
# The two altered copies are written into OUT for this measurement alone. They
# are not constraints of the design: without the disables the timer checks D
# paths that shift does not capture, and without the group clocks it cannot
# name the checks between groups.
#
#   tools/probe_shift_variants.sh ODB SPEF OUT [PORT_INDICES]
# ODB and SPEF: the layout and the SS parasitics that a sign-off run exports
# (build/signoff/NAME/layout/final.odb, parasitics/SS.spef).
set -euo pipefail
cd "$(dirname "$0")/.."
odb=$(realpath "$1") spef=$(realpath "$2") out=$3
indices=${4:-"700 701 2200"}
mkdir -p "$out"
out=$(realpath "$out")

grep -v '^set_disable_timing' constraints/shift.sdc > "$out/shift_nodisable.sdc"
awk '/^# Stagger groups/ {skip = 1} /^# Drivers and loads/ {skip = 0} !skip' constraints/shift.sdc > "$out/shift_nogroups.sdc"
# Each copy must differ from the original by what its name says, and by no more.
[[ $(grep -c '^set_disable_timing' constraints/shift.sdc) == 2 && $(grep -c '^set_disable_timing' "$out/shift_nodisable.sdc") == 0 ]] \
    || { echo "FAIL the copy without disables is not as expected"; exit 1; }
grep -q create_generated_clock "$out/shift_nogroups.sdc" && { echo "FAIL the copy without group clocks still has one"; exit 1; }
grep -q '^port_budget' "$out/shift_nogroups.sdc" || { echo "FAIL the copy without group clocks lost the port budgets"; exit 1; }

declare -A sdc=([shift]=constraints/shift.sdc [nodisable]=$out/shift_nodisable.sdc
                [nogroups]=$out/shift_nogroups.sdc [func]=constraints/func.sdc)
pids=()
for variant in shift nodisable nogroups func; do
    ODB_IN=$odb SPEF_IN=$spef SDC_IN=${sdc[$variant]} PORT_INDICES=$indices \
        openroad -no_splash -no_init -threads 1 -exit tools/probe_port_search.tcl > "$out/$variant.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do wait "$pid" || status=1; done
for variant in shift nodisable nogroups func; do
    grep -q '^PROBE END' "$out/$variant.log" || { echo "FAIL $variant: the probe did not end (see $out/$variant.log)"; status=1; continue; }
    grep '^PROBE ' "$out/$variant.log" | grep -v '^PROBE END' | sed "s/^PROBE /$variant /"
done
exit $status
