#!/usr/bin/env python3
"""Check the stagger steps at the flops of the routed layout, one report per corner.

A step is taken with on-chip variation against it: the early mean arrival of
the later group's flops less the late mean arrival of the earlier group's,
plus the common path credit (late less early arrival at the last pin that the
two clocks share), as the timer's common path pessimism removal gives it.
The step between the plain late means and the tightest edge gap are printed
for information."""
import argparse
import math
import pathlib
import re
import sys

GROUPS = ("0", "1", "2", "3", "axi")
NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
CORNER = re.compile(r"^RESULT corner (\S+) database (\S+)$")
GROUP = re.compile(rf"^RESULT group (\S+) flops (\d+) mean_ps {NUMBER} min_ps {NUMBER} max_ps {NUMBER} "
                   rf"early_mean_ps {NUMBER} early_min_ps {NUMBER}$")
COMMON = re.compile(rf"^RESULT common ([123]) late_ps {NUMBER} early_ps {NUMBER} pin (\S+)$")
END = "RESULT end"


class ReportError(Exception):
    pass


def read_report(path, corner):
    """Database name, {group: (flops, mean, min, max, early_mean, early_min)} and
    {step: (late, early)} at the common pin of one report."""
    try:
        lines = pathlib.Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    database = None
    groups = {}
    commons = {}
    ended = False
    for number, line in enumerate(lines, 1):
        if not line.startswith("RESULT"):
            continue
        where = f"{path}:{number}"
        if ended:
            raise ReportError(f"{where}: result after 'RESULT end'")
        if line == END:
            ended = True
            continue
        match = CORNER.match(line)
        if match:
            if database is not None:
                raise ReportError(f"{where}: a second corner line")
            if match.group(1) != corner:
                raise ReportError(f"{where}: the report is of corner {match.group(1)}, not {corner}")
            database = match.group(2)
            continue
        match = COMMON.match(line)
        if match:
            step = int(match.group(1))
            if step in commons:
                raise ReportError(f"{where}: common point of step {step} given twice")
            late, early = float(match.group(2)), float(match.group(3))
            if not (math.isfinite(late) and math.isfinite(early)) or early > late:
                raise ReportError(f"{where}: common point of step {step} has no arrival, or an early one after the late")
            commons[step] = (late, early)
            continue
        match = GROUP.match(line)
        if not match or match.group(1) not in GROUPS:
            raise ReportError(f"{where}: unparsed line '{line}'")
        group = match.group(1)
        if group in groups:
            raise ReportError(f"{where}: group {group} given twice")
        flops = int(match.group(2))
        times = tuple(float(value) for value in match.groups()[2:])
        if flops == 0 or not all(math.isfinite(value) for value in times):
            raise ReportError(f"{where}: group {group} has no flops or no arrival")
        groups[group] = (flops, *times)
    if not ended:
        raise ReportError(f"{path}: no 'RESULT end', the run stopped early")
    if database is None:
        raise ReportError(f"{path}: no corner line")
    missing = [group for group in GROUPS if group not in groups]
    if missing:
        raise ReportError(f"{path}: no line for group {', '.join(missing)}")
    absent = [str(step) for step in (1, 2, 3) if step not in commons]
    if absent:
        raise ReportError(f"{path}: no common point line for step {', '.join(absent)}")
    return database, groups, commons


def check_corner(corner, path, min_step_ps):
    """Returns (passed, failed, lines) for one corner's report."""
    try:
        database, groups, commons = read_report(path, corner)
    except ReportError as error:
        return 0, 1, [f"FAIL {corner}: {error}"]

    lines = [f"{corner}: {database}"]
    for group in GROUPS:
        flops, mean, earliest, latest, _, _ = groups[group]
        lines.append(f"{corner}: group {group:3} {flops:5d} flops, mean {mean:7.1f} ps, spread {latest - earliest:5.1f} ps")
    offset = groups["axi"][1] - groups["0"][1]
    lines.append(f"{corner}: AXI group mean {offset:+.1f} ps from group 0 (information)")

    # Steps with on-chip variation against them, between group means
    passed = 0
    failed = 0
    for group in (1, 2, 3):
        later, earlier = groups[str(group)], groups[str(group - 1)]
        late_common, early_common = commons[group]
        credit = late_common - early_common
        step = later[4] - earlier[1] + credit
        if step >= min_step_ps:
            passed += 1
            verdict = "ok"
        else:
            failed += 1
            verdict = "FAIL"
        plain = later[1] - earlier[1]
        gap = later[5] - earlier[3] + credit
        lines.append(f"{corner}: step {group}-{group - 1} {step:6.1f} ps with variation (at least {min_step_ps:.0f}) {verdict}; "
                     f"common path credit {credit:5.1f} ps, late means {plain:6.1f} ps, tightest edge gap {gap:6.1f} ps (information)")
    return passed, failed, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, metavar="CORNER=PATH",
                        help="a corner (FF, SS) and the report of that corner")
    parser.add_argument("--min-step-ps", type=float, default=250.0)
    args = parser.parse_args()

    passed = 0
    failed = 0
    for report in args.report:
        corner, _, path = report.partition("=")
        if not corner or not path:
            corner_passed, corner_failed, lines = 0, 1, [f"FAIL: '{report}' is not CORNER=PATH"]
        else:
            corner_passed, corner_failed, lines = check_corner(corner, path, args.min_step_ps)
        passed += corner_passed
        failed += corner_failed
        print("\n".join(lines))
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
