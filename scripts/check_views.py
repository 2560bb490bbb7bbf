#!/usr/bin/env python3
"""Judge the read-back of the hand-off views: every view read, and all of them telling the same block."""
import argparse
import math
import re
import sys
from pathlib import Path

TOP = "akure_mce"
SRAM_COUNTS = {"fakeram_256x128": 14, "fakeram_256x64": 2}
# The kit's SRAMs come as abstracts with no layout, so the merge leaves their cells empty.
ABSTRACT_CELLS = set(SRAM_COUNTS)
SIGNAL_LAYERS = {"M1", "M2", "M3", "M4", "M5", "M6", "M7"}
SUPPLY_PINS = {"VDD": "POWER", "VSS": "GROUND"}
SUPPLY_LAYER = "M9"
CHAINS = 16
GROUPS = 4
SLACK_TOLERANCE_PS = 0.05
SHIFT_PASS = f"{CHAINS} passed, 0 failed"

CHAIN_LINE = re.compile(r"^chain (\S+) scan_in scan_in\[(\d+)\] scan_out scan_out\[(\d+)\] "
                        r"length (\d+) scan_out_parity ([01])$")
FLOP_LINE = re.compile(r"^(\d+) (\S+) ([01]) group (\d+) hop ([01])$")
LATCH_LINE = re.compile(r"^latch (\S+)$")
WORST_LINE = re.compile(r"^worst slack (-?max|-?min) (\S+)$")


class ViewError(Exception):
    pass


def read_report(path, section):
    """RESULT lines of one read-back session, keyed by their first word, in order."""
    if not path.is_file():
        raise ViewError(f"{path.name} is missing, so the read-back of that view did not finish")
    entries = []
    ended = False
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip():
            continue
        if ended:
            raise ViewError(f"{path.name}:{number}: line after the end line")
        if line == "RESULT end":
            ended = True
            continue
        fields = line.split()
        if len(fields) < 3 or fields[0] != "RESULT" or fields[1] != section:
            raise ViewError(f"{path.name}:{number}: cannot read the line: {line[:80]}")
        entries.append((fields[2], fields[3:], number))
    if not ended:
        raise ViewError(f"{path.name} has no end line, so the session stopped early")
    return entries


def one(entries, key, path):
    found = [values for name, values, _ in entries if name == key]
    if len(found) != 1:
        raise ViewError(f"{path.name} has {len(found)} '{key}' lines, not one")
    return found[0]


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise ViewError(f"{where}: '{text}' is not a number") from None
    if not math.isfinite(value):
        raise ViewError(f"{where}: '{text}' is not a finite number")
    return value


def read_pins(path, fields):
    """Pin name to its other fields, from a pin list with exactly `fields` words a line."""
    if not path.is_file():
        raise ViewError(f"{path.name} is missing")
    pins = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        words = line.split()
        if len(words) != fields:
            raise ViewError(f"{path.name}:{count}: cannot read the line: {line[:80]}")
        if words[0] in pins:
            raise ViewError(f"{path.name}:{count}: {words[0]} listed twice")
        pins[words[0]] = words[1:]
    if not pins:
        raise ViewError(f"{path.name} lists no pin")
    return pins


def read_chains(path):
    """Chains of a chain file with group and hop columns, in file order."""
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    chains = []
    chain = None
    for count, raw in enumerate(path.read_text().splitlines(), 1):
        line = raw.strip()
        where = f"{path.name}:{count}"
        if not line or line.startswith("#"):
            continue
        if chain is None:
            match = CHAIN_LINE.match(line)
            if not match:
                raise ViewError(f"{where}: expected a chain line, found '{line[:80]}'")
            name, port_in, port_out, length, parity = match.groups()
            chain = {"name": name, "port_in": int(port_in), "port_out": int(port_out), "length": int(length),
                     "out_parity": int(parity), "entries": []}
            continue
        if line == "end":
            flops = [entry for entry in chain["entries"] if entry[0] == "flop"]
            if len(flops) != chain["length"]:
                raise ViewError(f"{where}: {chain['name']} lists {len(flops)} flops for length {chain['length']}")
            chains.append(chain)
            chain = None
            continue
        match = LATCH_LINE.match(line)
        if match:
            chain["entries"].append(("latch", match.group(1)))
            continue
        match = FLOP_LINE.match(line)
        if not match:
            raise ViewError(f"{where}: cannot read the line: {line[:80]}")
        index, flop, parity, group, hop = match.groups()
        chain["entries"].append(("flop", flop, int(parity), int(group), int(hop)))
    if chain is not None:
        raise ViewError(f"{path.name}: {chain['name']} has no end line")
    if not chains:
        raise ViewError(f"{path.name} holds no chain")
    return chains


