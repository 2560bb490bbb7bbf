#!/usr/bin/env python3
"""Find the scan_en change times at which every group takes the new mode at the next scan_clk pulse."""
import argparse
import bisect
import csv
import pathlib
import re
import sys

MODES = re.compile(r"^MODES (\S+) (\S+) (\S+) (\S+) (\S+) (clean|failed) (running|stopped) ([01])->([01]) at (\S+)$")
SCENARIOS = re.compile(r"^RESULT scenarios (\d+) failures (\d+)", re.M)


class Scenario:
    def __init__(self, match):
        self.switch = float(match.group(1))
        self.start = float(match.group(2))
        self.end = float(match.group(3))
        self.rises = [float(v) for v in match.group(4).split(",")]
        self.masks = match.group(5).split(",")
        self.clean = match.group(6) == "clean"
        self.kind = match.group(7)
        self.new_mode = int(match.group(9))
        self.violations = 0

    def last_rise(self):
        before = [rise for rise in self.rises if rise <= self.switch]
        return before[-1] if before else None

    def verdict(self):
        """ok when every pulse after the change has the new mode and every pulse before it the old one."""
        if not self.clean or len(self.masks) != len(self.rises):
            return "failed"
        if any(len(set(mask)) > 1 for mask in self.masks):
            return "mixed"
        if self.violations:
            return "latch check"
        for rise, mask in zip(self.rises, self.masks):
            wanted = self.new_mode if rise > self.switch else 1 - self.new_mode
            if mask != str(wanted) * 3:
                return "early" if rise <= self.switch else "late"
        return "ok"


def read_run(prefix, unit_ps):
    log = pathlib.Path(f"{prefix}.log")
    report = pathlib.Path(f"{prefix}.tchk")
    if not log.is_file() or not report.is_file():
        sys.exit(f"FAIL no log or timing-check report at {prefix}")
    text = log.read_text(errors="replace")
    scenarios = []
    for line in text.splitlines():
        if line.startswith("MODES "):
            match = MODES.match(line)
            if match is None:
                sys.exit(f"FAIL unparsed line in {log}: {line}")
            scenarios.append(Scenario(match))
    total = SCENARIOS.search(text)
    if total is None or int(total.group(1)) != len(scenarios):
        sys.exit(f"FAIL {log} has {len(scenarios)} scenario lines for "
                 f"{total.group(1) if total else 'no'} scenarios")

    # Latch checks, each put to the scenario that was running
    starts = [scenario.start for scenario in scenarios]
    checks = 0
    with report.open() as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if not rows.fieldnames or "t" not in rows.fieldnames or "instance" not in rows.fieldnames:
            sys.exit(f"FAIL {report} has no t and instance columns")
        for row in rows:
            if not (row["t"] or "").isdigit() or not row["instance"].endswith(".u_select"):
                sys.exit(f"FAIL unexpected row in {report}: {row}")
            checks += 1
            time = int(row["t"]) * unit_ps / 1000.0
            index = bisect.bisect_right(starts, time) - 1
            if index < 0 or time > scenarios[index].end:
                sys.exit(f"FAIL timing check at {time:.3f} ns falls outside every scenario")
            scenarios[index].violations += 1
    return scenarios, checks


def bad_spans(points):
    """Runs of bad samples, as [first bad, last bad, good before, good after, verdicts]."""
    points.sort()
    spans = []
    for index, (position, verdict) in enumerate(points):
        if verdict == "ok":
            continue
        if spans and index and points[index - 1][1] != "ok":
            spans[-1][1] = position
            spans[-1][4].add(verdict)
        else:
            spans.append([position, position, points[index - 1][0] if index else None, None, {verdict}])
    for span in spans:
        following = [position for position, verdict in points if position > span[1]]
        span[3] = following[0] if following else None
    return spans


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", action="append", required=True, metavar="NAME=PREFIX",
                        help="a run and its prefix (PREFIX.log with +trace_modes, PREFIX.tchk)")
    parser.add_argument("--check-unit-ps", type=float, default=1.0, help="time unit of the timing-check report")
    args = parser.parse_args()

    failed = 0
    after_rise = []
    before_rise = []
    for run in args.run:
        name, _, prefix = run.partition("=")
        scenarios, checks = read_run(prefix, args.check_unit_ps)
        run_failed = False
        counts = {}
        for scenario in scenarios:
            counts[scenario.verdict()] = counts.get(scenario.verdict(), 0) + 1
        print(f"{name}: {len(scenarios)} scenarios, {checks} latch timing-check reports, "
              + ", ".join(f"{verdict} {count}" for verdict, count in sorted(counts.items())))
        if counts.get("failed"):
            run_failed = True

        # A change in the first half of a gap is placed after the last rising
        # edge at the port, one in the second half before the next.
        for kind in ("running", "stopped"):
            for new_mode in (1, 0):
                points = []
                for scenario in scenarios:
                    if scenario.kind != kind or scenario.new_mode != new_mode:
                        continue
                    last = scenario.last_rise()
                    following = [rise for rise in scenario.rises if rise > scenario.switch]
                    if last is None or not following:
                        sys.exit(f"FAIL {name}: a {kind} change at {scenario.switch:.3f} ns has no pulse on one side")
                    after = scenario.switch - last
                    position = after if after < (following[0] - last) / 2 else scenario.switch - following[0]
                    points.append((round(position, 4), scenario.verdict()))
                for first, last_bad, good_before, good_after, verdicts in bad_spans(points):
                    print(f"{name}: {kind} {1 - new_mode}->{new_mode} {'/'.join(sorted(verdicts))} "
                          f"from {first:+.3f} to {last_bad:+.3f} ns, clean at "
                          + " and ".join(f"{v:+.3f}" for v in (good_before, good_after) if v is not None))
                    if good_before is None or good_after is None:
                        run_failed = True
                        print(f"FAIL {name}: a bad span reaches the end of the sweep")
                        continue
                    if last_bad >= 0.0:
                        after_rise.append(good_after)
                    if first < 0.0:
                        before_rise.append(good_before)
        failed += run_failed

    # The window is what every run leaves clean.
    start = max(after_rise, default=0.0)
    end = min(before_rise, default=0.0)
    print(f"RESULT window from {start:.3f} ns after a scan_clk rising edge to {-end:.3f} ns before the next")
    print(f"{len(args.run) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
