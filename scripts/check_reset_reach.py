#!/usr/bin/env python3
"""Reset reach of the asynchronous reset pins in the RTL.

Reads a flat, bit-level netlist of the RTL in Yosys JSON (tools/reset_reach.ys
writes it) and, for each named pin, finds every sampling point that the pin
reaches through logic alone: the D input of a flop or latch, an input of an
SRAM macro and the enable of a clock gate. The case analysis of the
functional mode holds (--hold NAME=VALUE, for example scan_mode=0), and an
input reaches a gate's output only where the held values leave the output
sensitive to it.

A sampling point passes when one of these is true:

- the pin, at its asserted level, makes the point a constant (with every
  input, flop and macro output but the held ones unknown), so that the pin
  acts there as a synchronous reset;
- the point is a first stage named by --synchronizer.

Every other point is a miss: the pin reaches a flop that it does not reset,
and flops that sample one fall at different edges can disagree. A flop that
samples the pin itself is a constant at its asserted level and so counts as
reset here, and the check does not say which flops a pin reaches on each clock.
The sign-off crossing entries list those. The check
also fails when the netlist holds a cell that it cannot evaluate, when a
named pin or held input is not a port, or when a pin reaches nothing.

Exit status: 0 when every point passes, 1 on a miss, 2 when the check could
not run.
"""

import argparse
import fnmatch
import json
import sys
from collections import defaultdict, deque

X = 2  # unknown, in the three-valued logic of 0, 1 and X


def t_not(a):
    return X if a == X else 1 - a


def t_and(*v):
    if 0 in v:
        return 0
    return 1 if all(x == 1 for x in v) else X


def t_or(*v):
    if 1 in v:
        return 1
    return 0 if all(x == 0 for x in v) else X


def t_xor(a, b):
    return X if X in (a, b) else a ^ b


def t_mux(a, b, s):
    if s == 0:
        return a
    if s == 1:
        return b
    return a if a == b and a != X else X


# Combinational cells: output port, input ports, function of the inputs in order
COMB = {
    "$_NOT_": ("Y", ("A",), lambda a: t_not(a)),
    "$_BUF_": ("Y", ("A",), lambda a: a),
    "$_AND_": ("Y", ("A", "B"), t_and),
    "$_OR_": ("Y", ("A", "B"), t_or),
    "$_XOR_": ("Y", ("A", "B"), t_xor),
    "$_NAND_": ("Y", ("A", "B"), lambda a, b: t_not(t_and(a, b))),
    "$_NOR_": ("Y", ("A", "B"), lambda a, b: t_not(t_or(a, b))),
    "$_XNOR_": ("Y", ("A", "B"), lambda a, b: t_not(t_xor(a, b))),
    "$_ANDNOT_": ("Y", ("A", "B"), lambda a, b: t_and(a, t_not(b))),
    "$_ORNOT_": ("Y", ("A", "B"), lambda a, b: t_or(a, t_not(b))),
    "$_MUX_": ("Y", ("A", "B", "S"), t_mux),
    "AO22x2_ASAP7_75t_R": ("Y", ("A1", "A2", "B1", "B2"), lambda a1, a2, b1, b2: t_or(t_and(a1, a2), t_and(b1, b2))),
    "INVx2_ASAP7_75t_R": ("Y", ("A",), lambda a: t_not(a)),
    "HB4xp67_ASAP7_75t_R": ("Y", ("A",), lambda a: a),
    "OR4x2_ASAP7_75t_R": ("Y", ("A", "B", "C", "D"), t_or),
}

# Sampling cells: the inputs that sample data (clocks left out); every output
# is unknown.
SAMPLE = {
    "$dff": ("D",),
    "$_DFF_P_": ("D",),
    "$_DFF_N_": ("D",),
    "$_DLATCH_P_": ("D",),
    "$_DLATCH_N_": ("D",),
    "DLLx1_ASAP7_75t_R": ("D",),
    "ICGx1_ASAP7_75t_R": ("ENA", "SE"),
    "fakeram_256x128": ("addr_in", "we_in", "wd_in", "ce_in"),
    "fakeram_256x64": ("addr_in", "we_in", "wd_in", "ce_in"),
}


