#!/usr/bin/env python3
"""Cut the routed design's SDF down to the test-clock cone and check that every arc is there."""
import argparse
import re
import sys

CHECK_ROLES = {"setup", "hold", "width", "recovery", "removal", "period", "skew", "nochange"}
CHECK_KINDS = {"SETUP", "HOLD", "SETUPHOLD", "WIDTH", "RECOVERY", "REMOVAL", "RECREM", "PERIOD", "SKEW", "NOCHANGE"}


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


def split_pin(reference):
    """Instance and pin of an SDF pin reference, split at the last unescaped divider."""
    match = re.match(r"^(.*[^\\])\.([^.\\]+)$", reference)
    if match is None:
        return None, reference
    return plain(match.group(1)), match.group(2)


def strip_edge(port):
    match = re.match(r"^\((?:posedge|negedge)\s+(\S+)\)$", port)
    return match.group(1) if match else port


def read_expected(path):
    cells = set()
    delays = set()
    checks = set()
    wires = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "CELL" and len(words) == 5:
                instance, source, target, role = words[1:]
                cells.add(instance)
                if role in CHECK_ROLES:
                    checks.add((instance, role.upper(), source, target))
                else:
                    delays.add((instance, source, target))
            elif words[0] == "INTERCONNECT" and len(words) == 3:
                wires.add((words[1].replace("/", "."), words[2].replace("/", ".")))
            else:
                sys.exit(f"FAIL unparsed line in {path}: {line.strip()}")
    return cells, delays, checks, wires


def wire_end(reference):
    instance, pin = split_pin(reference)
    return pin if instance is None else f"{instance}.{pin}"


def cut_sdf(path, cells, wire_loads):
    """Returns the header, the kept interconnect lines and the kept cell blocks."""
    header = []
    interconnects = []
    blocks = []
    with open(path) as handle:
        lines = handle.readlines()
    index = 0
    while index < len(lines) and lines[index].strip() != "(CELL":
        header.append(lines[index])
        index += 1
    while index < len(lines):
        if lines[index].strip() != "(CELL":
            index += 1
            continue
        start = index
        depth = 0
        while True:
            depth += lines[index].count("(") - lines[index].count(")")
            index += 1
            if depth == 0:
                break
        block = lines[start:index]
        instance = re.match(r"^\s*\(INSTANCE\s*(.*?)\)\s*$", block[2])
        if instance is None:
            sys.exit(f"FAIL no INSTANCE line in the cell at line {start + 1} of {path}")
        name = plain(instance.group(1).strip())
        if name in cells:
            blocks.append((name, block))
        elif name == "":
            for line in block:
                words = line.split()
                if words and words[0] == "(INTERCONNECT" and wire_end(words[2]) in wire_loads:
                    interconnects.append(line)
    return header, interconnects, blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--sdf", required=True, help="the SDF of the whole design")
    parser.add_argument("--arcs", required=True, help="the cone's arcs, written with it")
    parser.add_argument("--design", default="mce_stagger_cone")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, delays, checks, wires = read_expected(args.arcs)
    wire_loads = {load for _, load in wires}
    header, interconnects, blocks = cut_sdf(args.sdf, cells, wire_loads)

    # What the SDF carries for the cone
    found_delays = set()
    found_checks = set()
    found_wires = set()
    delay_lines = 0
    for name, block in blocks:
        for line in block:
            iopath = re.search(r"\(IOPATH\s+(\(\w+edge\s+\w+\)|\S+)\s+(\S+)\s+\(", line)
            if iopath:
                delay_lines += 1
                found_delays.add((name, strip_edge(iopath.group(1)), iopath.group(2)))
                continue
            check = re.match(r"^\s*\((\w+)\s+(\(\w+edge\s+\w+\)|\w+)\s+(\(\w+edge\s+\w+\)|\w+)?", line)
            if check and check.group(1) in CHECK_KINDS:
                data = strip_edge(check.group(2))
                reference = strip_edge(check.group(3)) if check.group(3) else data
                found_checks.add((name, check.group(1), reference, data))
    for line in interconnects:
        words = line.split()
        found_wires.add((wire_end(words[1]), wire_end(words[2])))

    failed = 0
    missing_cells = cells - {name for name, _ in blocks}
    report = [
        ("cells", len(cells), len(cells) - len(missing_cells), sorted(missing_cells)),
        ("cell arcs", len(delays), len(delays & found_delays), sorted(delays - found_delays)),
        ("timing checks", len(checks), len(checks & found_checks), sorted(checks - found_checks)),
        ("wires", len(wires), len(wires & found_wires), sorted(wires - found_wires)),
    ]
    for kind, expected, annotated, missing in report:
        verdict = "ok" if expected == annotated and expected > 0 else "FAIL"
        failed += verdict == "FAIL"
        print(f"{kind}: {annotated} of {expected} annotated {verdict}")
        for item in missing[:10]:
            print(f"  missing {' '.join(item) if isinstance(item, tuple) else item}")
    extra = (found_delays - delays) | (found_wires - wires)
    if extra:
        failed += 1
        print(f"FAIL {len(extra)} SDF arcs not in the cone, such as {sorted(extra)[0]}")
    print(f"{delay_lines} IOPATH lines with conditions, {len(interconnects)} INTERCONNECT lines")
    if failed:
        return 1

    with open(args.out, "w") as handle:
        handle.write(f"// Generated by scripts/stagger_routed_sdf.py from {args.sdf}\n")
        for line in header:
            handle.write(line.replace(re.search(r'\(DESIGN "[^"]*"\)', line).group(0), f'(DESIGN "{args.design}")')
                         if "(DESIGN " in line else line)
        handle.write(' (CELL\n  (CELLTYPE "%s")\n  (INSTANCE)\n  (DELAY\n   (ABSOLUTE\n' % args.design)
        handle.writelines(interconnects)
        handle.write("   )\n  )\n )\n")
        for _, block in blocks:
            handle.writelines(block)
        handle.write(")\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