class Judge:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def run(self, name, check):
        """Runs one group of checks; a view that cannot be read fails that group."""
        try:
            check()
        except ViewError as error:
            self.item(name, False, str(error))


def check_gds(judge, folder, lef_size):
    path = folder / "gds.txt"
    entries = read_report(path, "gds")
    tops = one(entries, "top_cells", path)
    judge.item("gds top cell", tops == ["1", TOP], f"top cells {' '.join(tops)}")
    outline = [number(value, path.name) for value in one(entries, "outline_um", path)]
    if lef_size is None:
        judge.item("gds outline", False, "no LEF size to compare")
    else:
        expected = [0.0, 0.0, *lef_size]
        same = all(abs(a - b) < 0.001 for a, b in zip(outline, expected))
        judge.item("gds outline", same, f"{' '.join(f'{v:.3f}' for v in outline)} um, LEF outline "
                   f"{lef_size[0]:.3f} x {lef_size[1]:.3f} um")
    empty = one(entries, "empty_cells", path)
    names = set(empty[1:])
    if int(number(empty[0], path.name)) != len(names):
        raise ViewError(f"{path.name}: the empty cell line names {len(names)} cells for {empty[0]}")
    unexpected = sorted(names - ABSTRACT_CELLS)
    judge.item("gds cell layouts", not unexpected,
               f"{len(unexpected)} cells without layout {' '.join(unexpected)}".rstrip()
               + f"; kit abstracts without layout: {' '.join(sorted(names & ABSTRACT_CELLS)) or 'none'}")
    placed = {values[0]: int(number(values[1], path.name)) for key, values, _ in entries if key == "sram"}
    same = placed == SRAM_COUNTS
    judge.item("gds SRAMs", same, ", ".join(f"{name} {count}" for name, count in sorted(placed.items())))


def check_lef(judge, folder, ports):
    path = folder / "lef.txt"
    entries = read_report(path, "lef")
    macro = one(entries, "macro", path)
    if len(macro) != 6 or macro[1] != "class" or macro[3] != "size_um":
        raise ViewError(f"{path.name}: cannot read the macro line")
    size = (number(macro[4], path.name), number(macro[5], path.name))
    judge.item("lef macro", macro[0] == TOP and macro[2] == "BLOCK",
               f"{macro[0]}, class {macro[2]}, {size[0]:.3f} x {size[1]:.3f} um")

    supplies = {values[0]: values for key, values, _ in entries if key == "supply"}
    for pin, use in SUPPLY_PINS.items():
        values = supplies.get(pin)
        ok = values is not None and values[2] == use and values[4] == SUPPLY_LAYER and int(values[6]) > 0
        detail = f"use {values[2]}, layers {values[4]}, {values[6]} shapes" if values else "missing"
        judge.item(f"lef supply pin {pin}", ok, detail)
    extra = sorted(set(supplies) - set(SUPPLY_PINS))
    judge.item("lef supply pins", not extra, f"others: {' '.join(extra) or 'none'}")

    covered = {values[0] for key, values, _ in entries if key == "obstruction" and values[-1] == "1"}
    missing = sorted(SIGNAL_LAYERS - covered)
    judge.item("lef obstructions", not missing,
               f"whole outline on {' '.join(sorted(covered, key=layer_order))}"
               + (f"; open: {' '.join(missing)}" if missing else ""))

    pins = read_pins(folder / "lef_pins.txt", 4)
    count = int(number(one(entries, "signal_pins", path)[0], path.name))
    judge.item("lef pin list", count == len(pins), f"{count} signal pins, {len(pins)} listed")
    inside = sorted(name for name, (_, _, edge) in pins.items() if edge == "inside")
    judge.item("lef pins on the edge", not inside, f"{len(inside)} pins away from the edge {' '.join(inside[:5])}".rstrip())
    above = sorted(name for name, (_, layers, _) in pins.items() if set(layers.split(",")) - SIGNAL_LAYERS)
    judge.item("lef pin layers", not above, f"{len(above)} signal pins above M7 {' '.join(above[:5])}".rstrip())
    compare_pins(judge, "lef pins against the netlist", {n: v[0].lower() for n, v in pins.items()}, ports)
    return size, set(pins)


