#!/usr/bin/env python3
"""Sum the clock-gate probes of a workload run by gated group: gates, cycles open and share of cycles."""
import re
import sys

GROUPS = [
    ("flop-level nodes, levels 0 to 5", r"\.step\[\d\]\.flops\.node\[\d+\]\.u_gate\."),
    ("free counts, levels 6 and 7", r"\.step\[\d\]\.counts\.u_gate\."),
    ("pair flags, levels 6 to 9", r"\.memory_write\.u_flag_gate\."),
    ("token, step 0", r"\.u_heap\.u_start_gate\."),
    ("tokens, steps 1 to 9", r"\.step\[\d\]\.advance\.u_gate\."),
    ("level-5 write", r"\.late_write\.u_gate\."),
    ("pair-flag operands, levels 6 to 9", r"\.memory_write\.u_operand_gate\."),
    ("heap SRAM write registers, levels 6 to 9", r"\.memory_write\.u_write_gate\."),
    ("read-data captures", r"\.(wide_bank|link_bank)\[\d\]\.u_(sta|dsc|lnk)_gate\."),
    ("GCRA first stage", r"\.u_gcra\.u_gate\."),
    ("departure hold", r"\.u_hold_gate\."),
    ("memory test sequencers", r"\.u_mbist_(sd|lnk|hp)\.u_gate\."),
    ("memory test checkers", r"\.u_check\.u_gate\."),
]

LINE = re.compile(r"^GATE (\S+) (\d+) (\d+)\s*$")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: gate_activity.py SIM_LOG")
    probes = []
    with open(sys.argv[1]) as log:
        text = log.read()
    if "BENCH PASS" not in text:
        sys.exit("GATE-ACTIVITY-FAIL: the run did not end in BENCH PASS")
    for line in text.splitlines():
        if line.startswith("GATE "):
            match = LINE.match(line)
            if not match:
                sys.exit(f"GATE-ACTIVITY-FAIL: unparsed probe line: {line}")
            probes.append((match.group(1), int(match.group(2)), int(match.group(3))))
    if not probes:
        sys.exit("GATE-ACTIVITY-FAIL: no probe lines in the log")

    totals = {name: [0, 0, 0] for name, _ in GROUPS}
    for path, opened, cycles in probes:
        names = [name for name, pattern in GROUPS if re.search(pattern, path)]
        if len(names) != 1:
            sys.exit(f"GATE-ACTIVITY-FAIL: gate {path} matches {len(names)} groups")
        total = totals[names[0]]
        total[0] += 1
        total[1] += opened
        total[2] += cycles

    print(f"{'group':44} {'gates':>5} {'open share':>10}")
    for name, _ in GROUPS:
        gates, opened, cycles = totals[name]
        if gates == 0:
            sys.exit(f"GATE-ACTIVITY-FAIL: no gate of group '{name}'")
        print(f"{name:44} {gates:5d} {100.0 * opened / cycles:9.2f}%")
    gates = sum(total[0] for total in totals.values())
    opened = sum(total[1] for total in totals.values())
    cycles = sum(total[2] for total in totals.values())
    print(f"{'all gates':44} {gates:5d} {100.0 * opened / cycles:9.2f}%")
    print(f"cycles of the run: {max(probe[2] for probe in probes)}")


if __name__ == "__main__":
    main()
