#!/usr/bin/env python3
"""Read the GDS view back with KLayout and report its top cell, outline and contents."""
import argparse
import sys

import klayout.db as kdb

SRAMS = ("fakeram_256x128", "fakeram_256x64")


def survey(path):
    layout = kdb.Layout()
    layout.read(path)
    lines = [f"RESULT gds dbu_um {layout.dbu:g}"]
    tops = [cell.name for cell in layout.top_cells()]
    lines.append(f"RESULT gds top_cells {len(tops)} {' '.join(tops)}")
    if len(tops) != 1:
        return lines

    top = layout.top_cells()[0]
    box = top.dbbox()
    lines.append(f"RESULT gds outline_um {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}")
    lines.append(f"RESULT gds cells {layout.cells()}")

    # A cell without shapes or children is a layout that the merge did not find
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty()]
    lines.append(f"RESULT gds empty_cells {len(empty)} {' '.join(sorted(empty)[:10])}".rstrip())

    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    lines.append(f"RESULT gds top_instances {sum(placed.values())}")
    for sram in SRAMS:
        lines.append(f"RESULT gds sram {sram} {placed.get(sram, 0)}")

    layers = sorted(f"{info.layer}/{info.datatype}" for info in layout.layer_infos()
                    if not top.bbox_per_layer(layout.layer(info)).empty())
    lines.append(f"RESULT gds layers {len(layers)} {' '.join(layers)}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True, help="GDS file")
    parser.add_argument("--out", required=True, help="report to write")
    args = parser.parse_args()
    try:
        lines = survey(args.gds)
    except RuntimeError as error:
        print(f"views_read_gds: {args.gds}: {error}", file=sys.stderr)
        return 1
    lines.append("RESULT end")
    with open(args.out, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