def layer_order(name):
    match = re.fullmatch(r"M(\d+)", name)
    return (0, int(match.group(1)), "") if match else (1, 0, name)


def compare_pins(judge, name, pins, ports):
    """Both sides map a pin name to its direction (input or output)."""
    if ports is None:
        judge.item(name, False, "no port list of the netlist to compare with")
        return
    only_here = sorted(set(pins) - set(ports))
    only_there = sorted(set(ports) - set(pins))
    turned = sorted(pin for pin in set(pins) & set(ports) if pins[pin] != ports[pin])
    ok = not only_here and not only_there and not turned
    detail = f"{len(pins)} pins"
    if only_here:
        detail += f"; {len(only_here)} not in the netlist ({' '.join(only_here[:3])})"
    if only_there:
        detail += f"; {len(only_there)} netlist ports missing ({' '.join(only_there[:3])})"
    if turned:
        detail += f"; {len(turned)} with another direction ({' '.join(turned[:3])})"
    judge.item(name, ok, detail)


def check_lib(judge, folder, corner, ports):
    path = folder / f"lib_{corner}.txt"
    entries = read_report(path, "lib")
    cells = one(entries, "cells", path)
    named = one(entries, "library", path)
    ok = cells == ["1"] and named == [f"{TOP}_{corner}", "cell", TOP]
    judge.item(f"lib {corner} cell", ok, f"{cells[0]} cell, library {named[0]}, cell {named[-1]}")
    arcs = {values[0]: int(number(values[1], path.name)) for key, values, _ in entries if key == "arcs"}
    setup = sum(count for role, count in arcs.items() if role.startswith("setup"))
    hold = sum(count for role, count in arcs.items() if role.startswith("hold"))
    launch = arcs.get("Reg_Clk_to_Q", 0)
    judge.item(f"lib {corner} arcs", setup > 0 and hold > 0 and launch > 0,
               f"setup {setup}, hold {hold}, clock to output {launch}")
    pins = read_pins(folder / f"lib_{corner}_pins.txt", 3)
    count = int(number(one(entries, "pins", path)[0], path.name))
    judge.item(f"lib {corner} pin list", count == len(pins), f"{count} pins, {len(pins)} listed")
    compare_pins(judge, f"lib {corner} pins against the netlist", {n: v[0] for n, v in pins.items()}, ports)
    untimed = sorted(name for name, (direction, timed) in pins.items() if timed == "none")
    print(f"INFO lib {corner}: {len(untimed)} pins without a check or arc: {' '.join(untimed[:12])}"
          + (" ..." if len(untimed) > 12 else ""))


def read_reference(path):
    if not path.is_file():
        raise ViewError(f"{path.name} is missing")
    slacks = {}
    for count, line in enumerate(path.read_text().splitlines(), 1):
        match = WORST_LINE.match(line.strip())
        if not match:
            raise ViewError(f"{path.name}:{count}: cannot read the line: {line[:80]}")
        slacks[match.group(1).lstrip("-")] = number(match.group(2), path.name)
    if set(slacks) != {"max", "min"}:
        raise ViewError(f"{path.name} lacks a worst {'setup' if 'max' not in slacks else 'hold'} slack")
    return slacks


