#!/usr/bin/env python3
"""Plant one logic fault in a flat netlist: the gate that drives the D pin of a named register changes its
function (an inverter becomes a buffer, a NAND2 a NOR2 and back).

Usage: netlist_fault.py NETLIST REGISTER OUT
"""
import re
import sys

SWAPS = {
    "sg13g2_inv_1": ("sg13g2_buf_1", {"Y": "X"}),
    "sg13g2_inv_2": ("sg13g2_buf_2", {"Y": "X"}),
    "sg13g2_nand2_1": ("sg13g2_nor2_1", {}),
    "sg13g2_nor2_1": ("sg13g2_nand2_1", {}),
}


def instances(text):
    pattern = re.compile(r"^  (sg13g2_\w+) (\\?\S+)\s*\((.*?)\n  \);", re.M | re.S)
    for match in pattern.finditer(text):
        pins = dict(re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3)))
        yield match, match.group(1), match.group(2), {pin: net.strip() for pin, net in pins.items()}


def main(argv):
    if len(argv) != 4:
        sys.exit(__doc__)
    netlist, register, out = argv[1:]
    text = open(netlist).read()
    cells = list(instances(text))
    flops = [pins for _, _, name, pins in cells if name.lstrip("\\") == register]
    if len(flops) != 1 or "D" not in flops[0]:
        sys.exit(f"netlist_fault: register {register} with a D pin not found once in {netlist}")
    net = flops[0]["D"]
    drivers = [(match, master, name, pins) for match, master, name, pins in cells
               if pins.get("Y") == net or pins.get("X") == net]
    if len(drivers) != 1:
        sys.exit(f"netlist_fault: net {net} has {len(drivers)} drivers")
    match, master, name, pins = drivers[0]
    if master not in SWAPS:
        sys.exit(f"netlist_fault: {name} is a {master}, which this script does not change")
    new_master, renames = SWAPS[master]
    block = match.group(0).replace(master, new_master, 1)
    for old, new in renames.items():
        block = block.replace(f".{old}(", f".{new}(")
    open(out, "w").write(text[:match.start()] + block + text[match.end():])
    print(f"netlist_fault: {name} ({master}, driving {register}/D) is now a {new_master}")


if __name__ == "__main__":
    main(sys.argv)
