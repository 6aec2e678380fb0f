#!/usr/bin/env python3
"""Merges the routed DEF of the shaper with the kit's cell and SRAM layouts into one GDS."""

import argparse
import fnmatch
import os
import re
import sys

import klayout.db as kdb

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class MergeError(Exception):
    pass


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(.+)", line)
            if not match:
                raise MergeError("%s:%d: not a plain set line: %s" % (path, number, line))
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    return settings


def environment(name):
    value = os.environ.get(name)
    if not value:
        raise MergeError("environment variable %s is not set" % name)
    return value


def readable(path):
    if not os.access(path, os.R_OK):
        raise MergeError("%s is missing" % path)
    return path


# The LEF views are those that the router used: the flow platform's, else the kit's.
def lef_file(settings, name, kit_folder):
    platform = os.path.join(environment("FLOW_HOME"), settings["platform_dir"], "lef", name)
    if os.access(platform, os.R_OK):
        return platform
    return readable(os.path.join(environment("PDK_ROOT"), "ihp-sg13g2", "libs.ref", kit_folder, name))


def kit_file(relative):
    return readable(os.path.join(environment("PDK_ROOT"), "ihp-sg13g2", relative))


def layer_numbers(map_file):
    """(layer, datatype) of each metal's drawing and pin purposes, from the kit's layer map."""
    found = {}
    with open(map_file) as handle:
        for line in handle:
            words = line.split()
            if len(words) != 4 or words[0] not in METALS:
                continue
            purposes = words[1].split(",")
            key = (int(words[2]), int(words[3]))
            if "NET" in purposes:
                found.setdefault(words[0], {})["drawing"] = key
            elif purposes == ["PIN", "LEFPIN"]:
                found.setdefault(words[0], {})["pin"] = key
    for metal in METALS:
        if set(found.get(metal, {})) != {"drawing", "pin"}:
            raise MergeError("%s: no drawing and pin purposes for %s" % (map_file, metal))
    return found


def merge(arguments):
    settings = read_settings(arguments.settings)
    masters = settings["sram_masters"]
    lefs = [lef_file(settings, settings["tech_lef"], "sg13g2_stdcell/lef"),
            lef_file(settings, settings["cell_lef"], "sg13g2_stdcell/lef")]
    lefs += [lef_file(settings, master + ".lef", settings["sram_dir"] + "/lef") for master in masters]
    layouts = [kit_file(settings["cell_gds"])]
    layouts += [kit_file("%s/%s.gds" % (settings["sram_gds_dir"], master)) for master in masters]
    layer_map = kit_file(settings["layer_map"])

    options = kdb.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = layer_map
    config.lef_files = lefs
    config.read_lef_with_def = False
    config.macro_layout_files = layouts
    # cells come from their GDS alone; their LEF abstracts must not add shapes
    config.macro_resolution_mode = 2
    config.produce_cell_outlines = False
    config.paths_relative_to_cwd = True
    layout = kdb.Layout()
    layout.read(readable(arguments.def_file), options)

    tops = layout.top_cells()
    if len(tops) != 1:
        raise MergeError("the DEF gave %d top cells" % len(tops))
    top = tops[0]
    if top.name != settings["design_top"]:
        raise MergeError("top cell %s, expected %s" % (top.name, settings["design_top"]))

    # every placed cell must have come with its layout
    empty = []
    used = {}
    for instance in top.each_inst():
        cell = instance.cell
        used[cell.name] = used.get(cell.name, 0) + 1
        if cell.is_empty() or cell.bbox().empty():
            empty.append(cell.name)
    allowed = settings.get("gds_empty_cells", [])
    empty = sorted(name for name in set(empty) if not any(fnmatch.fnmatchcase(name, pattern) for pattern in allowed))
    if empty:
        raise MergeError("%d placed cells have no layout, such as %s" % (len(empty), ", ".join(empty[:5])))
    for master in masters:
        if master not in used:
            raise MergeError("no instance of %s in the DEF" % master)
    print("cells placed: %d instances of %d masters" % (sum(used.values()), len(used)))

    # Pins must also be drawn on their metal's drawing layer, or wires can seem to stop short of them.
    numbers = layer_numbers(layer_map)
    copied = 0
    for metal in METALS:
        pin_index = layout.find_layer(*numbers[metal]["pin"])
        if pin_index is None:
            continue
        drawing_index = layout.layer(*numbers[metal]["drawing"])
        pins = kdb.Region(top.shapes(pin_index))
        missing = pins - kdb.Region(top.shapes(drawing_index))
        if not missing.is_empty():
            top.shapes(drawing_index).insert(missing)
            copied += missing.count()
        print("%s pins: %d shapes, %d not on drawing" % (metal, pins.count(), missing.count()))
    print("pin shapes copied to drawing: %d" % copied)

    save = kdb.SaveLayoutOptions()
    save.format = "GDS2"
    save.select_cell(top.cell_index())
    save.write_context_info = False
    layout.write(arguments.out + ".new", save)
    os.replace(arguments.out + ".new", arguments.out)
    print("wrote %s: top %s, %d cells, %.2f x %.2f um" % (arguments.out, top.name, layout.cells(),
          top.dbbox().width(), top.dbbox().height()))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    try:
        merge(arguments)
    except (MergeError, OSError, KeyError, RuntimeError) as error:
        print("GDS-FAIL: %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
