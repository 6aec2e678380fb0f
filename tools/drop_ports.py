#!/usr/bin/env python3
"""Copy a flat gate netlist with some output ports of its top turned into inner wires."""
import re
import sys


def drop_ports(text, top, ports):
    header = re.search(r"\bmodule\s+%s\s*\((.*?)\);" % re.escape(top), text, re.S)
    if not header:
        sys.exit("drop_ports: no module %s" % top)
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit("drop_ports: %s not in the ports of %s" % (" ".join(missing), top))
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]

    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), re.M)
        if not declaration.search(text):
            sys.exit("drop_ports: no output declaration of %s" % port)
        has_wire = re.search(r"^\s*wire(\s*\[[^\]]*\])?\s+%s\s*;" % re.escape(port), text, re.M)
        text = declaration.sub("" if has_wire else r"\1wire\2 %s;" % port, text)
    return text


if __name__ == "__main__":
    if len(sys.argv) < 5:
        sys.exit("usage: drop_ports.py NETLIST OUT TOP PORT...")
    source, target, top, ports = sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4:]
    with open(source) as netlist:
        text = netlist.read()
    with open(target, "w") as out:
        out.write(drop_ports(text, top, ports))