class CheckError(Exception):
    pass


def load(path, top):
    try:
        with open(path) as handle:
            data = json.load(handle)
    except (OSError, ValueError) as err:
        raise CheckError(f"cannot read {path}: {err}")
    module = data.get("modules", {}).get(top)
    if module is None:
        raise CheckError(f"{path} has no module {top}")
    return module


def bit_names(module):
    """The name of each bit: the deepest visible net name, with its index."""
    names = {}
    nets = module.get("netnames", {}).items()
    for name, net in sorted(nets, key=lambda item: (item[1].get("hide_name", 0), -item[0].count("."), len(item[0]), item[0])):
        if net.get("hide_name", 0):
            continue
        bits = net["bits"]
        offset = net.get("offset", 0)
        for index, bit in enumerate(bits):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(bits) == 1 else f"{name}[{index + offset}]"
    return names


def build(module):
    """Gates in topological order and the sampling points."""
    gates = []  # (output bit, input bits, function, cell name)
    points = []  # (cell name, cell type, port, index, bit)
    unknown = defaultdict(int)
    for name, cell in module["cells"].items():
        kind = cell["type"]
        conns = cell["connections"]
        if kind in COMB:
            out, ins, func = COMB[kind]
            gates.append((conns[out][0], [conns[p][0] for p in ins], func, name))
        elif kind in SAMPLE:
            for port in SAMPLE[kind]:
                for index, bit in enumerate(conns.get(port, [])):
                    points.append((name, kind, port, index, bit))
        else:
            unknown[kind] += 1
    if unknown:
        raise CheckError("cells that the check cannot evaluate: " + ", ".join(f"{k} ({n})" for k, n in sorted(unknown.items())))

    driver = {}
    for index, gate in enumerate(gates):
        if gate[0] in driver:
            raise CheckError(f"bit {gate[0]} has two drivers")
        driver[gate[0]] = index
    users = defaultdict(list)
    pending = []
    for index, gate in enumerate(gates):
        count = 0
        for bit in gate[1]:
            if isinstance(bit, int) and bit in driver:
                users[driver[bit]].append(index)
                count += 1
        pending.append(count)
    queue = deque(i for i, n in enumerate(pending) if n == 0)
    order = []
    while queue:
        index = queue.popleft()
        order.append(index)
        for user in users[index]:
            pending[user] -= 1
            if pending[user] == 0:
                queue.append(user)
    if len(order) != len(gates):
        raise CheckError(f"a combinational loop holds {len(gates) - len(order)} gates")
    return [gates[i] for i in order], points


def const(bit):
    if bit == "0":
        return 0
    if bit == "1":
        return 1
    return X


def evaluate(gates, fixed):
    """Three-valued values of every bit, with the given port bits fixed."""
    value = dict(fixed)
    for out, ins, func, _ in gates:
        args = [value.get(b, X) if isinstance(b, int) else const(b) for b in ins]
        value[out] = func(*args)
    return value


def sensitive(func, args, position):
    """Whether some values of the unknown inputs let this input change the output."""
    unknown = [i for i, v in enumerate(args) if v == X and i != position]
    for pattern in range(1 << len(unknown)):
        trial = list(args)
        for k, i in enumerate(unknown):
            trial[i] = (pattern >> k) & 1
        trial[position] = 0
        low = func(*trial)
        trial[position] = 1
        if func(*trial) != low:
            return True
    return False


def reach(gates, base, sources):
    """For each bit, the set of sources that reach it through sensitive inputs."""
    reached = {bit: {name} for name, bit in sources}
    for out, ins, func, _ in gates:
        found = set()
        args = [base.get(b, X) if isinstance(b, int) else const(b) for b in ins]
        for position, bit in enumerate(ins):
            if not isinstance(bit, int) or bit not in reached:
                continue
            if sensitive(func, args, position):
                found |= reached[bit]
        if found:
            reached[out] = found
    return reached


