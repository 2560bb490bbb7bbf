#!/usr/bin/env python3
"""Hold a saved layout stage to the specification's targets that sign-off does not measure.

Usage: check_targets.py --dump FILE --config CONFIG_MK [--floorplan-dump FILE] [--placed-dump FILE] [--pending FILE]
The dump is written by scripts/targets_dump.tcl. Exits 1 on any miss that the
pending list does not name, on a pending row under which nothing fails, or on
an input that cannot be read. A miss is named by its target in lower case with
dashes and no colon, such as hold-buffers.
"""
import argparse
import math
import re
import sys

# The specification gives 64% at RTL freeze, to the whole percent.
UTILIZATION_TARGET = 64
SLVT_LIMIT = 25.0
HOLD_BUFFER_LIMIT = 7.0
GROUPS = 4

# Fill, decap, taps and antenna diodes carry no logic, so they stay out of the
# cell counts. Taps still take core area and count in utilization.
PHYSICAL_ONLY = ("CORE_WELLTAP", "CORE_SPACER", "CORE_ANTENNACELL", "ENDCAP")
VT = re.compile(r"_ASAP7_75t_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
FLOP = re.compile(r"^(DFF|SDF)")
BOUNDARY = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
CLOCK_GATE = re.compile(r"^ICG")

# The resizer's hold repair names each buffer it inserts hold<N> at the top
# level, and a later resize keeps the name.
HOLD_BUFFER = re.compile(r"^hold\d+$")

# Stagger groups: a flop's clock is traced back through buffers, inverters
# and clock gates (their CLK) until it leaves a g_group[g] instance of the
# clock unit. The AXI mode mux takes group 0's test clock on its test side
# (B1), so the trace goes on through that pin.
GROUP_CELL = re.compile(r"^u_clk_rst\.g_group\[(\d+)\]\.")
AXI_MODE_MUX = re.compile(r"^u_clk_rst\.u_axi_mode_mux\.u_mux$")
MODE_MUX_TEST_PIN = "B1"

# Port registers are the flops reached from an input port, or reaching an
# output port, through logic alone. Clocks, resets and the scan controls reach
# every register through its clock, reset or enable, so they are left out.
NOT_DATA_PORTS = {"clk", "aclk", "scan_clk", "rst_n", "por_n", "aresetn", "scan_en", "scan_mode"}


class DumpError(Exception):
    pass


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+|override\s+)?([A-Z_0-9]+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_dump(path):
    design = {"core": None, "ports": {}, "cells": {}}
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace("\\", "").split()
            if not words:
                continue
            try:
                if ended:
                    raise ValueError("record after the end line")
                if words == ["end"]:
                    ended = True
                elif words[0] == "core" and len(words) == 5:
                    design["core"] = tuple(float(value) for value in words[1:])
                elif words[0] == "port" and len(words) == 4:
                    design["ports"][words[1]] = (words[2], words[3])
                elif words[0] == "cell" and len(words) >= 5:
                    pins = {}
                    for field in words[5:]:
                        pin, direction, net = field.split(":")
                        pins[pin] = (direction, net)
                    design["cells"][words[1]] = {"master": words[2], "class": words[3],
                                                 "area": float(words[4]), "pins": pins}
                else:
                    raise ValueError("unknown record")
            except ValueError as error:
                raise DumpError(f"{path}:{number}: cannot read '{line.strip()[:80]}' ({error})")
    if not ended:
        raise DumpError(f"{path}: no end line, the dump was cut short")
    if design["core"] is None:
        raise DumpError(f"{path}: no core record")
    if not design["cells"]:
        raise DumpError(f"{path}: no cells")
    return design


def connectivity(design):
    drivers = {}
    loads = {}
    for name, (direction, net) in design["ports"].items():
        if net == "-":
            continue
        if direction == "INPUT":
            drivers[net] = ("port", name, None)
        else:
            loads.setdefault(net, []).append(("port", name, None))
    for name, cell in design["cells"].items():
        for pin, (direction, net) in cell["pins"].items():
            if net == "-":
                continue
            if direction == "OUTPUT":
                drivers[net] = ("cell", name, pin)
            else:
                loads.setdefault(net, []).append(("cell", name, pin))
    return drivers, loads


def inputs_of(cell):
    return [(pin, net) for pin, (direction, net) in cell["pins"].items() if direction == "INPUT"]


def trace_group(design, drivers, net, known):
    """Stagger group behind a clock net, or None where the trace ends elsewhere."""
    path = []
    group = None
    while len(path) < 1000:
        if net in known:
            group = known[net]
            break
        path.append(net)
        kind, name, pin = drivers.get(net, ("port", None, None))
        if kind == "port":
            break
        match = GROUP_CELL.match(name)
        if match:
            group = int(match.group(1))
            break
        cell = design["cells"][name]
        if AXI_MODE_MUX.match(name):
            net = cell["pins"].get(MODE_MUX_TEST_PIN, ("", "-"))[1]
        elif CLOCK_GATE.match(cell["master"]):
            net = cell["pins"].get("CLK", ("", "-"))[1]
        else:
            sources = inputs_of(cell)
            if len(sources) != 1:
                break
            net = sources[0][1]
    for visited in path:
        known[visited] = group
    return group


def port_registers(design, drivers, loads):
    cells = design["cells"]
    registers = set()

    # Forward from the data inputs
    seen = set()
    queue = [net for name, (direction, net) in design["ports"].items()
             if direction == "INPUT" and name.split("[")[0] not in NOT_DATA_PORTS and net != "-"]
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for kind, name, pin in loads.get(net, []):
            if kind == "port":
                continue
            cell = cells[name]
            if FLOP.match(cell["master"]):
                if pin != "CLK":
                    registers.add(name)
            elif cell["class"] != "BLOCK" and not BOUNDARY.match(cell["master"]):
                queue.extend(net for direction, net in cell["pins"].values()
                             if direction == "OUTPUT" and net != "-")

    # Back from the data outputs
    seen = set()
    queue = [net for name, (direction, net) in design["ports"].items()
             if direction == "OUTPUT" and name.split("[")[0] not in NOT_DATA_PORTS and net != "-"]
    while queue:
        net = queue.pop()
        if net in seen or net not in drivers:
            continue
        seen.add(net)
        kind, name, pin = drivers[net]
        if kind == "port":
            continue
        cell = cells[name]
        if FLOP.match(cell["master"]):
            registers.add(name)
        elif cell["class"] != "BLOCK" and not BOUNDARY.match(cell["master"]):
            queue.extend(net for pin, net in inputs_of(cell) if net != "-")
    return registers


def utilization_of(design, stage, what="cells, taps and SRAMs"):
    x0, y0, x1, y1 = design["core"]
    core_area = (x1 - x0) * (y1 - y0)
    if core_area <= 0:
        raise DumpError("core area is not positive")
    used = sum(cell["area"] for cell in design["cells"].values() if cell["class"] != "CORE_SPACER")
    utilization = 100 * used / core_area
    return utilization, f"{stage} utilization: {utilization:.1f}% ({used:,.0f} of {core_area:,.0f} um2 core, {what})"


def check(design, frozen, placed=None, floorplan=None):
    results = []
    notes = []
    cells = design["cells"]

    # Utilization
    # By its definition the figure is the netlist's cells, as the scan twins
    # that replace the flops, and its SRAMs over the core: the floorplan
    # after the scan swap, before taps and buffers. The placed and routed
    # figures, with taps, tree and repair buffers, are reports.
    if placed is not None:
        notes.append(utilization_of(placed, "placed")[1])
    notes.append(utilization_of(design, "routed" if placed is not None else "layout")[1])
    if floorplan is not None:
        utilization, figure = utilization_of(floorplan, "netlist", "cells as scan twins and SRAMs")
        if frozen:
            results.append((round(utilization) == UTILIZATION_TARGET, f"{figure}, target {UTILIZATION_TARGET}%"))
        else:
            notes.append(f"{figure}, report only until RTL_FROZEN = 1 in the layout settings (then {UTILIZATION_TARGET}%)")
    elif frozen:
        results.append((False, "netlist utilization: no floorplan dump was given, so the target is not judged"))

    # Threshold voltage mix of the standard cells
    standard = {name: cell for name, cell in cells.items()
                if cell["class"].startswith("CORE") and not cell["class"].startswith(PHYSICAL_ONLY)}
    if not standard:
        raise DumpError("no standard cells")
    counts = {"L": 0, "R": 0, "SL": 0}
    unknown = []
    for name, cell in standard.items():
        match = VT.search(cell["master"])
        if match:
            counts[match.group(1)] += 1
        else:
            unknown.append(cell["master"])
    if unknown:
        raise DumpError(f"no threshold voltage in the name of {sorted(set(unknown))[:3]}")
    share = 100 * counts["SL"] / len(standard)
    mix = ", ".join(f"{VT_NAMES[vt]} {100 * count / len(standard):.1f}%" for vt, count in counts.items())
    results.append((share <= SLVT_LIMIT,
                    f"SLVT share: {share:.1f}% of {len(standard):,} standard cells ({mix}), limit {SLVT_LIMIT:.0f}%"))

    # Hold buffers against the standard-cell area
    cell_area = sum(cell["area"] for cell in standard.values())
    hold = [cell for name, cell in standard.items() if HOLD_BUFFER.match(name)]
    hold_area = sum(cell["area"] for cell in hold)
    share = 100 * hold_area / cell_area
    results.append((share < HOLD_BUFFER_LIMIT,
                    f"hold buffers: {share:.2f}% of standard-cell area ({len(hold):,} named hold<N>, "
                    f"{hold_area:,.0f} of {cell_area:,.0f} um2), limit under {HOLD_BUFFER_LIMIT:.0f}%"))

    # Flops per stagger group
    drivers, loads = connectivity(design)
    flops = sorted(name for name, cell in cells.items() if FLOP.match(cell["master"]))
    if not flops:
        raise DumpError("no flops")
    known = {}
    group_of = {}
    for name in flops:
        clock = cells[name]["pins"].get("CLK", ("", "-"))[1]
        group_of[name] = trace_group(design, drivers, clock, known) if clock != "-" else None
    limit = math.ceil(len(flops) / GROUPS)
    for group in range(GROUPS):
        count = sum(1 for value in group_of.values() if value == group)
        results.append((count <= limit, f"stagger group {group}: {count:,} of {len(flops):,} flops "
                                        f"({100 * count / len(flops):.1f}%), limit {limit:,} (a quarter)"))
    lost = [name for name, value in group_of.items() if value is None or not 0 <= value < GROUPS]
    if lost:
        results.append((False, f"stagger groups: {len(lost):,} flops whose clock comes from no group, "
                               f"such as {lost[:3]}"))

    # Port registers on group 0
    registers = port_registers(design, drivers, loads)
    elsewhere = sorted(name for name in registers if group_of.get(name) != 0)
    if not registers:
        results.append((False, "port registers: none found from the data ports"))
    else:
        figure = f"port registers: {len(registers) - len(elsewhere):,} of {len(registers):,} on group 0"
        if elsewhere:
            figure += f", off group 0: {', '.join(f'{n} ({group_of.get(n)})' for n in elsewhere[:5])}"
        results.append((not elsewhere, figure))
    return results, notes


def target_key(text):
    return re.sub(r"[^a-z0-9]+", "-", text.split(":", 1)[0].lower()).strip("-")


def read_pending(path):
    """{key: reason} of the rows that belong to this script: keys without a colon."""
    rows = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split(None, 1)
            if len(fields) < 2:
                raise DumpError(f"{path}:{number}: row '{fields[0]}' has no reason")
            if ":" not in fields[0]:
                rows[fields[0]] = fields[1]
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--dump", required=True, help="dump of a saved stage (scripts/targets_dump.tcl)")
    parser.add_argument("--config", required=True, help="layout settings (flow/config.mk)")
    parser.add_argument("--placed-dump", help="dump of the placed stage, for its utilization")
    parser.add_argument("--floorplan-dump", help="dump of the floorplan after the scan swap, for the utilization target")
    parser.add_argument("--pending", help="the pending list, whose rows without a colon may name a miss")
    args = parser.parse_args(argv)
    try:
        frozen = read_config(args.config).get("RTL_FROZEN", "0") == "1"
        placed = read_dump(args.placed_dump) if args.placed_dump else None
        floorplan = read_dump(args.floorplan_dump) if args.floorplan_dump else None
        results, notes = check(read_dump(args.dump), frozen, placed, floorplan)
        pending = read_pending(args.pending) if args.pending else {}
    except (OSError, DumpError, KeyError, ValueError, ZeroDivisionError) as error:
        print(f"FAIL: cannot read the inputs: {error}")
        print("0 passed, 1 failed")
        return 1
    for note in notes:
        print(f"REPORT {note}")
    passed = failed = listed = 0
    for ok, text in results:
        key = target_key(text)
        if ok:
            passed += 1
            print(f"PASS {text}")
            if key in pending:
                failed += 1
                print(f"FAIL {key}: the pending row names a target that is met; remove it")
        elif key in pending:
            listed += 1
            print(f"OPEN {text} (pending: {pending[key]})")
        else:
            failed += 1
            print(f"FAIL {text}")
    print(f"{passed} passed, {failed} failed" + (f", {listed} open (pending)" if listed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
