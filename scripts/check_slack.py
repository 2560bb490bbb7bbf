#!/usr/bin/env python3
"""Hold the placed timing reports to zero slack, or to a row of the pending list.

Usage: check_slack.py --report FILE [--report FILE ...] --pending FILE [--design NAME]
"""
import argparse
import fnmatch
import math
import re
import sys

HEADER = re.compile(r"^Placed timing of mode (\S+) at corner (\S+)$", re.M)
WORST = re.compile(r"^worst slack (max|min) (\S+)$", re.M)
END = "End of placed timing of mode {mode} at corner {corner}"
CHECK_OF_DELAY = {"max": "setup", "min": "hold"}


class ReportError(Exception):
    pass


def read_report(path):
    """Worst slack (ps) by sign-off item, such as setup/func/SS."""
    with open(path) as handle:
        text = handle.read()
    headers = HEADER.findall(text)
    if len(headers) != 1:
        raise ReportError(f"{path}: expected one 'Placed timing of mode ... at corner ...' line, found {len(headers)}")
    mode, corner = headers[0]
    if END.format(mode=mode, corner=corner) not in text:
        raise ReportError(f"{path}: the report of {mode} at {corner} stops before its end line")
    slacks = {}
    for delay, value in WORST.findall(text):
        item = f"{CHECK_OF_DELAY[delay]}/{mode}/{corner}"
        if item in slacks:
            raise ReportError(f"{path}: two worst {CHECK_OF_DELAY[delay]} slacks")
        try:
            slack = float(value)
        except ValueError:
            slack = math.nan
        # The timer prints INF where nothing is timed.
        if not math.isfinite(slack):
            raise ReportError(f"{path}: worst {CHECK_OF_DELAY[delay]} slack '{value}' is not a number")
        slacks[item] = slack
    for check in CHECK_OF_DELAY.values():
        if f"{check}/{mode}/{corner}" not in slacks:
            raise ReportError(f"{path}: no worst {check} slack")
    return slacks


def read_pending(path):
    """Rows of the pending list as (name, check, item or None, reason)."""
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if len(fields) < 2:
                raise ReportError(f"{path}:{number}: row '{fields[0]}' has no reason")
            # A key without a colon belongs to one of the project's own scripts.
            if ":" not in fields[0]:
                continue
            parts = fields[0].split(":", 2)
            if len(parts) < 2 or not all(parts):
                raise ReportError(f"{path}:{number}: '{fields[0]}' is not NAME:CHECK or NAME:CHECK:ITEM")
            rows.append((parts[0], parts[1], parts[2] if len(parts) == 3 else None, fields[1]))
    return rows


def pending_row(rows, design, item):
    # Rows of the early sign-off cover nothing here.
    for name, check, pattern, reason in rows:
        if name.startswith("early/") or check != "slack":
            continue
        if not fnmatch.fnmatchcase(design, name):
            continue
        if pattern is None or fnmatch.fnmatchcase(item, pattern):
            return reason
    return None


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--report", action="append", required=True, help="report of make placed-timing")
    parser.add_argument("--pending", required=True, help="the sign-off pending list")
    parser.add_argument("--design", default="akure_mce", help="name of the sign-off configuration")
    args = parser.parse_args(argv)

    try:
        slacks = {}
        for path in args.report:
            for item, slack in read_report(path).items():
                if item in slacks:
                    raise ReportError(f"{path}: {item} is also in another report")
                slacks[item] = slack
        rows = read_pending(args.pending)
    except (OSError, ReportError) as error:
        print(f"FAIL: {error}")
        return 1

    passed = failed = 0
    for item, slack in sorted(slacks.items()):
        if slack >= 0:
            print(f"pass: {item} worst slack {slack:.1f} ps")
            passed += 1
            continue
        reason = pending_row(rows, args.design, item)
        if reason:
            print(f"pending: {item} worst slack {slack:.1f} ps ({reason})")
            passed += 1
        else:
            print(f"FAIL: {item} worst slack {slack:.1f} ps, and no row {args.design}:slack:{item} in {args.pending}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
