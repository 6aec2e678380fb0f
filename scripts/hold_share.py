#!/usr/bin/env python3
"""Share of hold and delay cells in the standard-cell area of a routed netlist."""

import argparse
import re
import sys

TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|([()\[\],;:.=\{\}])",
                   re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1")
DELAY_CELL = re.compile(r"sg13g2_dlygate\w*")


class InputError(Exception):
    pass


def tokens(path):
    with open(path) as handle:
        text = handle.read()
    found = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            raise InputError("%s:%d: unparsed text: %s" % (path, line, text[position:position + 40].split("\n")[0]))
        word = next((group for group in match.groups() if group is not None), None)
        if word is not None:
            found.append((word, line))
        else:
            line += match.group(0).count("\n")
        position = match.end()
    return found


def read_netlist(path, top):
    """Instances of the top module as (name, master); every statement must be a declaration, an assign or an
    instance with named pins."""
    words = tokens(path)
    at = 0

    def expect(word):
        nonlocal at
        if at >= len(words) or words[at][0] != word:
            raise InputError("%s:%d: expected '%s'" % (path, words[min(at, len(words) - 1)][1], word))
        at += 1

    def skip_to(end):
        nonlocal at
        depth = 0
        while at < len(words):
            word = words[at][0]
            at += 1
            if word in "([{":
                depth += 1
            elif word in ")]}":
                depth -= 1
            elif word == end and depth == 0:
                return
        raise InputError("%s: no '%s' before the end" % (path, end))

    instances = []
    modules = []
    while at < len(words):
        expect("module")
        name = words[at][0]
        at += 1
        modules.append(name)
        skip_to(";")
        while True:
            if at >= len(words):
                raise InputError("%s: module %s has no endmodule" % (path, name))
            word, line = words[at]
            if word == "endmodule":
                at += 1
                break
            if word in DECLARATIONS or word == "assign":
                skip_to(";")
                continue
            if not re.fullmatch(r"[A-Za-z_]\w*", word) or at + 2 >= len(words):
                raise InputError("%s:%d: unparsed statement at '%s'" % (path, line, word))
            instance = words[at + 1][0]
            if words[at + 2][0] != "(" or (words[at + 3][0] not in (".", ")")):
                raise InputError("%s:%d: unparsed statement at '%s %s'" % (path, line, word, instance))
            at += 2
            skip_to(";")
            if name == top:
                instances.append((instance.lstrip("\\"), word))
    if top not in modules:
        raise InputError("%s has no module %s" % (path, top))
    if len(modules) != 1:
        raise InputError("%s holds modules %s; a flat netlist of %s was expected" % (path, ", ".join(modules), top))
    return instances


def read_lef_sizes(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", body, re.M)
            kind = re.search(r"^\s*CLASS\s+([\w ]+?)\s*;", body, re.M)
            if not size or not kind:
                raise InputError("%s: macro %s has no SIZE or CLASS" % (path, name))
            masters[name] = {"area": float(size.group(1)) * float(size.group(2)), "class": kind.group(1).split()}
    if not masters:
        raise InputError("no macro in %s" % " ".join(paths))
    return masters


def read_settings(path, names):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"\s*set\s+(\w+)\s+(\S+)\s*", line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2)
    missing = [name for name in names if name not in values]
    if missing:
        raise InputError("%s does not set %s" % (path, ", ".join(missing)))
    return values


