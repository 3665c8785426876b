#!/usr/bin/env python3
import argparse
import re

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--block-def", help="DEF of the hardened block, drawn inside each instance")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--straps", nargs="*", default=["M8"])
parser.add_argument("--resolution", type=float, default=0.5, help="um a pixel")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# macro sizes
sizes = {}
for lef in args.lef:
    macro = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            macro = words[1]
        elif macro and len(words) >= 4 and words[0] == "SIZE":
            sizes[macro] = (float(words[1]), float(words[3]))


def components(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    placed = []
    for match in pattern.finditer(section):
        instance, master, x, y, orient = match.groups()
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        placed.append((instance, master, int(x) / units, int(y) / units, orient, width, height))
    return placed


# fillers, decaps and taps are left out, so that the picture shows where the logic sits
def kind_of(master):
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        return None
    if master.startswith("ftu_slice"):
        return "slices"
    if master.startswith("fakeram"):
        return "srams"
    return "cells"


# supply straps from the DEF's special nets
options = db.LoadLayoutOptions()
config = options.lefdef_config
config.lef_files = args.lef
config.read_lef_with_def = False
for flag in ["produce_routing", "produce_via_geometry", "produce_pins", "produce_obstructions",
             "produce_blockages", "produce_labels", "produce_lef_pins", "produce_cell_outlines"]:
    setattr(config, flag, False)
config.produce_special_routing = True
source = db.Layout()
source.read(args.def_file, options)
top = source.top_cell()

picture = db.Layout()
picture.dbu = source.dbu
cell = picture.create_cell(top.name)
kinds = ["slices", "block_cells", "cells", "srams", "straps", "die", "labels"]
layers = {kind: picture.layer(db.LayerInfo(number, 0, kind)) for number, kind in enumerate(kinds, 1)}

# cells of the top, and of each block instance mirrored as the instance is
block_parts = components(args.block_def) if args.block_def else []
for instance, master, x, y, orient, width, height in components(args.def_file):
    kind = kind_of(master)
    if kind is None:
        continue
    cell.shapes(layers[kind]).insert(db.DBox(x, y, x + width, y + height))
    if kind != "slices":
        continue
    cell.shapes(layers["labels"]).insert(db.DText(instance, db.DTrans(x + width / 2, y + height / 2)))
    for _, part, part_x, part_y, _, part_width, part_height in block_parts:
        part_kind = kind_of(part)
        if part_kind is None:
            continue
        if orient in ("FN", "S"):
            part_x = width - part_x - part_width
        if orient in ("FS", "S"):
            part_y = height - part_y - part_height
        cell.shapes(layers["block_cells" if part_kind == "cells" else part_kind]).insert(
            db.DBox(x + part_x, y + part_y, x + part_x + part_width, y + part_y + part_height))

# Straps are drawn as their centre lines. Drawn at their width, the grid's
# 2 um straps on a 3 um pitch would cover most of the cells.
for name in args.straps:
    index = [i for i in source.layer_indexes() if source.get_info(i).name == name][0]
    for strap in db.Region(top.begin_shapes_rec(index)).each():
        box = strap.bbox()
        centre = box.center()
        if box.width() > box.height():
            ends = [db.Point(box.left, centre.y), db.Point(box.right, centre.y)]
        else:
            ends = [db.Point(centre.x, box.bottom), db.Point(centre.x, box.top)]
        cell.shapes(layers["straps"]).insert(db.Path(ends, 0))
cell.shapes(layers["die"]).insert(top.bbox())

# fill colour, frame colour, hollow, line width
styles = {
    "slices": ("#eef2f5", "#1f2f3f", False, 2),
    "block_cells": ("#8f9f80", "#6f7f60", False, 1),
    "cells": ("#5f7fa8", "#4f6f98", False, 1),
    "srams": ("#e0903a", "#8a4a10", False, 1),
    "straps": ("#c03030", "#c03030", True, 1),
    "die": ("#ffffff", "#000000", True, 2),
    "labels": ("#000000", "#000000", False, 1),
}
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("default-text-size", "12")
view.show_layout(picture, False)
view.max_hier()
view.clear_layers()
for kind in kinds:
    info = picture.get_info(layers[kind])
    fill, frame, hollow, width = styles[kind]
    properties = lay.LayerProperties()
    properties.source = f"{info.layer}/{info.datatype}"
    properties.fill_color = int(fill[1:], 16)
    properties.frame_color = int(frame[1:], 16)
    properties.dither_pattern = 1 if hollow else 0
    properties.width = width
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
box = top.dbbox()
view.save_image(args.out, int(box.width() / args.resolution), int(box.height() / args.resolution))
print(f"picture {args.out}")