def port_bit(module, name):
    port = module["ports"].get(name)
    if port is None or len(port["bits"]) != 1:
        raise CheckError(f"{name} is not a one-bit port")
    return port["bits"][0]


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("--netlist", required=True, help="Yosys JSON of the flat, bit-level RTL")
    parser.add_argument("--top", default="akure_mce")
    parser.add_argument("--pin", action="append", required=True, help="NAME=LEVEL: an asynchronous reset pin and its asserted level")
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE: an input held by the mode's case analysis")
    parser.add_argument("--synchronizer", action="append", default=[], help="pattern of a synchronizer first stage's output net")
    parser.add_argument("--list", action="store_true", help="print every sampling point that a pin reaches")
    args = parser.parse_args(argv)

    try:
        module = load(args.netlist, args.top)
        names = bit_names(module)
        gates, points = build(module)

        held = {}
        for item in args.hold:
            name, _, level = item.partition("=")
            held[port_bit(module, name)] = int(level)
        pins = []
        for item in args.pin:
            name, _, level = item.partition("=")
            if level not in ("0", "1"):
                raise CheckError(f"--pin {item}: give the asserted level, 0 or 1")
            pins.append((name, port_bit(module, name), int(level)))

        base = evaluate(gates, held)
        reached = reach(gates, base, [(name, bit) for name, bit, _ in pins])

        # A flop is named by its register: tools/reset_reach.ys names each
        # word-level flop after the wire it drives, before flattening.
        def label_of(cell, kind, port, index, dbit):
            if kind == "$dff":
                base = cell[:-4] if cell.endswith("$dff") else cell
                width = len(module["cells"][cell]["connections"]["D"])
                if base.endswith("]") and ":" in base[base.rfind("["):]:
                    low = int(base[base.rfind(":") + 1:-1])
                    return f"{base[:base.rfind('[')]}[{low + index}]"
                return base if width == 1 else f"{base}[{index}]"
            if kind in ("$_DFF_P_", "$_DFF_N_", "$_DLATCH_P_", "$_DLATCH_N_", "DLLx1_ASAP7_75t_R"):
                return names.get(module["cells"][cell]["connections"]["Q"][0], cell)
            return f"{cell}/{port}[{index}]"

        status = 0
        for pin, bit, level in pins:
            asserted = evaluate(gates, {**held, bit: level})
            counts = defaultdict(int)
            misses = []
            for cell, kind, port, index, dbit in points:
                if not isinstance(dbit, int) or pin not in reached.get(dbit, ()):
                    continue
                label = label_of(cell, kind, port, index, dbit)
                if any(fnmatch.fnmatchcase(label, p) for p in args.synchronizer):
                    verdict = "synchronizer"
                elif asserted.get(dbit, X) != X:
                    verdict = "reset"
                else:
                    verdict = "MISS"
                    misses.append(f"{label} ({kind} {port})")
                counts[verdict] += 1
                if args.list:
                    print(f"{pin}\t{verdict}\t{label}\t{kind}/{port}")
            total = sum(counts.values())
            if total == 0:
                print(f"FAIL {pin}: reaches no sampling point, so the netlist or the held inputs are wrong")
                status = max(status, 1)
                continue
            summary = ", ".join(f"{counts[k]} {k.lower()}" for k in ("reset", "synchronizer", "MISS") if counts[k])
            if misses:
                status = max(status, 1)
                print(f"FAIL {pin}: reaches {total} sampling points ({summary}); it does not reset these:")
                for miss in sorted(misses):
                    print(f"  {miss}")
            else:
                print(f"PASS {pin}: reaches {total} sampling points ({summary})")
    except CheckError as err:
        print(f"ERROR {err}")
        return 2
    print("RESULT", "pass" if status == 0 else "fail")
    return status


if __name__ == "__main__":
    sys.exit(main())
