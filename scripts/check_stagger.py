#!/usr/bin/env python3
"""Check the stagger testbench's logs: every scenario clean and every step long enough."""
import argparse
import pathlib
import re
import sys

SCENARIOS = re.compile(r"^RESULT scenarios (\d+) failures (\d+) either_mode (\d+)$", re.M)
WIDTHS = re.compile(r"^RESULT min_high_ns (-?[0-9.]+) min_low_ns (-?[0-9.]+)$", re.M)
STEP = re.compile(r"^RESULT step (\d) ns (-?[0-9.]+) (-?[0-9.]+)$", re.M)
END = re.compile(r"^RESULT end$", re.M)


def check_run(corner, prefix, min_step_ps):
    """Returns (passed, failed, lines) for one corner's run."""
    log = pathlib.Path(f"{prefix}.log")
    status = pathlib.Path(f"{prefix}.status")
    lines = []
    if not log.is_file() or not status.is_file():
        return 0, 1, [f"FAIL {corner}: no log or exit status at {prefix}"]
    text = log.read_text(errors="replace")
    code = status.read_text().strip()
    scenarios = SCENARIOS.search(text)
    widths = WIDTHS.search(text)
    steps = {int(m.group(1)): (float(m.group(2)), float(m.group(3))) for m in STEP.finditer(text)}
    if not (scenarios and widths and END.search(text) and sorted(steps) == [1, 2, 3]):
        return 0, 1, [f"FAIL {corner}: the run did not finish (exit status {code}), see {log}"]

    total, failures, either = (int(v) for v in scenarios.groups())
    passed = total - failures
    failed = failures
    errors = len(re.findall(r"^ERROR", text, re.M))
    lines.append(f"{corner}: {total} scenarios, {failures} failed, {either} pulses within the guard, "
                 f"shortest high {widths.group(1)} ns, shortest low {widths.group(2)} ns")
    if code != "0" and failures == 0:
        failed += 1
        lines.append(f"FAIL {corner}: the simulator exited with {code} and {errors} errors")

    # Steps, measured only on pulses where all three later groups are staggered
    for group in (1, 2, 3):
        shortest, longest = (1000.0 * v for v in steps[group])
        if shortest >= min_step_ps:
            passed += 1
            verdict = "ok"
        else:
            failed += 1
            verdict = "FAIL"
        lines.append(f"{corner}: step {group} {shortest:.0f} to {longest:.0f} ps (at least {min_step_ps:.0f}) {verdict}")
    return passed, failed, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="CORNER=PREFIX",
                        help="a corner and its log prefix (PREFIX.log and PREFIX.status)")
    parser.add_argument("--min-step-ps", type=float, default=250.0)
    args = parser.parse_args()

    passed = 0
    failed = 0
    for run in args.run:
        corner, _, prefix = run.partition("=")
        run_passed, run_failed, lines = check_run(corner, prefix, args.min_step_ps)
        passed += run_passed
        failed += run_failed
        print("\n".join(lines))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
