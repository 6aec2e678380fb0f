#!/usr/bin/env python3
"""Write the design description of a speed grade: design.json with the grade's clock periods and the
grade's functional constraints for the flow.

Usage: grade_design.py design.json CLK_NS AXI_NS SDC OUT.json [--check]
With --check, OUT.json must already equal what would be written; the exit code is 1 if it doesn't.
"""
import json
import sys


def main(argv):
    if len(argv) not in (6, 7) or (len(argv) == 7 and argv[6] != "--check"):
        sys.exit(__doc__)
    src, clk_ns, axi_ns, sdc, out = argv[1], float(argv[2]), float(argv[3]), argv[4], argv[5]
    with open(src) as f:
        design = json.load(f)
    periods = {"clk": clk_ns, "axi_aclk": axi_ns}
    ports = [c["port"] for c in design["clocks"]]
    if sorted(ports) != sorted(periods):
        sys.exit(f"grade_design: clocks {ports} in {src}, expected {sorted(periods)}")
    for clock in design["clocks"]:
        clock["period_ns"] = periods[clock["port"]]
        clock["target_ns"] = periods[clock["port"]]
    design["flow"]["sdc"] = [sdc]
    text = json.dumps(design, indent=2) + "\n"
    if len(argv) == 7:
        try:
            with open(out) as f:
                old = f.read()
        except OSError as e:
            sys.exit(f"grade_design: {e}")
        if old != text:
            sys.exit(f"grade_design: {out} differs from {src} with periods {clk_ns} and {axi_ns} ns")
        print(f"grade_design: {out} is {src} with periods {clk_ns} and {axi_ns} ns")
        return
    with open(out, "w") as f:
        f.write(text)


if __name__ == "__main__":
    main(sys.argv)
