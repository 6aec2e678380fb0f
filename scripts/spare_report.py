#!/usr/bin/env python3
"""Spare cells of a later layout stage against the placed layout: each kept where it was placed, fixed, with
its inputs tied."""

import argparse
import re
import sys

FLOP_FREE_PINS = ("CLK", "SCE", "SCD")


class InputError(Exception):
    pass


def read_settings(path, names):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"\s*set\s+(\w+)\s+(\{.*\}|\S+)\s*", line)
            if match and match.group(1) in names:
                values[match.group(1)] = match.group(2).strip("{}").split()
    missing = [name for name in names if name not in values]
    if missing:
        raise InputError("%s does not set %s" % (path, ", ".join(missing)))
    return values


def read_lef_pins(paths):
    """Input pins and size of every macro"""
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            pins = re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M)
            inputs = [pin for pin, text in pins if re.search(r"DIRECTION\s+INPUT\s*;", text)
                      and not re.search(r"USE\s+(POWER|GROUND)\s*;", text)]
            masters[name] = {"inputs": inputs, "area": float(size.group(1)) * float(size.group(2)) if size else 0.0}
    if not masters:
        raise InputError("no macro in %s" % " ".join(paths))
    return masters


def read_def(path):
    """Components as name: (master, status, x, y, orient), and the pins of every net"""
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and len(words) > 1:
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                status = x = y = orient = None
                for index, word in enumerate(words):
                    if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                        status = word
                        if word != "UNPLACED":
                            x, y, orient = int(words[index + 2]), int(words[index + 3]), words[index + 5]
                components[words[1]] = (words[2], status, x, y, orient)
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                    nets[net] = []
                    words = words[2:]
                if net is None:
                    continue
                # connections come first, as ( instance pin ), up to the first attribute or the end
                cut = len(words)
                for index, word in enumerate(words):
                    if word in ("+", ";"):
                        cut = index
                        break
                nets[net].extend(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[:cut])))
                if cut < len(words):
                    net = None
    if not components:
        raise InputError("%s has no components" % path)
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--placed", required=True, help="DEF of the placement stage, where the spares were fixed")
    parser.add_argument("--def", dest="later", required=True, help="DEF of a later stage")
    args = parser.parse_args()

    try:
        settings = read_settings(args.settings, ["spare_prefix", "spare_flop", "spare_tie_fanout", "spare_mix"])
        masters = read_lef_pins(args.lef)
        placed, _ = read_def(args.placed)
        later, nets = read_def(args.later)
    except (InputError, OSError, ValueError, IndexError) as error:
        print("FAIL spares: %s" % error)
        return 1

    prefix = settings["spare_prefix"][0]
    flop = settings["spare_flop"][0]
    fanout = int(settings["spare_tie_fanout"][0])
    mix = settings["spare_mix"]
    group_size = sum(int(count) for count in mix[1::2])
    problems = []

    spares = {name: item for name, item in placed.items() if name.startswith(prefix)}
    if not spares:
        problems.append("%s holds no cell named %s*" % (args.placed, prefix))
    for name, item in sorted(spares.items()):
        now = later.get(name)
        if now is None:
            problems.append("%s was removed" % name)
        elif now[0] != item[0]:
            problems.append("%s was resized from %s to %s" % (name, item[0], now[0]))
        elif now[2:] != item[2:]:
            problems.append("%s moved from (%s, %s) %s to (%s, %s) %s" % (name, *item[2:], *now[2:]))
        elif now[1] != "FIXED":
            problems.append("%s is %s, not FIXED" % (name, now[1]))
    for name in sorted(set(later) - set(placed)):
        if name.startswith(prefix):
            problems.append("%s is new since placement" % name)

    # inputs on ties, within the ties' fanout
    pin_net = {}
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            pin_net[(instance, pin)] = net
            master = later.get(instance, (None,))[0]
            if master and master.startswith("sg13g2_tie"):
                drivers[net] = instance
    for net, instance in drivers.items():
        if instance.startswith(prefix) and len(nets[net]) - 1 > fanout:
            problems.append("tie net %s has %d loads, over %d" % (net, len(nets[net]) - 1, fanout))
    for name, item in sorted(later.items()):
        if not name.startswith(prefix) or item[0] not in masters:
            continue
        for pin in masters[item[0]]["inputs"]:
            if item[0] == flop and pin in FLOP_FREE_PINS:
                if (name, pin) not in pin_net:
                    problems.append("%s/%s is unconnected" % (name, pin))
                continue
            net = pin_net.get((name, pin))
            if net not in drivers:
                problems.append("%s/%s is on %s, not on a tie cell" % (name, pin, net or "no net"))

    logic = [item for name, item in later.items() if not name.startswith(prefix)
             and not re.match(r"sg13g2_(fill|decap)_", item[0]) and item[0] in masters
             and not item[0].startswith("RM_IHPSG13")]
    spare_cells = [item for name, item in later.items() if name.startswith(prefix) and not item[0].startswith("sg13g2_tie")]
    ties = [item for name, item in later.items() if name.startswith(prefix) and item[0].startswith("sg13g2_tie")]
    groups = {re.match(r"(%s[^_]+)_" % re.escape(prefix), name).group(1) for name in later if name.startswith(prefix)}
    instances = len(logic) + len(spare_cells) + len(ties)
    spare_area = sum(masters[item[0]]["area"] for item in spare_cells + ties)
    logic_area = sum(masters[item[0]]["area"] for item in logic)
    if len(spare_cells) != group_size * len(groups):
        problems.append("%d spare cells in %d groups, not %d a group" % (len(spare_cells), len(groups), group_size))

    print("layout %s against %s" % (args.later, args.placed))
    print("groups %d" % len(groups))
    print("spare_cells %d" % len(spare_cells))
    print("tie_cells %d" % len(ties))
    print("logic_cells %d" % len(logic))
    print("spare_instance_share %.4f" % (len(spare_cells) / max(instances, 1)))
    print("spare_and_tie_instance_share %.4f" % ((len(spare_cells) + len(ties)) / max(instances, 1)))
    print("spare_and_tie_area_um2 %.1f" % spare_area)
    print("spare_and_tie_area_share %.4f" % (spare_area / max(spare_area + logic_area, 1e-9)))
    for problem in problems[:20]:
        print("  %s" % problem)
    if problems:
        print("FAIL spares: %d problems" % len(problems))
        return 1
    print("PASS spares: %d cells and %d ties in %d groups, kept, fixed and tied" % (len(spare_cells), len(ties), len(groups)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