def read_summary(path):
    values = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            match = re.fullmatch(r"(\w+) (-?\d+(?:\.\d+)?)", line.strip())
            if not match:
                raise InputError("%s:%d: unparsed line: %s" % (path, number, line.strip()))
            values[match.group(1)] = float(match.group(2))
    for key in ("cell_area_um2", "hold_cell_area_um2"):
        if key not in values:
            raise InputError("%s has no %s line" % (path, key))
    return values


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--summary", required=True, help="summary report of the same layout stage")
    parser.add_argument("--settings", required=True, help="layout settings, for the hold cell prefix")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--top", default="shaper")
    parser.add_argument("--limit", type=float, required=True, help="largest share allowed, exclusive")
    parser.add_argument("--tolerance", type=float, default=0.005, help="allowed relative difference to the summary")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings, ["hold_cell_prefix", "spare_prefix"])
        prefix = settings["hold_cell_prefix"]
        masters = read_lef_sizes(args.lef)
        instances = read_netlist(args.netlist, args.top)
        summary = read_summary(args.summary)
    except (InputError, OSError) as error:
        print("FAIL %s" % error)
        return 1

    # Hold cells are the repair's buffers, named with its prefix, and every delay cell, wherever it came
    # from: synthesis never uses delay cells, so each one in the layout serves only to delay.
    unknown = sorted({master for _, master in instances if master not in masters})
    if unknown:
        print("FAIL %d masters are in no LEF: %s" % (len(unknown), " ".join(unknown[:10])))
        return 1
    cell_area = 0.0
    counts = {"hold buffers": [0, 0.0], "hold delay cells": [0, 0.0], "other delay cells": [0, 0.0]}
    spares = [0, 0.0]
    macros = 0
    cells = 0
    for name, master in instances:
        kind = masters[master]["class"]
        area = masters[master]["area"]
        if kind[0] == "BLOCK":
            macros += 1
            continue
        if kind[0] == "CORE" and "SPACER" in kind:
            continue
        cells += 1
        cell_area += area
        # Spare cells and their ties wait unconnected for a metal-only ECO, so they count apart from the logic.
        if name.startswith(settings["spare_prefix"]):
            spares[0] += 1
            spares[1] += area
            continue
        delay = DELAY_CELL.fullmatch(master) is not None
        if name.startswith(prefix):
            group = "hold delay cells" if delay else "hold buffers"
        elif delay:
            group = "other delay cells"
        else:
            continue
        counts[group][0] += 1
        counts[group][1] += area
    if cells == 0:
        print("FAIL %s holds no standard cell" % args.netlist)
        return 1

    hold_area = sum(area for _, area in counts.values())
    logic_area = cell_area - spares[1]
    share = hold_area / logic_area
    prefixed_area = counts["hold buffers"][1] + counts["hold delay cells"][1]
    print("netlist %s: %d standard cells, %d macros, %.1f um2 of standard cells" % (args.netlist, cells, macros, cell_area))
    print("spare cells with their ties: %d, %.1f um2; logic: %d cells, %.1f um2" % (spares[0], spares[1],
                                                                              cells - spares[0], logic_area))
    for group, (count, area) in counts.items():
        print("%s: %d, %.1f um2" % (group, count, area))
    print("summary %s: cell_area_um2 %.1f, hold_cell_area_um2 %.1f" % (args.summary, summary["cell_area_um2"],
                                                                       summary["hold_cell_area_um2"]))

    failed = False
    difference = abs(cell_area - summary["cell_area_um2"]) / max(summary["cell_area_um2"], 1e-9)
    if difference > args.tolerance:
        print("FAIL standard-cell area: %.1f um2 in the netlist, %.1f um2 in the summary" % (cell_area,
                                                                                         summary["cell_area_um2"]))
        failed = True
    if abs(prefixed_area - summary["hold_cell_area_um2"]) > args.tolerance * max(summary["hold_cell_area_um2"], 1.0):
        print("FAIL hold cells named %s*: %.1f um2 in the netlist, %.1f um2 in the summary" % (
            prefix, prefixed_area, summary["hold_cell_area_um2"]))
        failed = True
    if share >= args.limit:
        print("FAIL hold share: %.2f %% of the logic's standard-cell area, limit below %.1f %%" % (100 * share,
                                                                                                100 * args.limit))
        failed = True
    else:
        print("PASS hold share: %.2f %% of the logic's standard-cell area (%.1f um2), limit below %.1f %%" % (
            100 * share, hold_area, 100 * args.limit))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
