#!/usr/bin/env python3
"""Judge the clock-tree reports of flow/check_clocks.tcl (one a mode and corner).

Each report must be whole (MODE line first, END line last, every line read).
For each report and clock:
  - the port registers' clock arrival lies within the larger of 5% of the
    clock's period and 30 ps of the mean arrival at all its registers;
  - at the typical corner, the slew at every register clock pin is at most
    60 ps;
  - no clock port drives register clock pins with no tree between.
These are the specification's clock-tree limits for ASAP7. Exit 0 only when
every report passes.
"""

import argparse
import collections
import statistics
import sys

SHARE = 0.05
LEAST_NS = 0.030
SLEW_LIMIT_NS = 0.060


class ReportError(Exception):
    pass


def read(path):
    mode = corner = None
    clocks, sinks, port_registers, direct = {}, collections.defaultdict(dict), set(), {}
    slews = {}
    ended = False
    with open(path) as handle:
        lines = handle.read().splitlines()
    started = False
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not started:
            if words[:1] == ["MODE"]:
                if len(words) != 4 or words[2] != "CORNER":
                    raise ReportError(f"{path}:{number}: unreadable MODE line")
                mode, corner, started = words[1], words[3], True
            elif words[:1] and words[0] in ("CLOCK", "SINK", "PORT_REGISTER", "PORT_DIRECT", "END"):
                raise ReportError(f"{path}:{number}: {words[0]} before the MODE line")
            continue  # the timer's log ahead of the report
        if ended:
            raise ReportError(f"{path}:{number}: a line after END")
        try:
            if words[0] == "CLOCK" and len(words) == 3:
                clocks[words[1]] = float(words[2])
            elif words[0] == "SINK" and len(words) == 5:
                sinks[words[2]][words[1]] = float(words[3])
                slews[words[1]] = max(slews.get(words[1], 0.0), float(words[4]))
            elif words[0] == "PORT_REGISTER" and len(words) == 2:
                port_registers.add(words[1])
            elif words[0] == "PORT_DIRECT" and len(words) == 3:
                direct[words[1]] = int(words[2])
            elif words == ["END"]:
                ended = True
            elif words[0].startswith("[WARNING"):
                pass  # the timer's warnings, which the report keeps
            else:
                raise ReportError(f"{path}:{number}: unread line: {line}")
        except (ValueError, IndexError) as error:
            raise ReportError(f"{path}:{number}: unread line: {line} ({error})") from error
    if not started:
        raise ReportError(f"{path}: no MODE line")
    if not ended:
        raise ReportError(f"{path}: no END line: the report is cut short")
    if not clocks or not sinks:
        raise ReportError(f"{path}: no clock or no register clock pin in the report")
    return mode, corner, clocks, sinks, port_registers, direct, slews


def judge(path):
    """Return (lines, failures) for one report."""
    mode, corner, clocks, sinks, port_registers, direct, slews = read(path)
    lines, failures = [], 0
    for clock, pins in sorted(sinks.items()):
        if clock not in clocks:
            raise ReportError(f"{path}: sinks of clock {clock}, which has no CLOCK line")
        mean = statistics.mean(pins.values())
        bar = max(SHARE * clocks[clock], LEAST_NS)
        at_ports = [(abs(arrival - mean), pin) for pin, arrival in pins.items() if pin in port_registers]
        if at_ports:
            off, pin = max(at_ports)
            over = sum(o > bar for o, _ in at_ports)
            ok = off <= bar
            failures += not ok
            lines.append(f"{'PASS' if ok else 'FAIL'} port_skew/{mode}/{corner}/{clock}: {off * 1000:.1f} ps "
                         f"(at most {bar * 1000:.1f}), {pin} at {pins[pin]:.4f} ns, mean {mean:.4f} ns over "
                         f"{len(pins)} pins; {over} of {len(at_ports)} port registers over")
        else:
            lines.append(f"INFO port_skew/{mode}/{corner}/{clock}: no port register; mean {mean:.4f} ns over {len(pins)} pins")
    if corner == "TT":
        worst = max(slews.values())
        pin = max(slews, key=slews.get)
        over = sum(s > SLEW_LIMIT_NS for s in slews.values())
        ok = worst <= SLEW_LIMIT_NS
        failures += not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} slew/{mode}/{corner}: {worst * 1000:.1f} ps (at most "
                     f"{SLEW_LIMIT_NS * 1000:.0f}), {pin}; {over} of {len(slews)} pins over")
    for port, count in sorted(direct.items()):
        ok = count <= 1
        failures += not ok
        lines.append(f"{'PASS' if ok else 'FAIL'} tree/{mode}/{corner}/{port}: {count} register clock pins on the port's own net")
    return lines, failures


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--report", action="append", required=True, help="a report of flow/check_clocks.tcl")
    args = parser.parse_args(argv)
    failures = 0
    seen_typical = False
    for path in args.report:
        try:
            lines, failed = judge(path)
        except (OSError, ReportError) as error:
            print(f"FAIL {error}")
            failures += 1
            continue
        seen_typical |= any(line.split()[1].startswith("slew/") for line in lines if line.split()[0] in ("PASS", "FAIL"))
        failures += failed
        print("\n".join(lines))
    if not seen_typical:
        print("FAIL no report at the typical corner, so the clock slew is not judged")
        failures += 1
    print(f"CLOCK TREES {'PASS' if failures == 0 else 'FAIL'} ({failures} failing)")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
