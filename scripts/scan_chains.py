#!/usr/bin/env python3
"""Scan chain lengths for the shift simulation, and the verdict on its log."""

import argparse
import re
import sys

CHAIN_LINE = re.compile(r"chain (\d+) +(\w+) +(\d+) flops +(\d+) um +(\S+) \.\. (\S+)")
TOTAL_LINE = re.compile(r"flops on chains: (\d+), on none: (\d+)")
ENABLE_LINE = re.compile(r"Scan enable tree: \d+ buffers in \d+ levels, largest fanout \d+")
RESULT_LINE = re.compile(r"chain (\d+) length (\d+): (\d+) bits checked, (\d+) wrong")


class InputError(Exception):
    pass


def read_report(path, chain_count):
    """Chains of the layout's report, strictly: every line must be known, and every chain listed once."""
    chains = {}
    total = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            where = "%s:%d" % (path, number)
            if not line.strip() or line.startswith("#"):
                continue
            if line.startswith("problem:"):
                raise InputError("%s: the layout found a problem: %s" % (where, line))
            match = CHAIN_LINE.fullmatch(line)
            if match:
                index = int(match.group(1))
                if index in chains:
                    raise InputError("%s: chain %d is listed twice" % (where, index))
                chains[index] = {"clock": match.group(2), "length": int(match.group(3)),
                                 "first": unescape(match.group(5)), "last": unescape(match.group(6))}
                continue
            match = TOTAL_LINE.fullmatch(line)
            if match:
                if total is not None:
                    raise InputError("%s: second total line" % where)
                total = (int(match.group(1)), int(match.group(2)))
                continue
            if ENABLE_LINE.fullmatch(line):
                continue
            raise InputError("%s: unparsed line: %s" % (where, line))
    if sorted(chains) != list(range(chain_count)):
        raise InputError("%s lists chains %s, expected 0 to %d" % (path, sorted(chains), chain_count - 1))
    if total is None:
        raise InputError("%s has no total line" % path)
    if total[1] != 0:
        raise InputError("%s: %d scan flops are on no chain" % (path, total[1]))
    length_sum = sum(chain["length"] for chain in chains.values())
    if total[0] != length_sum:
        raise InputError("%s: the chains add up to %d flops, the total line says %d" % (path, length_sum, total[0]))
    if any(chain["length"] < 1 for chain in chains.values()):
        raise InputError("%s: a chain holds no flop" % path)
    return chains


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def write_plusargs(args):
    chains = read_report(args.report, args.chains)
    with open(args.output, "w") as handle:
        for index in sorted(chains):
            handle.write("+chain_length_%d=%d\n" % (index, chains[index]["length"]))
    for index in sorted(chains):
        chain = chains[index]
        print("chain %d on %s: %d flops" % (index, chain["clock"], chain["length"]))


def write_lengthened(args):
    """A copy of the report in which one chain is a flop longer, with the total to match."""
    read_report(args.report, args.chains)
    lines = []
    with open(args.report) as handle:
        for line in handle:
            match = CHAIN_LINE.fullmatch(line.rstrip("\n"))
            if match and int(match.group(1)) == args.chain:
                line = line.replace(" %s flops " % match.group(3), " %d flops " % (int(match.group(3)) + 1), 1)
            match = TOTAL_LINE.fullmatch(line.rstrip("\n"))
            if match:
                line = "flops on chains: %d, on none: %s\n" % (int(match.group(1)) + 1, match.group(2))
            lines.append(line)
    with open(args.output, "w") as handle:
        handle.write("# Copy of %s with chain %d lengthened by one flop\n" % (args.report, args.chain))
        handle.writelines(lines)


def write_cut(args):
    """A copy of the netlist in which the last flop of one chain takes a constant at its scan input."""
    chains = read_report(args.report, args.chains)
    name = chains[args.chain]["last"]
    with open(args.netlist) as handle:
        text = handle.read()
    # an escaped name ends at a blank
    escaped = r"\\" + re.escape(name) + r"\s" if re.search(r"[^\w]", name) else re.escape(name) + r"\b"
    found = list(re.finditer(r"^\s*\w+\s+" + escaped + r"\s*\(", text, re.M))
    if len(found) != 1:
        raise InputError("%s has %d instances named %s" % (args.netlist, len(found), name))
    start = found[0].start()
    end = text.find(";", start)
    instance = text[start:end]
    cut, count = re.subn(r"\.SCD\((?:[^()]|\([^()]*\))*\)", ".SCD(1'b0)", instance)
    if count != 1:
        raise InputError("instance %s has %d scan inputs" % (name, count))
    with open(args.output, "w") as handle:
        handle.write(text[:start] + cut + text[end:])
    print("chain %d cut ahead of its last flop %s" % (args.chain, name))


def verdict(args):
    """Pass only with a clean exit, the closing line, and every chain checked over its whole length."""
    chains = read_report(args.report, args.chains)
    problems = []
    results = {}
    closed = False
    with open(args.log) as handle:
        for line in handle:
            line = line.strip()
            match = RESULT_LINE.fullmatch(line)
            if match:
                results[int(match.group(1))] = [int(value) for value in match.groups()[1:]]
            elif line.startswith("SCAN PASS"):
                closed = True
    if args.status == 124:
        problems.append("the simulation timed out")
    elif args.status != 0:
        problems.append("the simulation exited with %d" % args.status)
    if not closed:
        problems.append("the log has no closing SCAN PASS line")
    for index in sorted(chains):
        length = chains[index]["length"]
        if index not in results:
            problems.append("chain %d: no result in the log" % index)
            continue
        simulated, checked, wrong = results[index]
        if simulated != length:
            problems.append("chain %d: simulated with length %d, the report says %d" % (index, simulated, length))
        elif wrong:
            problems.append("chain %d: %d of %d bits wrong after %d shift cycles" % (index, wrong, checked, length))
        elif checked < length:
            problems.append("chain %d: only %d bits checked" % (index, checked))
        else:
            print("PASS chain %d: %d flops on %s, %d bits out as shifted in" % (index, length, chains[index]["clock"],
                                                                                 checked))
    for problem in problems:
        print("FAIL %s" % problem)
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", type=int, default=8)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("plusargs")
    command.add_argument("report")
    command.add_argument("output")
    command = commands.add_parser("lengthen")
    command.add_argument("report")
    command.add_argument("chain", type=int)
    command.add_argument("output")
    command = commands.add_parser("cut")
    command.add_argument("report")
    command.add_argument("netlist")
    command.add_argument("chain", type=int)
    command.add_argument("output")
    command = commands.add_parser("verdict")
    command.add_argument("report")
    command.add_argument("log")
    command.add_argument("status", type=int)
    args = parser.parse_args()
    try:
        if args.command == "plusargs":
            write_plusargs(args)
        elif args.command == "lengthen":
            write_lengthened(args)
        elif args.command == "cut":
            write_cut(args)
        else:
            return verdict(args)
    except (InputError, OSError) as error:
        print("FAIL %s" % error)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
