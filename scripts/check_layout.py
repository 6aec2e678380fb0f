#!/usr/bin/env python3
"""Checks the floorplan and the placed layout of the shaper against the flow settings and the floorplan targets."""

import argparse
import fnmatch
import re
import sys

# Targets of the floorplan, the routing and scan, which the settings must keep
TARGET_UTILIZATION = 0.53
TARGET_SIGNAL_LAYERS = "Metal1-Metal5"
TARGET_TRACK_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
TARGET_TRACK_PITCH = (0.48, 0.42)
TARGET_ORIENTS = {"north_orient": "R0", "middle_orient": "R0", "south_orient": "MX"}
UTILIZATION_TOLERANCE = 0.005
DEF_ORIENTS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


class InputError(Exception):
    pass


def tcl_words(text):
    """Splits a Tcl list into words; braces nest, and nothing is substituted."""
    words, depth, word = [], 0, ""
    for char in text:
        if char == "{":
            if depth:
                word += char
            depth += 1
        elif char == "}":
            depth -= 1
            if depth < 0:
                raise InputError("unbalanced braces in %r" % text)
            if depth:
                word += char
        elif char.isspace() and not depth:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth:
        raise InputError("unbalanced braces in %r" % text)
    if word:
        words.append(word)
    return words


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            match = re.fullmatch(r"set\s+(\w+)\s+(.+)", line)
            if not match:
                raise InputError("%s:%d: not a plain set line: %s" % (path, number, line))
            value = match.group(2)
            settings[match.group(1)] = tcl_words(value[1:-1]) if value.startswith("{") else value
    return settings


