#!/usr/bin/env python3
"""Base-netlist signals that the credit-hold metal patch reads, found by their logic function."""
import argparse
import re
import sys

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
FLOP = re.compile(r"^sg13g2_s?dfr")
REPEATER = re.compile(r"^sg13g2_(buf|inv|dlygate\w*)_\d+$")


def fail(message):
    print("METAL-FAIL: %s" % message)
    sys.exit(1)


def unescape(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_liberty(path):
    text = open(path).read()
    functions = {}
    starts = [match for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)', text)]
    for index, match in enumerate(starts):
        end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
        body = text[match.end():end]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body, re.S):
            functions.setdefault(match.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


def read_netlist(path):
    text = open(path).read()
    header = re.search(r"\bmodule\s+\w+\s*\(.*?\);", text, re.S)
    if not header:
        fail("%s holds no module" % path)
    cells = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text, header.end()):
        pins = {}
        for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)", match.group(3)):
            pins[pin.group(1)] = unescape(pin.group(2))
        cells[unescape(match.group(2))] = (match.group(1), pins)
    if not cells:
        fail("%s holds no cells" % path)
    return cells


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS or (master.startswith("RM_") and "DOUT" in pin):
                    self.driver[net] = (name, pin)

    def flop(self, register):
        """The one flop of a register, by the name that synthesis gave it (register$kind)."""
        found = [name for name, (master, _) in self.cells.items()
                 if FLOP.match(master) and name.startswith(register + "$")]
        if len(found) != 1:
            fail("register %s matches %d flops" % (register, len(found)))
        return found[0]

    def q_net(self, register):
        return self.cells[self.flop(register)][1]["Q"]

    def is_logic(self, net):
        if net not in self.driver:
            return False
        master = self.cells[self.driver[net][0]][0]
        return master in self.functions and not FLOP.match(master)

    def support(self, net, leaves, memo, depth=0):
        """Leaf nets that a net depends on, or None when its cone reaches another flop, port or macro."""
        if net in leaves:
            return frozenset([net])
        if net in memo:
            return memo[net]
        result = None
        if depth < 80 and self.is_logic(net):
            name, _ = self.driver[net]
            master, pins = self.cells[name]
            result = frozenset()
            for pin, source in pins.items():
                if pin in OUTPUT_PINS:
                    continue
                below = self.support(source, leaves, memo, depth + 1)
                if below is None:
                    result = None
                    break
                result |= below
        memo[net] = result
        return result

    def truth_table(self, net, order, memo):
        """Truth table of a net over the leaf nets in order, as an integer of 2**len(order) bits."""
        if net in memo:
            return memo[net]
        name, pin = self.driver[net]
        master, pins = self.cells[name]
        full = (1 << (1 << len(order))) - 1
        if pin not in self.functions.get(master, {}):
            fail("%s/%s (%s) has no function in the library" % (name, pin, master))
        values = {}
        for input_pin, source in pins.items():
            if input_pin not in OUTPUT_PINS:
                values[input_pin] = self.truth_table(source, order, memo)
        expression = re.sub(r"[A-Za-z_]\w*", lambda word: "values[%r]" % word.group(0), self.functions[master][pin])
        expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
        memo[net] = eval(expression, {"values": values}) & full
        return memo[net]


def variable_table(index, count):
    block = ((1 << (1 << index)) - 1) << (1 << index)
    table = 0
    for start in range(0, 1 << count, 1 << (index + 1)):
        table |= block << start
    return table


def cube_nets(netlist, leaves, literals, polarity):
    """Nets equal to the AND (polarity 1) or NAND (polarity 0) of the literals {leaf net: value}."""
    memo = {}
    found = []
    wanted = frozenset(literals)
    for net in netlist.driver:
        if net in leaves or netlist.support(net, leaves, memo) != wanted:
            continue
        order = sorted(wanted)
        tables = {leaf: variable_table(index, len(order)) for index, leaf in enumerate(order)}
        full = (1 << (1 << len(order))) - 1
        minterm = sum(literals[leaf] << index for index, leaf in enumerate(order))
        table = netlist.truth_table(net, order, dict(tables))
        target = 1 << minterm
        if table == (target if polarity else full ^ target):
            found.append(net)
    return sorted(found)