def check_timing(judge, folder, mode):
    path = folder / f"timing_{mode}.txt"
    entries = read_report(path, "timing")
    reference = read_reference(folder / f"reference_{mode}.txt")
    ports = read_pins(folder / f"timing_{mode}_ports.txt", 2)
    count = int(number(one(entries, "ports", path)[0], path.name))
    judge.item(f"timing {mode} netlist", count == len(ports), f"{count} ports, {len(ports)} listed")

    annotation = one(entries, "annotation", path)
    if len(annotation) != 8 or annotation[0::2] != ["unannotated", "with_loads", "partial", "unresolved"]:
        raise ViewError(f"{path.name}: cannot read the parasitic annotation: {' '.join(annotation)}")
    unannotated, loaded, partial, unresolved = (int(number(value, path.name)) for value in annotation[1::2])
    names = [values[0] for key, values, _ in entries if key == "unannotated_loaded"]
    strays = [values[0] for key, values, _ in entries if key == "unresolved"]
    judge.item(f"timing {mode} SPEF", loaded == 0 and partial == 0 and unresolved == 0,
               f"{loaded} drivers with loads unannotated {' '.join(names[:3])}".rstrip()
               + f", {partial} partly annotated, {unresolved} not found in the netlist {' '.join(strays[:3])}".rstrip()
               + f" ({unannotated} unannotated in all, the rest without loads)")
    for key, values, _ in entries:
        if key == "note":
            print(f"INFO timing {mode}: {' '.join(values)}")

    clocks = [values for key, values, _ in entries if key == "clock"]
    ideal = [values[0] for values in clocks if values[1:] != ["propagated", "1"]]
    judge.item(f"timing {mode} clocks", bool(clocks) and not ideal,
               f"{len(clocks)} clocks, ideal: {' '.join(ideal) or 'none'}")

    slacks = {}
    for key, values, _ in entries:
        if key == "worst":
            match = WORST_LINE.match(" ".join(values))
            if not match:
                raise ViewError(f"{path.name}: cannot read the worst slack line: {' '.join(values)}")
            slacks[match.group(1).lstrip("-")] = number(match.group(2), path.name)
    for side, check in (("max", "setup"), ("min", "hold")):
        if side not in slacks:
            raise ViewError(f"{path.name} has no worst {check} slack")
        same = abs(slacks[side] - reference[side]) <= SLACK_TOLERANCE_PS
        judge.item(f"timing {mode} {check}", same,
                   f"worst {slacks[side]:+.1f} ps from the views, {reference[side]:+.1f} ps from the database")
    return {name: values[0] for name, values in ports.items()}


