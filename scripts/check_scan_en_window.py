#!/usr/bin/env python3
"""Hold every path from scan_en, timed in its tester window, to zero slack, one report per mode and corner."""
import argparse
import pathlib
import re
import sys

NUMBER = r"(-?[0-9]+(?:\.[0-9]+)?)"
HEADER = re.compile(r"^scan_en window in mode (\S+) at corner (\S+), earliest change (\S+) ps$")
CHECK = re.compile(rf"^scan_en (hold|setup) endpoints (\d+) worst {NUMBER} ps at (\S+)$")
EMPTY = re.compile(r"^scan_en (hold|setup) endpoints 0$")
END = re.compile(r"^End of scan_en window in mode (\S+) at corner (\S+)$")


class ReportError(Exception):
    pass


def read_report(path):
    """(mode, corner, earliest, {check: (endpoints, worst, endpoint)}) of one report."""
    try:
        lines = pathlib.Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    header = None
    checks = {}
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        match = HEADER.match(line)
        if match:
            if header is not None:
                raise ReportError(f"{where}: a second header")
            header = match.groups()
            continue
        if not line.startswith(("scan_en ", "End of scan_en")):
            continue
        if header is None:
            raise ReportError(f"{where}: result before the header")
        if END.match(line):
            if END.match(line).groups() != header[:2]:
                raise ReportError(f"{where}: end line of another mode or corner")
            ended = True
            continue
        if EMPTY.match(line):
            raise ReportError(f"{where}: no path from scan_en is timed for {EMPTY.match(line).group(1)}")
        match = CHECK.match(line)
        if not match:
            raise ReportError(f"{where}: unparsed line '{line}'")
        if match.group(1) in checks:
            raise ReportError(f"{where}: {match.group(1)} given twice")
        checks[match.group(1)] = (int(match.group(2)), float(match.group(3)), match.group(4))
    if header is None:
        raise ReportError(f"{path}: no header line")
    if not ended:
        raise ReportError(f"{path}: no end line, the run did not finish")
    for check in ("hold", "setup"):
        if check not in checks:
            raise ReportError(f"{path}: no {check} line")
    return header[0], header[1], header[2], checks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, help="a report of flow/scan_en_window.tcl")
    parser.add_argument("--min-endpoints", type=int, default=1,
                        help="fewest endpoints that each check must time")
    args = parser.parse_args()

    passed = failed = 0
    for path in args.report:
        try:
            mode, corner, earliest, checks = read_report(path)
        except ReportError as error:
            print(f"FAIL: {error}")
            failed += 1
            continue
        for check, (endpoints, worst, endpoint) in sorted(checks.items()):
            good = worst >= 0 and endpoints >= args.min_endpoints
            print(f"{mode} {corner} {check}: {endpoints} endpoints, worst {worst:.1f} ps at {endpoint} "
                  f"(scan_en from {earliest} ps) {'pass' if good else 'FAIL'}")
            passed += good
            failed += not good
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