def read_lefs(paths):
    macros, sites = {}, {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+(\w+)", body)
            if not size or not kind:
                raise InputError("%s: macro %s has no SIZE or CLASS" % (path, name))
            pins = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                pins[pin] = direction.group(1) if direction else "INPUT"
            macros[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "class": kind.group(1),
                            "pins": pins}
    if not macros:
        raise InputError("no macro in the LEF files")
    return macros, sites


def def_sections(text):
    sections = {}
    for name, body in re.findall(r"^(COMPONENTS|PINS|NETS|BLOCKAGES|SPECIALNETS)\s+\d+\s*;(.*?)^END\s+\1", text, re.S | re.M):
        statements = []
        for statement in " ".join(body.split()).split(" ;"):
            statement = statement.strip()
            if statement.startswith("-"):
                statements.append(statement[1:].split())
            elif statement:
                raise InputError("unparsed DEF statement in %s: %s" % (name, statement[:80]))
        sections[name] = statements
    return sections


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise InputError("%s has no UNITS or no rectangular DIEAREA" % path)
    scale = float(units.group(1))
    layout = {"path": path, "die": [int(value) / scale for value in die.groups()]}
    layout["rows"] = []
    for match in re.finditer(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                             text, re.M):
        site, x, y, count_x, _, step_x, _ = match.groups()
        layout["rows"].append((site, int(x) / scale, int(y) / scale, int(count_x) * int(step_x) / scale))
    layout["tracks"] = {}
    for axis, start, count, step, layer in re.findall(r"^TRACKS\s+([XY])\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)",
                                                      text, re.M):
        layout["tracks"].setdefault(layer, {})[axis] = int(step) / scale
    sections = def_sections(text)
    for needed in ("COMPONENTS", "PINS", "NETS"):
        if needed not in sections:
            raise InputError("%s has no %s section" % (path, needed))

    layout["components"] = {}
    for words in sections["COMPONENTS"]:
        name, master = words[0], words[1]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                place = (word, int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        layout["components"][name] = {"master": master, "place": place}

    layout["pins"] = {}
    for words in sections["PINS"]:
        pin = {"use": "SIGNAL", "layers": [], "place": None}
        for index, word in enumerate(words):
            if word == "USE":
                pin["use"] = words[index + 1]
            elif word == "DIRECTION":
                pin["direction"] = words[index + 1]
            elif word == "LAYER":
                pin["layers"].append(words[index + 1])
                if "shape" not in pin:
                    pin["shape"] = [int(words[index + offset]) / scale for offset in (3, 4, 7, 8)]
            elif word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(":
                pin["place"] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale, words[index + 5])
        layout["pins"][words[0]] = pin

    layout["nets"] = {}
    for words in sections["NETS"]:
        members = []
        index = 1
        while index < len(words) and words[index] == "(":
            members.append((words[index + 1], words[index + 2]))
            index += 4 if words[index + 3] == ")" else 5
        layout["nets"][words[0]] = members

    layout["blockages"] = []
    for words in sections.get("BLOCKAGES", []):
        if words[0] == "PLACEMENT" and "RECT" in words:
            at = words.index("RECT")
            values = [int(words[at + offset]) / scale for offset in (2, 3, 6, 7)]
            layout["blockages"].append(values)
    return layout


class Checker:
    def __init__(self):
        self.failed = 0

    def result(self, rule, problems, passed_note):
        if problems:
            self.failed += 1
            for problem in problems[:20]:
                print("FAIL %s: %s" % (rule, problem))
            if len(problems) > 20:
                print("FAIL %s: and %d more" % (rule, len(problems) - 20))
        else:
            print("PASS %s: %s" % (rule, passed_note))


def unescape(name):
    return name.replace("\\", "")


def macro_instances(layout, macros):
    return {name: item for name, item in layout["components"].items() if macros.get(item["master"], {}).get("class") == "BLOCK"}


def find_instance(instances, name):
    pattern = re.compile(r"(^|[./])%s([./]|$)" % re.escape(name))
    return [instance for instance in instances if pattern.search(unescape(instance))]


def box_of(item, macros):
    _, x, y, orient = item["place"]
    size = macros[item["master"]]
    width, height = size["width"], size["height"]
    if DEF_ORIENTS[orient] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return (x, y, x + width, y + height)


def core_box(layout, sites):
    rows = layout["rows"]
    if not rows:
        raise InputError("%s has no rows" % layout["path"])
    return (min(row[1] for row in rows), min(row[2] for row in rows),
            max(row[1] + row[3] for row in rows), max(row[2] + sites[row[0]][1] for row in rows))


def check_settings(check, settings):
    problems = []
    needed = ["utilization", "signal_layers", "track_layers", "track_pitch_x", "track_pitch_y", "macro_halo",
              "north_row", "middle_row", "south_row", "north_pins", "south_pins", "pin_start", "scan_twins",
              "scan_enable_port", "scan_enable_pin", "scan_data_pin", "core_margin", "site"] + list(TARGET_ORIENTS)
    missing = [key for key in needed if key not in settings]
    if missing:
        raise InputError("settings lack %s" % ", ".join(missing))
    if abs(float(settings["utilization"]) - TARGET_UTILIZATION) > 1e-9:
        problems.append("utilization %s, target %s" % (settings["utilization"], TARGET_UTILIZATION))
    check.result("settings-utilization", problems, "start utilization %s" % settings["utilization"])

    problems = []
    if settings["signal_layers"] != TARGET_SIGNAL_LAYERS:
        problems.append("signal layers %s, target %s" % (settings["signal_layers"], TARGET_SIGNAL_LAYERS))
    if settings["track_layers"] != TARGET_TRACK_LAYERS:
        problems.append("track layers %s, target %s" % (" ".join(settings["track_layers"]), " ".join(TARGET_TRACK_LAYERS)))
    pitch = (float(settings["track_pitch_x"]), float(settings["track_pitch_y"]))
    if pitch != TARGET_TRACK_PITCH:
        problems.append("track pitches %s, target %s" % (pitch, TARGET_TRACK_PITCH))
    check.result("settings-routing", problems, "signal layers %s, tracks %s x %s um" % (settings["signal_layers"], *pitch))

    problems = ["%s %s, target %s" % (key, settings[key], value) for key, value in TARGET_ORIENTS.items()
                if settings[key] != value]
    check.result("settings-orientation", problems, "north R0, middle R0, south MX")


def check_floorplan(check, settings, layout, macros, sites):
    die = layout["die"]
    core_x0, core_y0, core_x1, core_y1 = core_box(layout, sites)
    cell_area = macro_area = 0.0
    for name, item in layout["components"].items():
        master = macros.get(item["master"])
        if master is None:
            raise InputError("%s: master %s of %s is in no LEF" % (layout["path"], item["master"], name))
        area = master["width"] * master["height"]
        if master["class"] == "BLOCK":
            macro_area += area
        else:
            cell_area += area
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    utilization = (cell_area + macro_area) / core_area
    problems = []
    if "frozen_core_width" in settings:
        # A fixed outline must be kept exactly, and a smaller netlist may fill it less
        frozen = (float(settings["frozen_core_width"]), float(settings["frozen_core_height"]))
        if abs(core_x1 - core_x0 - frozen[0]) > 0.005 or abs(core_y1 - core_y0 - frozen[1]) > 0.005:
            problems.append("core %.2f x %.2f um, fixed outline %.2f x %.2f um"
                            % (core_x1 - core_x0, core_y1 - core_y0, *frozen))
        most = float(settings.get("frozen_utilization_most", settings["utilization"]))
        if utilization > most + UTILIZATION_TOLERANCE:
            problems.append("floorplan utilization %.3f, above the settings' %s" % (utilization, most))
    elif abs(utilization - float(settings["utilization"])) > UTILIZATION_TOLERANCE:
        problems.append("floorplan utilization %.3f, settings %s" % (utilization, settings["utilization"]))
    margin = float(settings["core_margin"])
    if min(core_x0 - die[0], core_y0 - die[1], die[2] - core_x1, die[3] - core_y1) < margin - 1e-6:
        problems.append("core (%.2f %.2f %.2f %.2f) less than %.2f um inside the die" % (core_x0, core_y0, core_x1, core_y1, margin))
    check.result("utilization", problems, "floorplan %.3f: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um"
                 % (utilization, cell_area, macro_area, core_x1 - core_x0, core_y1 - core_y0))
    return (core_x0, core_y0, core_x1, core_y1)


def check_macros(check, settings, layout, macros, sites, core):
    instances = macro_instances(layout, macros)
    problems = []
    rows = {"north": settings["north_row"], "middle": settings["middle_row"], "south": settings["south_row"]}
    found = {}
    for row, names in rows.items():
        for name in names:
            matches = find_instance(instances, name)
            if len(matches) != 1:
                problems.append("%s matches %d macros" % (name, len(matches)))
                continue
            item = instances[matches[0]]
            if item["place"] is None or item["place"][0] != "FIXED":
                problems.append("%s is not fixed" % name)
                continue
            found[name] = (row, box_of(item, macros), DEF_ORIENTS[item["place"][3]])
    stacked = settings.get("stacked_macro")
    if stacked and find_instance(instances, stacked):
        item = instances[find_instance(instances, stacked)[0]]
        found[stacked] = ("stacked", box_of(item, macros), DEF_ORIENTS[item["place"][3]])
    known = {match for name in found for match in find_instance(instances, name)}
    for instance in instances:
        if instance not in known:
            problems.append("macro %s has no place in the settings' rows" % unescape(instance))
    check.result("macro-set", problems, "%d macros, each once" % len(found))

    problems = []
    for name, (row, box, orient) in found.items():
        want = settings["stacked_orient"] if row == "stacked" else settings[row + "_orient"]
        if orient != want:
            problems.append("%s is %s, the %s row wants %s" % (name, orient, row, want))
    check.result("macro-orientation", problems, "north and middle rows R0 (pins south), south row MX (pins north)")

    problems = []
    row_height = sites[settings["site"]][1]
    for row, names in rows.items():
        boxes = [found[name][1] for name in names if name in found]
        if [box[0] for box in boxes] != sorted(box[0] for box in boxes):
            problems.append("%s row is not in the order %s from west to east" % (row, " ".join(names)))
        for name in names:
            if name not in found:
                continue
            box = found[name][1]
            if row == "north" and core[3] - box[3] > row_height:
                problems.append("%s is not at the north edge of the core" % name)
            if row == "south" and box[1] - core[1] > 1e-6:
                problems.append("%s is not at the south edge of the core" % name)
    for name, (_, box, _) in found.items():
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            problems.append("%s lies outside the core" % name)
    named = list(found.items())
    for index, (name, (_, box, _)) in enumerate(named):
        for other, (_, other_box, _) in named[index + 1:]:
            if min(box[2], other_box[2]) > max(box[0], other_box[0]) and min(box[3], other_box[3]) > max(box[1], other_box[1]):
                problems.append("%s overlaps %s" % (name, other))
    check.result("macro-rows", problems, "rows along the north and south edges, in order, inside the core, no overlap")
    return [box for _, box, _ in found.values()]


def check_keepouts(check, settings, layout, macros, boxes):
    halo = float(settings["macro_halo"])
    problems = []
    cells = 0
    for name, item in layout["components"].items():
        master = macros[item["master"]]
        if master["class"] == "BLOCK" or item["place"] is None:
            continue
        cells += 1
        x0, y0, x1, y1 = box_of(item, macros)
        for box in boxes:
            if min(x1, box[2] + halo) - max(x0, box[0] - halo) > 1e-6 and min(y1, box[3] + halo) - max(y0, box[1] - halo) > 1e-6:
                problems.append("%s (%s) lies within %.1f um of a macro" % (unescape(name), item["master"], halo))
                break
        for blockage in layout["blockages"]:
            if min(x1, blockage[2]) - max(x0, blockage[0]) > 1e-6 and min(y1, blockage[3]) - max(y0, blockage[1]) > 1e-6:
                problems.append("%s (%s) lies in a placement blockage" % (unescape(name), item["master"]))
                break
    spares = sum(1 for name in layout["components"] if name.startswith(settings.get("spare_prefix", "\0")))
    check.result("keepouts", problems, "%d cells (%d of them spares), none within %.1f um of a macro or in a blockage"
                 % (cells, spares, halo))


def pin_box(pin):
    """The pin's first shape where it is placed; DEF orientations turn the shape about the pin's origin."""
    if "shape" not in pin:
        raise InputError("a pin has no shape")
    x, y, orient = pin["place"]
    corners = [(pin["shape"][0], pin["shape"][1]), (pin["shape"][2], pin["shape"][3])]
    turn = {"N": lambda u, v: (u, v), "S": lambda u, v: (-u, -v), "W": lambda u, v: (-v, u), "E": lambda u, v: (v, -u),
            "FN": lambda u, v: (-u, v), "FS": lambda u, v: (u, -v), "FW": lambda u, v: (v, u), "FE": lambda u, v: (-v, -u)}[orient]
    points = [turn(u, v) for u, v in corners]
    return (x + min(p[0] for p in points), y + min(p[1] for p in points),
            x + max(p[0] for p in points), y + max(p[1] for p in points))


def check_pins(check, settings, layout):
    die = layout["die"]
    start = float(settings["pin_start"])
    low, high = TARGET_SIGNAL_LAYERS.split("-")
    allowed = ["Metal%d" % number for number in range(int(low[5:]), int(high[5:]) + 1)]
    problems = []
    counts = {"north": 0, "south": 0, "west": 0}
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        name = unescape(name)
        if pin["place"] is None:
            problems.append("%s is not placed" % name)
            continue
        x0, y0, x1, y1 = pin_box(pin)
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["north_pins"]):
            side, on_side = "north", abs(y1 - die[3]) < 1e-6 and x0 >= start
        elif any(fnmatch.fnmatchcase(name, pattern) for pattern in settings["south_pins"]):
            side, on_side = "south", abs(y0 - die[1]) < 1e-6 and x0 >= start
        else:
            side, on_side = "west", abs(x0 - die[0]) < 1e-6
        x, y = pin["place"][:2]
        if not on_side:
            problems.append("%s at (%.2f, %.2f) is not on the %s edge%s" % (name, x, y, side, "" if side == "west" else " east of %.2f um" % start))
        else:
            counts[side] += 1
        for layer in pin["layers"]:
            if layer not in allowed:
                problems.append("%s is on %s, outside %s" % (name, layer, TARGET_SIGNAL_LAYERS))
    check.result("pin-sides", problems, "%(north)d north, %(south)d south, %(west)d west" % counts)


def check_tracks(check, settings, layout):
    problems = []
    pitch_x, pitch_y = float(settings["track_pitch_x"]), float(settings["track_pitch_y"])
    for layer in settings["track_layers"]:
        tracks = layout["tracks"].get(layer)
        if not tracks or "X" not in tracks or "Y" not in tracks:
            problems.append("%s has no tracks in both directions" % layer)
            continue
        if abs(tracks["X"] - pitch_x) > 1e-6 or abs(tracks["Y"] - pitch_y) > 1e-6:
            problems.append("%s tracks step %.3f x %.3f um, settings %.3f x %.3f" % (layer, tracks["X"], tracks["Y"], pitch_x, pitch_y))
    check.result("routing-tracks", problems, "%s on %.2f x %.2f um" % (" ".join(settings["track_layers"]), pitch_x, pitch_y))


def check_scan(check, settings, layout):
    twins = settings["scan_twins"]
    plain, scan = set(twins[0::2]), set(twins[1::2])
    enable_pin, data_pin = settings["scan_enable_pin"], settings["scan_data_pin"]
    port = settings["scan_enable_port"]
    pin_net = {}
    for net, members in layout["nets"].items():
        for member in members:
            pin_net[member] = net
    # Repair puts buffers and inverter pairs on the enable net; they are followed back to the port.
    drivers = {}
    for net, members in layout["nets"].items():
        for instance, pin in members:
            if instance == "PIN":
                continue
            master = layout["components"][instance]["master"]
            if pin == "X" and re.match(r"sg13g2_buf_\d+$", master):
                drivers[net] = (instance, 0)
            elif pin == "Y" and re.match(r"sg13g2_inv_\d+$", master):
                drivers[net] = (instance, 1)
    problems = []
    count = 0
    for name, item in layout["components"].items():
        master = item["master"]
        if master in plain or re.match(r"sg13g2_df", master):
            problems.append("%s is a plain flop (%s)" % (unescape(name), master))
            continue
        if master not in scan:
            continue
        count += 1
        net = pin_net.get((name, enable_pin))
        inversions = 0
        for _ in range(64):
            if net is None or ("PIN", port) in layout["nets"][net] or net not in drivers:
                break
            driver, inverts = drivers[net]
            inversions += inverts
            net = pin_net.get((driver, "A"))
        if net is None or ("PIN", port) not in layout["nets"][net] or inversions % 2:
            problems.append("%s/%s is not driven from %s" % (unescape(name), enable_pin, port))
        if (name, data_pin) not in pin_net:
            problems.append("%s/%s is unconnected" % (unescape(name), data_pin))
    if not count:
        problems.append("no scan flop")
    spares = sum(1 for name, item in layout["components"].items() if item["master"] in scan
                 and name.startswith(settings.get("spare_prefix", "\0")))
    check.result("scan-flops", problems, "%d scan flops (%d of them spares), none plain, each enabled from %s"
                 % (count, spares, port))


def check_spares(check, settings, layout, macros):
    """Spare groups of the placed layout: each holds the mix, fixed, with no tie over its fanout."""
    prefix = settings.get("spare_prefix")
    if prefix is None:
        raise InputError("settings lack spare_prefix")
    mix = settings["spare_mix"]
    want = {master: int(count) for master, count in zip(mix[0::2], mix[1::2])}
    fanout = int(settings["spare_tie_fanout"])
    problems = []
    groups = {}
    area = 0.0
    ties = 0
    for name, item in layout["components"].items():
        if not name.startswith(prefix):
            continue
        master = item["master"]
        area += macros[master]["width"] * macros[master]["height"]
        if item["place"] is None or item["place"][0] != "FIXED":
            problems.append("%s is %s, not FIXED" % (name, item["place"][0] if item["place"] else "unplaced"))
        match = re.match(r"(%s[^_]+)_" % re.escape(prefix), name)
        if not match:
            problems.append("%s belongs to no group" % name)
            continue
        if master.startswith("sg13g2_tie"):
            ties += 1
            continue
        group = groups.setdefault(match.group(1), {})
        group[master] = group.get(master, 0) + 1
    if not groups:
        problems.append("no cell is named %s*" % prefix)
    for group, found in sorted(groups.items()):
        if found != want:
            problems.append("%s holds %s" % (group, ", ".join("%d %s" % (count, master) for master, count in sorted(found.items()))))
    for net, members in layout["nets"].items():
        drivers = [instance for instance, _ in members if instance.startswith(prefix)
                   and layout["components"][instance]["master"].startswith("sg13g2_tie")]
        if drivers and len(members) - 1 > fanout:
            problems.append("tie net %s has %d loads, over %d" % (net, len(members) - 1, fanout))
    cells = sum(sum(found.values()) for found in groups.values())
    check.result("spares", problems, "%d groups, %d spare cells and %d ties (%.0f um2), fixed, apart from the logic"
                 % (len(groups), cells, ties, area))


def port_edge(box, die):
    if box[0] <= die[0] + 1e-6:
        return "west"
    if box[2] >= die[2] - 1e-6:
        return "east"
    if box[1] <= die[1] + 1e-6:
        return "south"
    return "north"


def edge_depth(box, edge, die):
    """How far the box reaches into the die from the edge."""
    return {"west": box[2] - die[0], "east": die[2] - box[0], "south": box[3] - die[1], "north": die[3] - box[1]}[edge]


class Netlist:
    def __init__(self, layout, macros):
        self.layout, self.macros = layout, macros
        self.terms = {}
        self.port_nets = {}
        for net, members in layout["nets"].items():
            for instance, pin in members:
                if instance == "PIN":
                    self.port_nets[pin] = net
                else:
                    self.terms.setdefault(instance, []).append((pin, net))

    def master(self, instance):
        return self.layout["components"][instance]["master"]

    def direction(self, instance, pin):
        return self.macros[self.master(instance)]["pins"].get(pin, "INPUT")

    def cells_on(self, net):
        return [(instance, pin) for instance, pin in self.layout["nets"][net] if instance != "PIN"]

    def driver(self, net):
        for instance, pin in self.cells_on(net):
            if self.direction(instance, pin) == "OUTPUT":
                return instance
        return None

    def outputs(self, instance):
        return [net for pin, net in self.terms.get(instance, []) if self.direction(instance, pin) == "OUTPUT"]


def check_boundary(check, settings, layout, macros):
    """Port buffers at their pins and the flops that launch or capture a port in a band along its edge."""
    needed = ["port_buffer_skip", "port_buffer_distance", "port_delay_cell", "port_flop_skip", "port_flop_distance", "port_mode_inputs",
              "sequential_masters", "capture_pins"]
    missing = [key for key in needed if key not in settings]
    if missing:
        raise InputError("settings lack %s" % ", ".join(missing))
    def pattern(key):
        value = settings[key]
        return re.compile(" ".join(value) if isinstance(value, list) else value)

    buffer_skip, flop_skip, sequential = pattern("port_buffer_skip"), pattern("port_flop_skip"), pattern("sequential_masters")
    repeater = re.compile(r"^sg13g2_(buf|dlygate\w*|inv)_\d+$")
    buffer_limit, flop_limit = float(settings["port_buffer_distance"]), float(settings["port_flop_distance"])
    die = layout["die"]
    netlist = Netlist(layout, macros)

    # nets that the test inputs reach through repeaters; a cone does not pass a cell that they steer
    mode = set()
    queue = [netlist.port_nets[name] for name in settings["port_mode_inputs"] if name in netlist.port_nets]
    while queue:
        net = queue.pop()
        if net in mode:
            continue
        mode.add(net)
        for instance, pin in netlist.cells_on(net):
            if repeater.match(netlist.master(instance)) and netlist.direction(instance, pin) == "INPUT":
                queue.extend(netlist.outputs(instance))

    buffer_problems, flop_problems = [], []
    buffer_worst, flop_worst = (0.0, "none"), (0.0, "none")
    buffers = flops = 0
    for name, pin in sorted(layout["pins"].items()):
        if pin["use"] in ("POWER", "GROUND") or pin["place"] is None:
            continue
        port = unescape(name)
        net = netlist.port_nets.get(name)
        if buffer_skip.search(port) or net is None or not netlist.cells_on(net):
            continue
        box = pin_box(pin)
        edge = port_edge(box, die)
        cells = netlist.cells_on(net)
        instance = cells[0][0]
        item = layout["components"][instance]
        if len(cells) != 1 or not re.match(r"sg13g2_buf_\d+$", item["master"]):
            buffer_problems.append("%s connects to %s, not to one buffer of its own"
                                   % (port, "%d cells" % len(cells) if len(cells) > 1 else item["master"]))
            continue
        buffers += 1
        x0, y0, x1, y1 = box_of(item, macros)
        distance = abs((x0 + x1) / 2 - (box[0] + box[2]) / 2) + abs((y0 + y1) / 2 - (box[1] + box[3]) / 2)
        if distance > buffer_worst[0]:
            buffer_worst = (distance, port)
        if item["place"][0] != "FIXED":
            buffer_problems.append("%s's buffer %s is %s, not FIXED" % (port, unescape(instance), item["place"][0]))
        if distance > buffer_limit + 1e-6:
            buffer_problems.append("%s's buffer %s lies %.1f um from its pin, over %.1f um"
                                   % (port, unescape(instance), distance, buffer_limit))
        if flop_skip.search(port):
            continue

        # the flop that drives an output's buffer, or the flops whose data an input reaches through logic
        port_flops = []
        if pin.get("direction") == "OUTPUT":
            # through the fixed delay cell ahead of the buffer
            driver = instance
            for _ in range(2):
                inputs = [net for pin_name, net in netlist.terms[driver] if netlist.direction(driver, pin_name) == "INPUT"]
                driver = netlist.driver(inputs[0]) if inputs else None
                if driver is None or netlist.master(driver) != settings["port_delay_cell"]:
                    break
                if layout["components"][driver]["place"][0] != "FIXED":
                    flop_problems.append("%s's delay cell %s is not FIXED" % (port, unescape(driver)))
            if driver is None or not sequential.match(netlist.master(driver)):
                flop_problems.append("output %s comes from %s, not a flop" % (port, netlist.master(driver) if driver else "nothing"))
                continue
            port_flops.append(driver)
        else:
            queue, seen = list(netlist.outputs(instance)), set()
            while queue:
                net = queue.pop()
                if net in seen:
                    continue
                seen.add(net)
                for load, load_pin in netlist.cells_on(net):
                    if netlist.direction(load, load_pin) != "INPUT" or macros[netlist.master(load)]["class"] == "BLOCK":
                        continue
                    if sequential.match(netlist.master(load)):
                        if load_pin in settings["capture_pins"] and load not in port_flops:
                            port_flops.append(load)
                        continue
                    if any(other in mode for _, other in netlist.terms[load]):
                        continue
                    queue.extend(netlist.outputs(load))
        for flop in port_flops:
            flops += 1
            depth = edge_depth(box_of(layout["components"][flop], macros), edge, die)
            if depth > flop_worst[0]:
                flop_worst = (depth, "%s of %s" % (unescape(flop), port))
            if depth > flop_limit + 1e-6:
                flop_problems.append("%s of %s reaches %.1f um from the %s edge, over %.1f um"
                                     % (unescape(flop), port, depth, edge, flop_limit))
    check.result("port-buffers", buffer_problems, "%d port buffers fixed, worst %.1f um from its pin (%s), limit %.1f um"
                 % (buffers, buffer_worst[0], buffer_worst[1], buffer_limit))
    if buffer_problems:
        print("NOTE port-buffers: worst %.1f um (%s), limit %.1f um" % (buffer_worst[0], buffer_worst[1], buffer_limit))
    check.result("port-flops", flop_problems, "%d port flops, worst %.1f um from its edge (%s), limit %.1f um"
                 % (flops, flop_worst[0], flop_worst[1], flop_limit))
    if flop_problems:
        print("NOTE port-flops: worst %.1f um (%s), limit %.1f um" % (flop_worst[0], flop_worst[1], flop_limit))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--floorplan", required=True, help="DEF of the floorplan, before scan swap and placement")
    parser.add_argument("--placed", required=True, help="DEF of the placed layout")
    parser.add_argument("--lef", action="append", required=True)
    arguments = parser.parse_args()
    check = Checker()
    try:
        settings = read_settings(arguments.settings)
        macros, sites = read_lefs(arguments.lef)
        floorplan = read_def(arguments.floorplan)
        placed = read_def(arguments.placed)
        check_settings(check, settings)
        core = check_floorplan(check, settings, floorplan, macros, sites)
        boxes = check_macros(check, settings, placed, macros, sites, core)
        check_keepouts(check, settings, placed, macros, boxes)
        check_pins(check, settings, placed)
        check_tracks(check, settings, placed)
        check_scan(check, settings, placed)
        check_boundary(check, settings, placed, macros)
        check_spares(check, settings, placed, macros)
    except (InputError, OSError, KeyError, IndexError, ValueError) as error:
        print("FAIL input: %s: %s" % (type(error).__name__, error))
        print("check_layout: FAIL (could not run)")
        return 1
    if check.failed:
        print("check_layout: FAIL (%d rules)" % check.failed)
        return 1
    print("check_layout: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
