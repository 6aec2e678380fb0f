#!/usr/bin/env python3
"""Design description of the metal-only revision: the base's, with its sources under a patched copy."""
import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True, help="the base revision's design.json")
    parser.add_argument("--root", required=True, help="folder that holds the patched rtl/ and tb/")
    parser.add_argument("--run", action="append", default=[], help="a testbench run that the revision adds")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)

    def moved(path):
        target = os.path.join(args.root, path)
        if not os.path.isfile(target):
            sys.exit(f"metal-design: {target} is missing from the patched copy")
        return target

    design["files"] = [moved(path) for path in design["files"]]
    design["bench"]["files"] = [moved(path) for path in design["bench"]["files"]]
    design["model"] = moved(design["model"])
    for run in args.run:
        if run in design["bench"]["plusargs"]:
            sys.exit(f"metal-design: the base already runs {run}")
        design["bench"]["plusargs"].append(run)
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
