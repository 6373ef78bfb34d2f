#!/usr/bin/env python3
# ============================================================================
# handoff_gds.py  top GDS with abstracts in its black boxes
# ============================================================================
"""Fill the black-box cells of the routed GDS from their LEF and list its hierarchy."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--tech", required=True, help="KLayout technology with the LEF reader's layer map")
    parser.add_argument("--lef", nargs="+", required=True, help="abstracts of the black boxes")
    parser.add_argument("--partition", required=True)
    parser.add_argument("--partitions", type=int, required=True)
    parser.add_argument("--out")
    parser.add_argument("--hierarchy", required=True)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    top = layout.top_cell()

    # Abstracts from the LEF reader: boundary, pins and labels
    technology = db.Technology()
    technology.load(args.tech)
    options = technology.load_layout_options
    options.lefdef_config.lef_files = []
    abstracts = db.Layout()
    abstracts.dbu = layout.dbu
    for lef in args.lef:
        abstracts.read(lef, options)

    filled = []
    for cell in list(layout.each_cell()):
        if not cell.is_ghost_cell():
            continue
        source = abstracts.cell(cell.name)
        if source is None or source.bbox().empty():
            continue
        cell.ghost_cell = False
        for index in abstracts.layer_indexes():
            target = layout.layer(abstracts.get_info(index))
            cell.shapes(target).insert(source.shapes(index))
        filled.append(cell.name)

    # Hierarchy below the top cell
    lines = [f"top cell {top.name}, bounding box {top.dbbox()} um, {layout.cells()} cells",
             "", f"{'cell':<34} {'placed':>8}  content"]
    placed = {}
    for instance in top.each_inst():
        name = instance.cell.name
        placed[name] = placed.get(name, 0) + instance.size()
    failures = []
    for name in sorted(placed, key=lambda item: (-layout.cell(item).child_cells(), item)):
        cell = layout.cell(name)
        if cell.is_ghost_cell():
            content = "MISSING (no layout)"
        elif cell.child_cells():
            content = f"layout, {cell.child_cells()} child cells"
        elif name in filled:
            content = "abstract from LEF"
        else:
            content = "layout"
        if name == args.partition or name in filled:
            lines.append(f"{name:<34} {placed[name]:>8}  {content}")
    partition = layout.cell(args.partition)
    if partition is not None:
        inside = {}
        for instance in partition.each_inst():
            if instance.cell.name in filled or instance.cell.is_ghost_cell():
                inside[instance.cell.name] = inside.get(instance.cell.name, 0) + instance.size()
        for name in sorted(inside):
            content = "MISSING (no layout)" if layout.cell(name).is_ghost_cell() else "abstract from LEF"
            lines.append(f"  {args.partition}/{name:<23} {inside[name]:>8}  {content}")
    ghosts = sorted(cell.name for cell in layout.each_cell() if cell.is_ghost_cell())
    lines.append("")
    lines.append(f"other cells placed in the top: {len(placed) - 1 - len([n for n in filled if n in placed])}")
    lines.append(f"abstracts filled from LEF: {' '.join(filled) if filled else 'none'}")
    lines.append(f"cells without layout: {' '.join(ghosts) if ghosts else 'none'}")

    if placed.get(args.partition, 0) != args.partitions:
        failures.append(f"{placed.get(args.partition, 0)} instances of {args.partition}, not {args.partitions}")
    if partition is None or partition.is_ghost_cell() or not partition.child_cells():
        failures.append(f"{args.partition} has no layout")
    if ghosts:
        failures.append(f"cells without layout: {' '.join(ghosts)}")
    lines.append("")
    lines.extend(f"FAIL  {text}" for text in failures)
    if not failures:
        lines.append("PASS  every placed cell has a layout or an abstract")

    with open(args.hierarchy, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        sys.exit(1)
    if args.out:
        layout.write(args.out)
        print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
