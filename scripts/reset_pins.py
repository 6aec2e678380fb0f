#!/usr/bin/env python3
"""Asynchronous set and reset pins of a flat netlist: each must be tied inactive."""

import argparse
import re
import sys

ASYNC_PINS = ("RESET_B", "SET_B")
TIE_HIGH = {"sg13g2_tiehi": "L_HI"}
STATEMENT = re.compile(r"(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\s*\.(\w+)\s*\((.*?)\)\s*$", re.S)
DECLARATIONS = ("input", "output", "inout", "wire", "supply0", "supply1", "assign", "module", "endmodule")


class InputError(Exception):
    pass


def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def split_pins(body):
    pins, depth, word = [], 0, ""
    for char in body:
        if char == "(":
            depth += 1
        elif char == ")":
            depth -= 1
        if char == "," and depth == 0:
            pins.append(word)
            word = ""
        else:
            word += char
    if word.strip():
        pins.append(word)
    return pins


def read_instances(path):
    with open(path) as handle:
        text = strip_comments(handle.read())
    modules = re.findall(r"^\s*module\s+(\S+)", text, re.M)
    if len(modules) != 1:
        raise InputError("%s holds %d modules; a flat netlist was expected" % (path, len(modules)))
    instances = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        first = statement.split()[0]
        if first in DECLARATIONS:
            if first == "endmodule" and statement != "endmodule":
                statement = statement[len("endmodule"):].strip()
                if statement:
                    raise InputError("%s: text after endmodule: %s" % (path, statement[:60]))
            continue
        match = STATEMENT.fullmatch(statement)
        if not match:
            raise InputError("%s: unparsed statement: %s" % (path, " ".join(statement.split())[:80]))
        pins = {}
        for pin in split_pins(match.group(3)):
            connection = CONNECTION.fullmatch(pin)
            if not connection:
                raise InputError("%s: instance %s: unparsed pin: %s" % (path, match.group(2), pin.strip()[:60]))
            pins[connection.group(1)] = " ".join(connection.group(2).split())
        instances.append((match.group(2), match.group(1), pins))
    return instances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    args = parser.parse_args()

    try:
        instances = read_instances(args.netlist)
    except (InputError, OSError) as error:
        print("FAIL reset pins: %s" % error)
        return 1

    tied_high = {"1'b1", "1'h1"}
    for name, master, pins in instances:
        if master in TIE_HIGH and TIE_HIGH[master] in pins:
            tied_high.add(pins[TIE_HIGH[master]])

    checked = 0
    problems = []
    for name, master, pins in instances:
        for pin in ASYNC_PINS:
            if pin not in pins:
                continue
            checked += 1
            if pins[pin] not in tied_high:
                problems.append("%s (%s) has %s on %s" % (name, master, pin, pins[pin] or "nothing"))

    if not checked:
        print("FAIL reset pins: no register with %s in %s" % (" or ".join(ASYNC_PINS), args.netlist))
        return 1
    for problem in problems[:20]:
        print("  %s" % problem)
    if problems:
        print("FAIL reset pins: %d of %d asynchronous set or reset pins are driven" % (len(problems), checked))
        return 1
    print("PASS reset pins: all %d asynchronous set and reset pins are tied inactive" % checked)
    return 0


if __name__ == "__main__":
    sys.exit(main())
