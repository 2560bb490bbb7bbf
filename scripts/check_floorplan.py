#!/usr/bin/env python3
"""Hold a placed DEF and the layout settings to the floorplan and scan targets.

Usage: check_floorplan.py --def DEF --config CONFIG_MK [--lef-dir LEF_DIR]
Exits 1 and lists every miss, or prints one line per check and exits 0.
"""
import argparse
import fnmatch
import glob
import os
import re
import sys

TAP_RULE_UM = 30.0
MIN_CHANNEL_UM = 8.0
SIGNAL_LAYERS = {"M2", "M3", "M4", "M5", "M6", "M7"}
ASPECT_TOLERANCE = 0.02

# Edge and share of that edge (from, to) for each interface, as flow/io.tcl places them
PIN_REGIONS = [
    ("host_*", "left", 1 / 3, 1.0),
    ("pass_in*", "left", 0.0, 1 / 3),
    ("pass_out*", "right", 0.0, 1 / 3),
    ("cache_wr_*", "right", 0.55, 1.0),
    ("replay_*", "right", 1 / 3, 0.55),
    ("link_*", "top", 0.0, 1.0),
]
SOUTH_CENTRE = ["s_axi_*", "failover_*", "clk", "aclk", "scan_clk", "rst_n", "aresetn", "por_n",
                "scan_mode", "scan_en", "scan_in*", "scan_out*"]


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+|override\s+)?([A-Z_0-9]+)\s*\??=\s*(.*)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip()
    return settings


def read_lef_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_def(path):
    design = {"rows": [], "components": [], "pins": [], "blockages": [], "wires": []}
    with open(path) as handle:
        text = handle.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    scale = 1.0 / units
    box = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    design["die"] = tuple(int(value) * scale for value in box.groups())

    for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, orient, count_x, count_y, step_x, _ = match.groups()
        design["rows"].append((int(x) * scale, int(y) * scale, int(count_x) * int(step_x) * scale))

    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)(.*?);", section.group(1), re.S):
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            status, x, y, orient = place.groups()
            design["components"].append((name, master, int(x) * scale, int(y) * scale, orient))
        else:
            design["components"].append((name, master, None, None, None))

    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET(.*?);", section.group(1), re.S):
        name, rest = match.groups()
        if "+ SPECIAL" in rest:
            continue
        layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
        place = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
        design["pins"].append((name.replace("\\", ""), layer.group(1) if layer else None,
                               int(place.group(1)) * scale if place else None,
                               int(place.group(2)) * scale if place else None))

    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if section:
        for match in re.finditer(r"(?:\+\s+ROUTED|NEW)\s+(M\d+|Pad)", section.group(1)):
            design["wires"].append(match.group(1))
    return design


