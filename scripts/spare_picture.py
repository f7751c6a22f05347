#!/usr/bin/env python3
"""Picture of the spare groups over the routed layout, from its GDS and DEF."""

import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay


def spare_boxes(def_path):
    text = open(def_path).read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S).group(1)
    groups = {}
    for match in re.finditer(r"-\s+(spare_(\d+)_(\d+)_\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                             section, re.S):
        key = (match.group(2), match.group(3))
        x, y = int(match.group(4)) / dbu, int(match.group(5)) / dbu
        box = groups.get(key, [x, y, x, y])
        groups[key] = [min(box[0], x), min(box[1], y), max(box[2], x), max(box[3], y + 2.72)]
    return groups


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=2400)
    args = parser.parse_args()

    groups = spare_boxes(args.def_file)
    if len(groups) == 0:
        print("spare picture: no spare cells in the DEF")
        return 1

    view = lay.LayoutView()
    view.load_layout(args.gds, True)
    view.max_hier()
    cell_view = view.active_cellview()
    layout = cell_view.layout()
    marker = layout.layer(db.LayerInfo(1000, 0, "spares"))
    top = cell_view.cell
    margin = 6.0
    for box in groups.values():
        top.shapes(marker).insert(db.DBox(box[0] - margin, box[1] - margin, box[2] + 14.0 + margin, box[3] + margin))
    view.add_missing_layers()
    iterator = view.begin_layers()
    while not iterator.at_end():
        props = iterator.current().dup()
        if props.source_layer == 1000:
            props.fill_color = 0xff2020
            props.frame_color = 0xff2020
            props.dither_pattern = 0
            props.width = 3
            props.transparent = False
        view.set_layer_properties(iterator, props)
        iterator.next()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.output, args.width, height)
    print(f"spare picture: {len(groups)} groups marked, {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
