#!/usr/bin/env python3
"""Picture of a routed layout with chosen instances and nets marked, from its GDS and DEF."""
import argparse
import fnmatch
import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

MARK_INSTS = (250, 0)
MARK_NETS = (251, 0)
OUTLINES = (252, 0)
MACROS = (253, 0)


def read_def(path, patterns, net_names):
    """Origins of the matching components and the routed segments of the named nets, in DEF units."""
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = []
    for match in re.finditer(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", components, re.M | re.S):
        name, master, rest = match.groups()
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            placed = re.search(r"\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            if not placed:
                sys.exit(f"mark-layout: component {name} is not placed")
            places.append((name, master, int(placed.group(1)), int(placed.group(2))))

    segments = []
    found = set()
    if net_names:
        nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", nets, re.M | re.S):
            name, body = match.groups()
            if name.replace("\\", "") not in net_names and name not in net_names:
                continue
            found.add(name.replace("\\", ""))
            for route in re.split(r"\bNEW\b|\+\s*ROUTED\b", body)[1:]:
                points = []
                for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", route):
                    last = points[-1] if points else (0, 0)
                    points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
                for start, end in zip(points, points[1:]):
                    segments.append((start, end))
        missing = {name.replace("\\", "") for name in net_names} - found
        if missing:
            sys.exit(f"mark-layout: {len(missing)} nets are not in the DEF, for example {sorted(missing)[0]}")
    return units, places, segments


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--insts", nargs="*", default=[], help="instance name patterns to mark")
    parser.add_argument("--nets", help="file with one net name a line, to mark")
    parser.add_argument("--mark-um", type=float, default=12.0, help="size of an instance mark")
    parser.add_argument("--width", type=int, default=2400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    net_names = set()
    if args.nets:
        with open(args.nets) as file:
            net_names = {line.strip() for line in file if line.strip()}
        if not net_names:
            sys.exit(f"mark-layout: {args.nets} names no net")
    units, places, segments = read_def(args.def_file, args.insts, net_names)
    if args.insts and not places:
        sys.exit("mark-layout: no component matches " + " ".join(args.insts))

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"mark-layout: {args.gds} has {len(tops)} top cells")
    top = tops[0]
    scale = layout.dbu * units

    # marks as boxes on two spare layers of the top cell
    insts_layer = layout.layer(*MARK_INSTS)
    half = args.mark_um / layout.dbu / 2
    for _, _, x, y in places:
        cx, cy = x / scale, y / scale
        top.shapes(insts_layer).insert(db.Box(cx - half, cy - half, cx + half, cy + half))
    nets_layer = layout.layer(*MARK_NETS)
    wire = 3.0 / layout.dbu
    for (x0, y0), (x1, y1) in segments:
        path = db.Path([db.Point(x0 / scale, y0 / scale), db.Point(x1 / scale, y1 / scale)], wire)
        top.shapes(nets_layer).insert(path)

    # die and macro outlines; the kit's own layers stay hidden, so the marks stand out
    top.shapes(layout.layer(*OUTLINES)).insert(top.bbox())
    macro_layer = layout.layer(*MACROS)
    for instance in top.each_inst():
        if not instance.cell.name.startswith("sg13g2_"):
            top.shapes(macro_layer).insert(instance.bbox())

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    for layer, color, pattern in ((OUTLINES, 0x000000, 1), (MACROS, 0xd0d0d0, 0), (MARK_NETS, 0x0000ff, 0),
                                  (MARK_INSTS, 0xff0000, 0)):
        props = lay.LayerProperties()
        props.source = f"{layer[0]}/{layer[1]}@{index + 1}"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = pattern
        props.width = 2
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    box = top.dbbox()
    height = int(args.width * box.height() / box.width())
    view.save_image(args.out, args.width, height)
    if not os.path.isfile(args.out):
        sys.exit("mark-layout: no picture was written")
    print(f"mark-layout: {len(places)} instances and {len(segments)} wire segments marked in {args.out}")


if __name__ == "__main__":
    main()
