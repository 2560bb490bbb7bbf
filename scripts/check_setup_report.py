#!/usr/bin/env python3
"""Fail on any finding of the timer's setup check, except inputs that a mode leaves idle and that have no delay."""
import argparse
import pathlib
import re
import sys

HEADER = re.compile(r"^Setup check of mode (\S+) at corner (\S+)$")
END = re.compile(r"^End of setup check of mode (\S+) at corner (\S+)$")
FINDING = re.compile(r"^Warning: (?:There (?:are|is) (\d+) )?(.*?)\.?$")
MISSING_INPUT = "input ports missing set_input_delay"


class ReportError(Exception):
    pass


def read_report(path):
    """(mode, corner, [(finding, [names])]) of one report."""
    try:
        lines = pathlib.Path(path).read_text(errors="replace").splitlines()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")
    header = None
    findings = []
    ended = False
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if HEADER.match(line):
            if header is not None:
                raise ReportError(f"{where}: a second header")
            header = HEADER.match(line).groups()
            continue
        if header is None or ended:
            continue
        if END.match(line):
            if END.match(line).groups() != header:
                raise ReportError(f"{where}: end line of another mode or corner")
            ended = True
        elif line.startswith("Warning:") or line.startswith("Error"):
            match = FINDING.match(line)
            findings.append([match.group(2) if match else line, []])
        elif line.startswith("  ") and findings:
            findings[-1][1].append(line.strip())
        elif line.startswith("[WARNING") or line.startswith("[INFO"):
            continue
        elif line.strip():
            raise ReportError(f"{where}: unparsed line '{line}'")
    if header is None:
        raise ReportError(f"{path}: no header line")
    if not ended:
        raise ReportError(f"{path}: no end line, the run did not finish")
    return header[0], header[1], findings


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--report", action="append", required=True, help="a report of flow/check_setup.tcl")
    parser.add_argument("--idle-input", action="append", default=[],
                        help="an input that the mode leaves idle and may have no delay")
    args = parser.parse_args()

    failed = 0
    for path in args.report:
        try:
            mode, corner, findings = read_report(path)
        except ReportError as error:
            print(f"FAIL: {error}")
            failed += 1
            continue
        bad = []
        for finding, names in findings:
            if finding == MISSING_INPUT and names and set(names) <= set(args.idle_input):
                print(f"{mode} {corner}: {finding}: {' '.join(names)} (idle in this mode)")
                continue
            bad.append(f"{finding}: {' '.join(names[:5])}{' ...' if len(names) > 5 else ''}")
        for text in bad:
            print(f"{mode} {corner}: FAIL {text}")
        if not bad:
            print(f"{mode} {corner}: pass")
        failed += bool(bad)
    print(f"{len(args.report) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
