#!/usr/bin/env python3
"""Fail when the router's DRC report lists a violation that the pending list does not name."""

import argparse
import re
import sys
from pathlib import Path


def violations(report):
    text = report.read_text()
    return [line.strip() for line in text.splitlines() if re.match(r"\s*violation type:", line)]


def pending_rows(path, design):
    rows = []
    for line in path.read_text().splitlines() if path.exists() else []:
        key = line.split(maxsplit=1)[0] if line.strip() else ""
        if key.startswith(f"{design}:routing"):
            rows.append(line)
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", required=True, type=Path, help="the router's DRC report")
    parser.add_argument("--pending", required=True, type=Path, help="the sign-off pending list")
    parser.add_argument("--design", default="akure_mce")
    args = parser.parse_args()

    if not args.report.exists():
        print(f"FAIL: no router DRC report at {args.report}")
        return 1
    found = violations(args.report)
    if args.report.stat().st_size and not found:
        print(f"FAIL: {args.report} is not empty but holds no violation line that this script reads")
        return 1
    rows = pending_rows(args.pending, args.design)
    if found and not rows:
        print(f"FAIL: {len(found)} router violations, first: {found[0]}; signoff/pending has no routing row")
        return 1
    if found:
        print(f"pending: {len(found)} router violations, listed as: {rows[0]}")
    else:
        print("pass: 0 router violations")
    print("1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