def field(netlist, register, value, width, low=0):
    """Literals for register[low + width - 1:low] == value."""
    return {netlist.q_net("%s[%d]" % (register, low + bit)): (value >> bit) & 1 for bit in range(width)}


def clock_path(netlist, flop, port):
    """The CLK net of a flop must come from the port through repeaters only."""
    net = netlist.cells[flop][1]["CLK"]
    for _ in range(64):
        if net == port:
            return
        if net not in netlist.driver:
            fail("clock of %s stops at net %s" % (flop, net))
        name, _ = netlist.driver[net]
        master, pins = netlist.cells[name]
        if not REPEATER.match(master):
            fail("clock of %s passes %s (%s), so it is not the free clock" % (flop, name, master))
        net = pins["A"]
    fail("clock of %s is deeper than 64 cells" % flop)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of the signals found")
    args = parser.parse_args()

    netlist = Netlist(read_netlist(args.netlist), read_liberty(args.liberty))
    q = netlist.q_net

    # Job decode of the sequencer: JOB_REG is kind 4, and the CSR block is 0x4000 to 0x400F.
    active = {q("u_seq.job_active"): 1}
    job_reg = field(netlist, "u_seq.job_kind", 4, 3)
    cycle0 = field(netlist, "u_seq.job_cycle", 0, 2)
    cycle2 = field(netlist, "u_seq.job_cycle", 2, 2)
    write = {q("u_seq.job_write"): 1}
    request = {q("u_axi.req"): 1}
    csr_block = field(netlist, "u_seq.job_addr", 0x400, 12, low=4)
    terms = {
        "reg_csr": (csr_block, 1),
        "cycle0_write_n": ({**active, **job_reg, **cycle0, **write}, 0),
        "answer_n": ({**active, **job_reg, **cycle2, **request}, 0),
    }
    leaves = set()
    for literals, _ in terms.values():
        leaves |= set(literals)

    lines = []
    for name, (literals, polarity) in terms.items():
        nets = cube_nets(netlist, leaves, literals, polarity)
        if not nets:
            fail("no net of the base computes %s" % name)
        print("Metal term %s: %d nets, such as %s" % (name, len(nets), " ".join(nets[:4])))
        lines.append("set metal_term(%s) {%s}" % (name, " ".join("{%s}" % net for net in nets)))

    # dep_credit_ready takes the core's reset release: test_mode ? rst_n : u_rst_core.stage3
    ready = netlist.flop("u_dep.dep_credit_ready")
    release = netlist.cells[ready][1]["D"]
    stage3 = q("u_rst_core.stage3")
    order = sorted(["rst_n", "test_mode", stage3])
    bits = {leaf: variable_table(index, 3) for index, leaf in enumerate(order)}
    memo = {}
    if netlist.support(release, set(order), memo) is None:
        fail("D of %s is not a function of rst_n, test_mode and %s" % (ready, stage3))
    table = netlist.truth_table(release, order, dict(bits))
    expected = (bits["test_mode"] & bits["rst_n"]) | (~bits["test_mode"] & bits[stage3] & 0xFF)
    if table != expected:
        fail("D of %s is not the core's reset release (test_mode ? rst_n : u_rst_core.stage3)" % ready)
    print("Metal reset release: net %s at %s/D" % (release, ready))
    lines.append("set metal_reset_release {%s}" % release)

    # The changed registers and the data bit must sit on the free core clock.
    for register in ["u_dep.credit_count[%d]" % bit for bit in range(4)] + ["u_dep.dep_credit_ready", "u_seq.ack_data[0]"]:
        clock_path(netlist, netlist.flop(register), "clk")
    print("Metal clocks: credit_count, dep_credit_ready and ack_data[0] are on the free clock")

    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
