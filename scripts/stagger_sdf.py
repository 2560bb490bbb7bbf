#!/usr/bin/env python3
"""Write an SDF file for the test-clock cells of mce_clk_rst from the kit's Liberty tables."""
import argparse
import gzip
import os
import re
import sys

import numpy as np

LIBERTY_FILES = {
    "INVBUF": "asap7sc7p5t_INVBUF_RVT_{corner}_nldm_220122.lib.gz",
    "SIMPLE": "asap7sc7p5t_SIMPLE_RVT_{corner}_nldm_211120.lib.gz",
    "AO": "asap7sc7p5t_AO_RVT_{corner}_nldm_211120.lib.gz",
    "SEQ": "asap7sc7p5t_SEQ_RVT_{corner}_nldm_220123.lib",
}

CELL_GROUP = {
    "HB4xp67_ASAP7_75t_R": "INVBUF",
    "INVx2_ASAP7_75t_R": "INVBUF",
    "OR4x2_ASAP7_75t_R": "SIMPLE",
    "AO22x2_ASAP7_75t_R": "AO",
    "DLLx1_ASAP7_75t_R": "SEQ",
}

# Slew of the clock and scan_en at the block's pins (ps), and the load (fF)
# on a group clock, which drives its clock tree
PIN_SLEW = {"FF": 15.0, "SS": 40.0}
TREE_LOAD = 4.0


def wire_load(fanout):
    return 0.2 + 0.1 * fanout


