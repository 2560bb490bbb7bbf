#!/usr/bin/env python3
"""Pass an equivalence run only when every compare point is proved and the checker exited 0."""

import argparse
import json
import sys
from pathlib import Path

SKIPPED_KINDS = ("unconnected", "no_driver", "multi_driver", "combinational_loop", "opaque_internal")
LEFT_OUT = ("one_sided", "agreed_open", "open", "broken", "cell_mismatch")


def field(report, *path):
    value = report
    for key in path:
        if not isinstance(value, dict) or key not in value:
            raise KeyError("/".join(str(step) for step in path))
        value = value[key]
    return value


def faults(report, exit_status):
    found = []
    if exit_status != 0:
        found.append(f"the checker exited {exit_status}")
    if field(report, "exit_code") != 0:
        found.append(f"the report gives exit code {field(report, 'exit_code')}")
    if field(report, "verdict") != "EQUIVALENT" or field(report, "end") != "pass":
        found.append(f"verdict {field(report, 'verdict')}, end {field(report, 'end')}: {field(report, 'why')}")
    if field(report, "budget") is not None:
        found.append(f"the {field(report, 'budget')} budget ran out")
    for reason in field(report, "reasons"):
        found.append(f"reason {reason.get('code')}: {reason.get('detail')}")

    # Compare points
    comparison = field(report, "comparison")
    comparable = field(comparison, "compare_points_comparable")
    compared = field(comparison, "compare_points_compared")
    if field(comparison, "sat_result") != "UNSAT":
        found.append(f"solver result {field(comparison, 'sat_result')}, not a proof")
    if field(comparison, "differences_found"):
        found.append(f"{field(comparison, 'differences_found')} differences")
    if compared != comparable:
        found.append(f"{comparable - compared} of {comparable} compare points not decided")
    for design in field(report, "designs"):
        role = field(design, "role")
        points = field(design, "compare_points")
        if role == "golden" and field(points, "common") != comparable:
            found.append(f"{field(points, 'common')} compare points of the golden, {comparable} comparable")
        for kind in LEFT_OUT:
            if field(points, kind):
                found.append(f"{field(points, kind)} compare points of the {role} {kind.replace('_', ' ')}")
        for kind in SKIPPED_KINDS:
            if field(points, "skipped", kind):
                found.append(f"{field(points, 'skipped', kind)} compare points of the {role} skipped ({kind})")
    if comparable == 0:
        found.append("no compare point")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path, help="the checker's JSON report")
    parser.add_argument("--exit-status", required=True, type=int, help="the checker's exit status")
    args = parser.parse_args()

    if not args.report.exists():
        print(f"FAIL: no report at {args.report} (checker exit status {args.exit_status})")
        return 1
    try:
        report = json.loads(args.report.read_text())
        found = faults(report, args.exit_status)
    except json.JSONDecodeError as error:
        print(f"FAIL: {args.report} is not JSON: {error}")
        return 1
    except (KeyError, TypeError) as error:
        print(f"FAIL: {args.report} lacks {error}")
        return 1

    wall = report.get("resources", {}).get("wall_s")
    took = f" in {wall:.0f} s" if isinstance(wall, (int, float)) else ""
    if found:
        for line in found:
            print(f"FAIL: {line}")
        return 1
    comparable = report["comparison"]["compare_points_comparable"]
    print(f"pass: {comparable} of {comparable} compare points proved{took}")
    for assumption in report.get("assumes", []):
        print(f"  assumes {assumption}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
