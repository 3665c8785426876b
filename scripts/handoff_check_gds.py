#!/usr/bin/env python3
import argparse
import sys

import klayout.db as db


failures = []


def fail(message):
    failures.append(message)
    if len(failures) <= 20:
        print(f"FAIL {message}")


def give_up(message):
    print(f"ERROR handoff-check-gds: {message}")
    sys.exit(2)


def die_of(def_file):
    with open(def_file) as stream:
        for line in stream:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            if line.startswith("DIEAREA"):
                numbers = [int(word) for word in line.replace("(", " ").replace(")", " ").split()[1:-1]]
                return [value / units for value in numbers]
    give_up(f"{def_file} has no DIEAREA")


def shape_counts(cell, layout):
    return {(info.layer, info.datatype): cell.shapes(index).size()
            for index, info in zip(layout.layer_indexes(), layout.layer_infos()) if cell.shapes(index).size()}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--block", nargs=4, metavar=("CELL", "COPIES", "GDS", "DEF"),
                        help="a hardened block, its copies and its own layout")
    parser.add_argument("--boundary", nargs=2, type=int, default=[100, 0], metavar=("LAYER", "DATATYPE"))
    parser.add_argument("--overhang", type=float, default=0.1, help="um that shapes may reach past the die")
    parser.add_argument("--black-boxes", default="fakeram",
                        help="prefix of cells that may stand empty")
    arguments = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(arguments.gds)
    except RuntimeError as error:
        give_up(f"cannot read {arguments.gds}: {error}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.top]:
        fail(f"the top cells are {tops}, not {arguments.top}")
    top = layout.cell(arguments.top)
    if top is None:
        give_up(f"{arguments.gds} has no cell {arguments.top}")

    # The boundary layer must be the layout's die. Rails, pins and the
    # cells' own layers reach a little past it, which is reported, and more
    # than the allowance fails.
    x1, y1, x2, y2 = die_of(arguments.def_file)
    boundary = top.dbbox_per_layer(layout.layer(*arguments.boundary))
    if boundary.empty():
        fail(f"{arguments.top} has no shape on the boundary layer {arguments.boundary[0]}/{arguments.boundary[1]}")
    elif max(abs(boundary.left - x1), abs(boundary.bottom - y1), abs(boundary.right - x2),
             abs(boundary.top - y2)) > 0.001:
        fail(f"{arguments.top} has its boundary at {boundary}, the die ({x1}, {y1}) to ({x2}, {y2})")
    box = top.dbbox()
    overhang = max(x1 - box.left, y1 - box.bottom, box.right - x2, box.top - y2, 0.0)
    if overhang > arguments.overhang:
        fail(f"{arguments.top} reaches {overhang:.3f} um past its die, over {arguments.overhang} um")

    # Every cell holds shapes or other cells, except the SRAMs, which the
    # chip's own SRAM layouts replace.
    empty = [cell.name for cell in layout.each_cell() if cell.is_empty() or
             (not shape_counts(cell, layout) and cell.child_cells() == 0)]
    black_boxes = sorted(name for name in empty if name.startswith(arguments.black_boxes))
    others = sorted(name for name in empty if not name.startswith(arguments.black_boxes))
    if others:
        fail(f"{len(others)} cells are empty, such as {others[0]}")

    # A hardened block is merged whole: its copies are placed, and its cell
    # holds what its own GDS holds.
    if arguments.block:
        name, copies, block_gds, block_def = arguments.block
        cell = layout.cell(name)
        if cell is None:
            fail(f"{arguments.gds} has no cell {name}")
        else:
            placed = sum(1 for instance in top.each_inst() if instance.cell.name == name)
            if placed != int(copies):
                fail(f"{arguments.top} places {placed} copies of {name}, expected {copies}")
            block_layout = db.Layout()
            block_layout.read(block_gds)
            own = block_layout.cell(name)
            if own is None:
                give_up(f"{block_gds} has no cell {name}")
            merged_counts = shape_counts(cell, layout)
            own_counts = shape_counts(own, block_layout)
            if merged_counts != own_counts or cell.child_instances() != own.child_instances():
                fail(f"{name} in {arguments.gds} differs from {block_gds}: "
                     f"{sum(merged_counts.values())} shapes and {cell.child_instances()} instances "
                     f"against {sum(own_counts.values())} and {own.child_instances()}")
            bx1, by1, bx2, by2 = die_of(block_def)
            block_box = cell.dbbox_per_layer(layout.layer(*arguments.boundary))
            if abs(block_box.width() - (bx2 - bx1)) > 0.001 or abs(block_box.height() - (by2 - by1)) > 0.001:
                fail(f"{name} has its boundary at {block_box}, its die is {bx2 - bx1} x {by2 - by1} um")

    print(f"{arguments.top}: {layout.cells()} cells, boundary {boundary.width():.3f} x {boundary.height():.3f} um, "
          f"shapes up to {overhang:.3f} um past it, "
          f"empty SRAM cells: {', '.join(black_boxes) if black_boxes else 'none'}")
    if failures:
        print(f"handoff-check-gds {arguments.top}: {len(failures)} failures")
        sys.exit(1)
    print(f"handoff-check-gds {arguments.top}: passed")


if __name__ == "__main__":
    main()