def check_chains(judge, view_path, traced_path):
    chains = read_chains(view_path)
    judge.item("chains count", len(chains) == CHAINS, f"{len(chains)} chains")
    ports = sorted(chain["port_in"] for chain in chains)
    same_port = all(chain["port_in"] == chain["port_out"] for chain in chains)
    judge.item("chains ports", ports == list(range(CHAINS)) and same_port,
               f"scan_in {ports[0]} to {ports[-1]}, each chain ends on its own scan_out" if same_port
               else "a chain ends on another chain's scan_out")

    group_sizes = {}
    wrong_group, no_latch, open_ends, bad_parity = [], [], [], []
    for chain in chains:
        body = chain["port_in"] * GROUPS // CHAINS
        parity = 0
        previous_group = 0
        latch_before = False
        flops = [entry for entry in chain["entries"] if entry[0] == "flop"]
        for entry in chain["entries"]:
            if entry[0] == "latch":
                latch_before = True
                continue
            _, flop, flop_parity, group, hop = entry
            group_sizes[group] = group_sizes.get(group, 0) + 1
            if group not in (0, body):
                wrong_group.append(flop)
            if group > previous_group and not latch_before:
                no_latch.append(flop)
            if flop_parity != parity ^ hop:
                bad_parity.append(flop)
            parity = flop_parity ^ 1
            previous_group = group
            latch_before = False
        if flops and (flops[0][3] != 0 or flops[-1][3] != 0):
            open_ends.append(chain["name"])
    total = sum(group_sizes.values())
    quarter = -(-total // GROUPS)
    judge.item("chains stagger groups", sorted(group_sizes) == list(range(GROUPS))
               and max(group_sizes.values()) <= quarter,
               ", ".join(f"group {g} {n}" for g, n in sorted(group_sizes.items())) + f" of {total} flops, "
               f"at most {quarter} a group")
    judge.item("chains body groups", not wrong_group,
               f"{len(wrong_group)} flops outside group 0 and their chain's group {' '.join(wrong_group[:3])}".rstrip())
    judge.item("chains head and tail in group 0", not open_ends, f"chains not: {' '.join(open_ends) or 'none'}")
    judge.item("chains lockup latches", not no_latch,
               f"{sum(entry[0] == 'latch' for chain in chains for entry in chain['entries'])} latches; "
               f"{len(no_latch)} entries into a later group without one {' '.join(no_latch[:3])}".rstrip())
    judge.item("chains parity and hops", not bad_parity,
               f"{len(bad_parity)} flops whose parity does not follow their hop {' '.join(bad_parity[:3])}".rstrip())

    traced = read_chains(traced_path)
    mismatch = None
    for ours, theirs in zip(chains, traced):
        if ours != theirs:
            entries = list(zip(ours["entries"], theirs["entries"]))
            where = next((i for i, (a, b) in enumerate(entries) if a != b), len(entries))
            mismatch = f"{ours['name']} differs at entry {where + 1}"
            break
    if mismatch is None and len(chains) != len(traced):
        mismatch = f"{len(traced)} chains in the scan netlist, {len(chains)} in the chain view"
    judge.item("chains against the scan netlist", mismatch is None,
               mismatch or f"{len(traced)} chains traced in the scan netlist, the same flops, order, "
               "parities, groups, hops and latches")


def check_scan_shift(judge, path):
    if not path.is_file():
        raise ViewError(f"{path} is missing")
    summaries = [line.strip() for line in path.read_text().splitlines()
                 if re.fullmatch(r"\d+ passed, \d+ failed", line.strip())]
    judge.item("scan shift", summaries == [SHIFT_PASS],
               f"{summaries[-1] if summaries else 'no summary line, so the simulation did not finish'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--read-back", required=True, type=Path, help="folder of the read-back reports")
    parser.add_argument("--chains", required=True, type=Path, help="chain definitions view")
    parser.add_argument("--scan-shift-log", required=True, type=Path, help="log of the scan shift simulation")
    parser.add_argument("--corners", default="SS,TT,FF", help="Liberty corners, with commas between them")
    parser.add_argument("--modes", default="func,shift,capture", help="SDC modes, with commas between them")
    args = parser.parse_args()
    folder = args.read_back
    judge = Judge()

    ports = {}
    for mode in args.modes.split(","):
        try:
            found = check_timing(judge, folder, mode)
        except ViewError as error:
            judge.item(f"timing {mode}", False, str(error))
            continue
        if ports and found != ports:
            judge.item(f"timing {mode} ports", False, "the netlist's ports differ between sessions")
        ports = found or ports

    lef = {}

    def lef_check():
        lef["size"], _ = check_lef(judge, folder, ports or None)

    judge.run("lef", lef_check)
    judge.run("gds", lambda: check_gds(judge, folder, lef.get("size")))
    for corner in args.corners.split(","):
        judge.run(f"lib {corner}", lambda corner=corner: check_lib(judge, folder, corner, ports or None))
    judge.run("chains", lambda: check_chains(judge, args.chains, folder / "scan_chains.txt"))
    judge.run("scan shift", lambda: check_scan_shift(judge, args.scan_shift_log))

    print(f"{judge.passed} passed, {judge.failed} failed")
    return 1 if judge.failed else 0


if __name__ == "__main__":
    sys.exit(main())
