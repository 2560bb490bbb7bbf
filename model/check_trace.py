#!/usr/bin/env python3
"""Check a testbench +trace log of akure_mce against the reference model."""

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import mce_model  # noqa: E402

# field layouts: (name, hex digits) or (name, allowed words)
LAYOUTS = {
    "HIN": [("first", "01"), ("last", "01"), ("desc", 32), ("pi", 16), ("data", 128)],
    "HACK": [("tag", 4), ("queue", 1), ("status", 1)],
    "CWR": [("address", 6), ("data", 128)],
    "LTX": [("side", 32), ("data", 128)],
    "LCRED": [],
    "LRX": [("message", 32)],
    "LRXCRED": [],
    "RPL": [("desc", 32)],
    "AXW": [("address", 3), ("data", 8), ("response", 1)],
    "AXR": [("address", 3), ("data", 8), ("response", 1)],
    "RST": [("kind", ("core", "axi", "por")), ("level", "01")],
    "FOV": [("level", "01")],
}
OUTPUT_KINDS = {"HACK", "CWR", "LTX", "LRXCRED", "RPL"}
HEX_DIGITS = set("0123456789abcdefABCDEF")


class ParseError(Exception):
    pass


def parse_line(line):
    tokens = line.split()
    if len(tokens) < 3:
        raise ParseError("too few fields")
    if not tokens[1].isdigit():
        raise ParseError(f"cycle '{tokens[1]}' is not a number")
    cycle = int(tokens[1])
    kind = tokens[2]
    layout = LAYOUTS.get(kind)
    if layout is None:
        raise ParseError(f"unknown kind '{kind}'")
    values = tokens[3:]
    if len(values) != len(layout):
        raise ParseError(f"{kind} takes {len(layout)} fields, got {len(values)}")
    fields = {}
    for (name, form), text in zip(layout, values):
        if isinstance(form, int):
            if len(text) != form or not set(text) <= HEX_DIGITS:
                raise ParseError(f"{kind} {name} '{text}' is not {form} hex digits")
            fields[name] = int(text, 16)
        elif isinstance(form, tuple):
            if text not in form:
                raise ParseError(f"{kind} {name} '{text}' is not one of {', '.join(form)}")
            fields[name] = text
        else:
            if text not in form:
                raise ParseError(f"{kind} {name} '{text}' is not 0 or 1")
            fields[name] = int(text)
    return cycle, kind, fields


def dispatch(engine, cycle, kind, fields):
    if kind == "HIN":
        engine.host_beat(cycle, fields["first"], fields["last"], fields["desc"], fields["pi"],
                         fields["data"])
    elif kind == "HACK":
        engine.host_ack(cycle, fields["tag"], fields["queue"], fields["status"])
    elif kind == "CWR":
        engine.cache_write(cycle, fields["address"], fields["data"])
    elif kind == "LTX":
        engine.link_tx(cycle, fields["side"], fields["data"])
    elif kind == "LCRED":
        engine.link_credit(cycle)
    elif kind == "LRX":
        engine.link_rx(cycle, fields["message"])
    elif kind == "LRXCRED":
        engine.rx_credit(cycle)
    elif kind == "RPL":
        engine.replay_out(cycle, fields["desc"])
    elif kind == "AXW":
        engine.axi_write(cycle, fields["address"], fields["data"], fields["response"])
    elif kind == "AXR":
        engine.axi_read(cycle, fields["address"], fields["data"], fields["response"])
    elif kind == "RST":
        engine.reset(cycle, fields["kind"], fields["level"])
    elif kind == "FOV":
        engine.failover(cycle, fields["level"])


def flush(engine, batch):
    # Outputs of a cycle go first: with registered ports they can only follow inputs of
    # earlier cycles. Resets lead the inputs of their cycle.
    order = {"RST": 0}
    batch.sort(key=lambda item: (0 if item[1] in OUTPUT_KINDS else 1 + order.get(item[1], 1)))
    for cycle, kind, fields in batch:
        engine.advance(cycle)
        dispatch(engine, cycle, kind, fields)
    batch.clear()


def check_stream(stream, owt_entries=mce_model.OWT_ENTRIES, ack_latency=None):
    results = mce_model.Results()
    engine = mce_model.Engine(owt_entries=owt_entries, results=results, ack_latency=ack_latency)
    batch = []
    batch_cycle = None
    lines = 0
    last_text = ""
    for number, text in enumerate(stream, 1):
        last_text = text
        tokens = text.split(None, 1)
        if not tokens or tokens[0] != "TRACE":
            continue
        lines += 1
        try:
            cycle, kind, fields = parse_line(text)
        except ParseError as error:
            results.check("TRACE line parses", False, None, f"line {number}: {error}")
            continue
        results.check("TRACE line parses", True)
        if batch_cycle is not None and cycle != batch_cycle:
            results.check("trace cycles in order", cycle > batch_cycle, cycle,
                          f"line {number} goes back from cycle {batch_cycle}")
            flush(engine, batch)
        batch_cycle = cycle
        batch.append((cycle, kind, fields))
    if batch:
        flush(engine, batch)
    results.check("trace not empty", lines > 0, None, "no TRACE lines")
    results.check("trace complete", last_text.endswith("\n"), None,
                  "the log ends inside a line")
    if lines:
        engine.finish(batch_cycle)
    return results, lines


def report(results, lines, out):
    out.write(f"trace lines: {lines}\n")
    names = sorted(set(results.passed) | set(results.failed))
    width = max((len(name) for name in names), default=10)
    for name in names:
        out.write(f"  {name:<{width}}  {results.passed[name]:>8} passed"
                  f"  {results.failed[name]:>6} failed\n")
    for name in sorted(results.failed):
        out.write(f"FAIL {name}\n")
        for message in results.messages[name]:
            out.write(f"    {message}\n")
        hidden = results.failed[name] - len(results.messages[name])
        if hidden > 0:
            out.write(f"    ... {hidden} more\n")
    out.write(f"{results.total_passed} passed, {results.total_failed} failed\n")


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", nargs="?", default="-", help="testbench log, - for stdin")
    parser.add_argument("--owt-entries", type=int, default=mce_model.OWT_ENTRIES,
                        help="table entries of the design (default %(default)s)")
    parser.add_argument("--ack-latency", type=int, default=None, metavar="CYCLES",
                        help="also require host_ack_valid within CYCLES clock cycles of an "
                             f"uncontended ACK (the design's figure is {mce_model.ACK_LATENCY}); "
                             "the trace's labels then differ by at most CYCLES + 1. Use it "
                             "only on runs that hold host_ack_ready high.")
    args = parser.parse_args(argv)
    if args.log == "-":
        results, lines = check_stream(sys.stdin, args.owt_entries, args.ack_latency)
    else:
        with open(args.log, encoding="utf-8", errors="replace", newline="") as stream:
            results, lines = check_stream(stream, args.owt_entries, args.ack_latency)
    report(results, lines, sys.stdout)
    return 1 if results.total_failed else 0


if __name__ == "__main__":
    sys.exit(main())
