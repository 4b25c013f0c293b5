#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


def own_shapes(layout, cell):
    return sum(cell.shapes(layer).size() for layer in layout.layer_indexes())


def drop_repeats(layout, cell):
    """Removes shapes that a cell holds twice, the same on the same layer."""
    dropped = 0
    for layer in layout.layer_indexes():
        shapes = cell.shapes(layer)
        seen = set()
        repeats = []
        for shape in shapes.each():
            key = shape.to_s()
            if key in seen:
                repeats.append(shape)
            else:
                seen.add(key)
        for shape in repeats:
            shapes.erase(shape)
        dropped += len(repeats)
    return dropped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--top-cell", default="tl1_top")
    parser.add_argument("--partition-cell", default="tl1_bank_group")
    parser.add_argument("--copies", type=int, default=4)
    args = parser.parse_args()

    problems = []
    partition = db.Layout()
    partition.read(args.partition)
    top = db.Layout()
    top.read(args.top)
    if [cell.name for cell in top.top_cells()] != [args.top_cell]:
        problems.append(f"{args.top}: top cells {[cell.name for cell in top.top_cells()]}")
    if [cell.name for cell in partition.top_cells()] != [args.partition_cell]:
        problems.append(f"{args.partition}: top cell is not {args.partition_cell}")
    if not top.has_cell(args.partition_cell):
        problems.append(f"{args.top}: no cell {args.partition_cell}")
    if problems:
        for problem in problems:
            print(problem)
        print("gds FAIL: files not as expected")
        return 1

    # The merge of the partition's GDS into the top's joins the library cells
    # of both by name, so each cell that both use holds its shapes twice.
    # The second copies are dropped, and then every cell must match the
    # partition's own GDS.
    dropped = 0
    cells = 0
    for cell in top.each_cell():
        if cell.name == args.top_cell:
            continue
        removed = drop_repeats(top, cell)
        dropped += removed
        cells += removed > 0
    print(f"gds: {dropped} repeated shapes dropped from {cells} cells")

    copies = sum(1 for instance in top.cell(args.top_cell).each_inst()
                 if instance.cell.name == args.partition_cell)
    if copies != args.copies:
        problems.append(f"{args.top_cell} places {copies} copies of {args.partition_cell}, not {args.copies}")
    # a cell may hold a repeated shape of its own, so the partition's cells
    # are compared without their repeats as well
    merged = top.cell(args.partition_cell)
    for cell in partition.each_cell():
        drop_repeats(partition, cell)
    differing = []
    for index in [merged.cell_index()] + list(merged.called_cells()):
        cell = top.cell(index)
        if not partition.has_cell(cell.name):
            differing.append(f"{cell.name} (missing)")
            continue
        own = partition.cell(cell.name)
        if (own_shapes(top, cell), cell.dbbox().to_s()) != (own_shapes(partition, own), own.dbbox().to_s()):
            differing.append(cell.name)
    if differing:
        problems.append(f"{len(differing)} cells of {args.partition_cell} differ from its own GDS, first {differing[0]}")
    if own_shapes(partition, partition.cell(args.partition_cell)) == 0:
        problems.append(f"{args.partition_cell} has no shapes")

    top.write(args.out)
    for problem in problems:
        print(problem)
    verdict = "FAIL" if problems else "PASS"
    print(f"gds {verdict}: {args.out} places {copies} copies of {args.partition_cell}, whose "
          f"{len(list(merged.called_cells())) + 1} cells match {args.partition}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