# Liberty reading
def brace_block(text, start):
    opening = text.index("{", start)
    depth = 0
    for position in range(opening, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[opening:position + 1]
    raise ValueError("unbalanced Liberty block")


def read_table(block, name):
    match = re.search(name + r" \([^)]*\) \{\s*index_1 \(\"([^\"]*)\"\);\s*index_2 \(\"([^\"]*)\"\);"
                      r"\s*values \((.*?)\);", block, re.S)
    if match is None:
        return None
    slews = np.array([float(v) for v in match.group(1).split(",")])
    loads = np.array([float(v) for v in match.group(2).split(",")])
    rows = re.findall(r"\"([^\"]*)\"", match.group(3))
    values = np.array([[float(v) for v in row.split(",")] for row in rows])
    return slews, loads, values


def lookup(table, slew, load):
    """Bilinear interpolation, linear past the table's edges."""
    if table is None:
        return 0.0
    slews, loads, values = table
    i = min(max(np.searchsorted(slews, slew) - 1, 0), len(slews) - 2)
    j = min(max(np.searchsorted(loads, load) - 1, 0), len(loads) - 2)
    x = (slew - slews[i]) / (slews[i + 1] - slews[i])
    y = (load - loads[j]) / (loads[j + 1] - loads[j])
    return float((1 - x) * (1 - y) * values[i, j] + x * (1 - y) * values[i + 1, j]
                 + (1 - x) * y * values[i, j + 1] + x * y * values[i + 1, j + 1])


class LibertyCell:
    def __init__(self, text, name):
        self.text = brace_block(text, text.index(f"cell ({name})"))

    def pin(self, pin):
        return brace_block(self.text, self.text.index(f"pin ({pin})"))

    def capacitance(self, pin):
        return float(re.search(r"\bcapacitance : ([0-9.]+);", self.pin(pin)).group(1))

    def arcs(self, out_pin):
        block = self.pin(out_pin)
        for match in re.finditer(r"timing \(\) \{", block):
            group = brace_block(block, match.start())
            related = re.search(r"related_pin : \"(\w+)\";", group).group(1)
            kind = re.search(r"timing_type : (\w+);", group)
            kind = kind.group(1) if kind else "combinational"
            tables = {name: read_table(group, name)
                      for name in ("cell_rise", "cell_fall", "rise_transition", "fall_transition")}
            yield related, kind, tables


def load_cells(corner, names):
    directory = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lib", "NLDM")
    texts = {}
    cells = {}
    for name in sorted(set(names)):
        group = CELL_GROUP[name]
        if group not in texts:
            path = os.path.join(directory, LIBERTY_FILES[group].format(corner=corner))
            opener = gzip.open if path.endswith(".gz") else open
            with opener(path, "rt") as handle:
                texts[group] = handle.read()
        cells[name] = LibertyCell(texts[group], name)
    return cells


# The cells of mce_clk_rst's test clock, in signal order:
# (instance, cell, {input pin: net}, output pin, output net)
def clock_cells(step_cells, skew_cells):
    cells = []

    def delay_line(instance, net_in, net_out, count):
        net = net_in
        for index in range(count):
            following = net_out if index == count - 1 else f"{instance}.tap{index + 1}"
            cells.append((f"{instance}.g_cell[{index}].u_buf", "HB4xp67_ASAP7_75t_R", {"A": net}, "Y", following))
            net = following

    for group in range(1, 4):
        delay_line(f"g_step[{group}].u_step", f"step_clk[{group - 1}]", f"step_clk[{group}]", step_cells)
    delay_line("u_late_scan", "step_clk[0]", "step_clk_late[0]", skew_cells)
    for group in range(1, 4):
        delay_line(f"g_late[{group}].u_late", f"step_clk[{group}]", f"step_clk_late[{group}]", skew_cells)

    def clock_mux(instance, clock_0, clock_1, select, out):
        cells.append((f"{instance}.u_select_inv", "INVx2_ASAP7_75t_R", {"A": select}, "Y", f"{instance}.select_n"))
        cells.append((f"{instance}.u_mux", "AO22x2_ASAP7_75t_R",
                      {"A1": clock_0, "A2": f"{instance}.select_n", "B1": clock_1, "B2": select}, "Y", out))

    for group in range(4):
        instance = f"g_group[{group}]"
        cells.append((f"{instance}.u_hold", "OR4x2_ASAP7_75t_R",
                      {"A": "step_clk[0]", "B": "step_clk_late[0]", "C": f"step_clk[{group}]",
                       "D": f"step_clk_late[{group}]"}, "Y", f"select_hold[{group}]"))
        cells.append((f"{instance}.u_select", "DLLx1_ASAP7_75t_R",
                      {"CLK": f"select_hold[{group}]", "D": "scan_en"}, "Q", f"stagger_select[{group}]"))
        clock_mux(f"{instance}.u_stagger_mux", "step_clk_late[0]", f"step_clk_late[{group}]",
                  f"stagger_select[{group}]", f"test_clk[{group}]")
        clock_mux(f"{instance}.u_mode_mux", "clk", f"test_clk[{group}]", "scan_mode", f"core_clk[{group}]")
    clock_mux("u_axi_mode_mux", "aclk", "test_clk[0]", "scan_mode", "axi_clk")
    return cells


def escape(path):
    return path.replace("[", "\\[").replace("]", "\\]")


def write_sdf(corner, step_cells, skew_cells, out):
    cells = clock_cells(step_cells, skew_cells)
    library = load_cells(corner, [cell for _, cell, _, _, _ in cells])

    loads = {}
    for _, cell, pins, _, _ in cells:
        for pin, net in pins.items():
            loads.setdefault(net, []).append(library[cell].capacitance(pin))

    # Worst of rise and fall per arc, at the driver's output slew
    slew = {}
    lines = ["(DELAYFILE", ' (SDFVERSION "3.0")', ' (DESIGN "mce_clk_rst")',
             f' (PROCESS "{corner}")', " (TIMESCALE 1ps)"]
    for instance, cell, pins, out_pin, out_net in cells:
        fanout = loads.get(out_net, [])
        load = sum(fanout) + wire_load(len(fanout)) if fanout else TREE_LOAD
        worst = {}
        out_slew = 0.0
        for related, kind, tables in library[cell].arcs(out_pin):
            if kind not in ("combinational", "falling_edge", "rising_edge"):
                continue
            in_slew = slew.get(pins[related], PIN_SLEW[corner])
            rise = lookup(tables["cell_rise"], in_slew, load)
            fall = lookup(tables["cell_fall"], in_slew, load)
            before = worst.get((related, kind), (0.0, 0.0))
            worst[(related, kind)] = (max(before[0], rise), max(before[1], fall))
            for name in ("rise_transition", "fall_transition"):
                out_slew = max(out_slew, lookup(tables[name], in_slew, load))
        slew[out_net] = out_slew

        lines.append(f' (CELL (CELLTYPE "{cell}") (INSTANCE {escape(instance)})')
        lines.append("  (DELAY (ABSOLUTE")
        for (related, kind), (rise, fall) in worst.items():
            port = {"falling_edge": f"(negedge {related})", "rising_edge": f"(posedge {related})"}.get(kind, related)
            lines.append(f"   (IOPATH {port} {out_pin} ({rise:.1f}) ({fall:.1f}))")
        lines.append("  ))")
        lines.append(" )")
    lines.append(")")
    with open(out, "w") as handle:
        handle.write("// Generated by scripts/stagger_sdf.py from the kit's Liberty tables\n")
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=sorted(PIN_SLEW))
    parser.add_argument("--step-cells", type=int, required=True, help="HB4 cells in each delay step (STEP_CELLS of mce_clk_rst)")
    parser.add_argument("--skew-cells", type=int, default=2)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if "FLOW_HOME" not in os.environ:
        sys.exit("FLOW_HOME is not set")
    write_sdf(args.corner, args.step_cells, args.skew_cells, args.out)


if __name__ == "__main__":
    main()