def check(def_path, config_path, lef_dir):
    problems = []
    passed = []
    reports = []
    settings = read_config(config_path)
    sizes = read_lef_sizes(lef_dir)
    design = read_def(def_path)
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width = die_x1 - die_x0
    die_height = die_y1 - die_y0

    # Core from the rows of the floorplan, taps and macros included
    rows = design["rows"]
    core_x0 = min(x for x, y, length in rows)
    core_y0 = min(y for x, y, length in rows)
    core_x1 = max(x + length for x, y, length in rows)
    core_y1 = max(y for x, y, length in rows) + 0.27
    core_width = core_x1 - core_x0
    core_height = core_y1 - core_y0

    # Outline
    target_aspect = float(settings.get("ASPECT_TARGET", "0"))
    aspect = core_height / core_width
    if abs(aspect - target_aspect) > ASPECT_TOLERANCE:
        problems.append(f"outline: core {core_width:.1f} x {core_height:.1f} um is {aspect:.3f}:1, target {target_aspect}:1")
    else:
        passed.append(f"outline: core {core_width:.1f} x {core_height:.1f} um, {aspect:.3f}:1")

    # Utilization of cells, taps and macros over the core
    target = float(settings.get("UTILIZATION_TARGET", "0"))
    macros = []
    cells = []
    area = 0.0
    unknown = set()
    unplaced = []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if re.match(r"(FILLER|DECAP)", master):
            continue
        area += width * height
        if x is None:
            unplaced.append(name)
            continue
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        record = (name, master, x, y, x + width, y + height, orient)
        (macros if master.startswith("fakeram") else cells).append(record)
    if unplaced:
        problems.append(f"placement: {len(unplaced)} cells are not placed, such as {unplaced[:3]}")
    if unknown:
        problems.append(f"cells: no LEF size for {', '.join(sorted(unknown)[:5])}")
    # The target holds on the netlist before placement (make check-targets),
    # so the placed figure, with taps and buffers, is a report.
    utilization = area / (core_width * core_height)
    reports.append(f"placed utilization: {100 * utilization:.1f}% (the netlist is held to {100 * target:.0f}% by make check-targets)")

    # SRAM orientation: pins on the left edge in N, on the right in FN. Each
    # pin edge faces open core or the pin edge of a facing SRAM across a
    # channel of at least MIN_CHANNEL_UM.
    if len(macros) != 16:
        problems.append(f"macros: {len(macros)} SRAMs placed, 16 expected")
    for name, master, x0, y0, x1, y1, orient in macros:
        if orient not in ("N", "FN"):
            problems.append(f"macro orientation: {name} is {orient}, pins must stay on a vertical edge (N or FN)")
            continue
        facing_left = orient == "N"
        edge = x0 if facing_left else x1
        nearest = None
        for other in macros:
            if other[0] == name or other[3] >= y1 or other[5] <= y0:
                continue
            gap = edge - other[4] if facing_left else other[2] - edge
            if gap > -1e-3 and (nearest is None or gap < nearest[0]):
                nearest = (gap, other)
        if nearest and nearest[0] < 30.0:
            gap, other = nearest
            partner_faces = (other[6] == "FN") if facing_left else (other[6] == "N")
            if gap < MIN_CHANNEL_UM:
                problems.append(f"macro orientation: pins of {name} face {other[0]} across {gap:.2f} um")
            elif not partner_faces:
                problems.append(f"macro orientation: pins of {name} face the back of {other[0]}")
        inside = die_x0 <= x0 and x1 <= die_x1 and die_y0 <= y0 and y1 <= die_y1
        if not inside:
            problems.append(f"macros: {name} lies outside the die")
    if not any(p.startswith("macro") for p in problems):
        passed.append(f"macros: {len(macros)} SRAMs with pins facing their channels")

    # Keep-outs around the SRAMs
    halo = float(settings.get("MACRO_HALO", "0"))
    intruders = 0
    for cell in cells:
        for macro in macros:
            if cell[2] < macro[4] + halo - 1e-3 and cell[4] > macro[2] - halo + 1e-3 and \
                    cell[3] < macro[5] + halo - 1e-3 and cell[5] > macro[3] - halo + 1e-3:
                intruders += 1
                if intruders <= 5:
                    problems.append(f"keep-out: {cell[0]} lies within {halo} um of {macro[0]}")
    if intruders:
        problems.append(f"keep-out: {intruders} cells in SRAM keep-outs")
    else:
        passed.append(f"keep-out: no cell within {halo} um of an SRAM")

    # Taps: every row segment has one, and no point of a segment lies beyond the rule
    taps = {}
    for name, master, x0, y0, x1, y1, orient in cells:
        if master.startswith("TAPCELL"):
            taps.setdefault(round(y0, 3), []).append((x0 + x1) / 2)
    bare = 0
    far = 0
    for x, y, length in rows:
        places = sorted(t for t in taps.get(round(y, 3), []) if x <= t <= x + length)
        if not places:
            bare += 1
            continue
        gaps = [places[0] - x, x + length - places[-1]] + [(b - a) / 2 for a, b in zip(places, places[1:])]
        if max(gaps) > TAP_RULE_UM:
            far += 1
    if bare or far:
        problems.append(f"taps: {bare} row segments without a tap, {far} with a point over {TAP_RULE_UM} um from one")
    else:
        passed.append(f"taps: every one of {len(rows)} row segments within {TAP_RULE_UM} um of a tap")

    # Pins by interface
    def side_of(x, y):
        distances = {"left": x - die_x0, "right": die_x1 - x, "bottom": y - die_y0, "top": die_y1 - y}
        return min(distances, key=distances.get)

    misplaced = []
    for name, layer, x, y in design["pins"]:
        if x is None:
            misplaced.append(f"{name} is not placed")
            continue
        base = re.sub(r"\[\d+\]$", "", name)
        side = side_of(x, y)
        for pattern, edge, start, end in PIN_REGIONS:
            if fnmatch.fnmatchcase(base, pattern) or fnmatch.fnmatchcase(name, pattern):
                along = (y - die_y0) / die_height if edge in ("left", "right") else (x - die_x0) / die_width
                if side != edge or not start - 0.01 <= along <= end + 0.01:
                    misplaced.append(f"{name} on the {side} edge at {along:.2f}, wanted {edge} {start:.2f}-{end:.2f}")
                break
        else:
            if any(fnmatch.fnmatchcase(base, p) or fnmatch.fnmatchcase(name, p) for p in SOUTH_CENTRE):
                along = (x - die_x0) / die_width
                if side != "bottom" or not 0.19 <= along <= 0.81:
                    misplaced.append(f"{name} on the {side} edge at {along:.2f}, wanted the south centre")
            else:
                misplaced.append(f"{name} belongs to no interface")
        if layer not in SIGNAL_LAYERS:
            misplaced.append(f"{name} is on {layer}, signals use M2 to M7")
    if misplaced:
        problems.extend(f"pins: {text}" for text in misplaced[:20])
        problems.append(f"pins: {len(misplaced)} pins off their interface's edge, band or layers")
    else:
        passed.append(f"pins: {len(design['pins'])} pins on their interfaces' edges and bands, on M2 to M7")

    # Routing layers in the settings and on any signal wire already routed
    layers = set()
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        layers.add(settings.get(key))
    for key in ("IO_PLACER_H", "IO_PLACER_V"):
        layers.update(settings.get(key, "").split())
    bad_layers = sorted(layer for layer in layers if layer not in SIGNAL_LAYERS)
    bad_wires = sorted(set(design["wires"]) - SIGNAL_LAYERS - {"M1"})
    if settings.get("MAX_ROUTING_LAYER") != "M7" or bad_layers or bad_wires:
        problems.append(f"layers: settings name {bad_layers or 'no bad layer'}, wires on {bad_wires or 'no bad layer'}, top {settings.get('MAX_ROUTING_LAYER')}")
    else:
        passed.append("layers: signal routing and pins on M2 to M7")

    # Scan: every flop is a scan flop
    plain = [name for name, master, *rest in design["components"] if re.match(r"DFF", master)]
    scan = [name for name, master, *rest in design["components"] if re.match(r"SDF", master)]
    if plain or not scan:
        problems.append(f"scan: {len(plain)} flops without scan, such as {plain[:3]}; {len(scan)} scan flops")
    else:
        passed.append(f"scan: all {len(scan)} flops are scan flops")
    return problems, passed, reports


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF")
    parser.add_argument("--config", required=True, help="layout settings (flow/config.mk)")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    args = parser.parse_args(argv)
    try:
        problems, passed, reports = check(args.def_path, args.config, args.lef_dir)
    except (OSError, AttributeError, ValueError) as error:
        print(f"FAIL: cannot read the inputs: {error}")
        return 1
    for line in reports:
        print(f"report: {line}")
    for line in passed:
        print(f"pass: {line}")
    for line in problems:
        print(f"FAIL: {line}")
    print(f"{len(passed)} passed, {len(problems)} failed")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
