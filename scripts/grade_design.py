#!/usr/bin/env python3
"""Design description of a speed grade, generated from design.json.

The grades share every source, bench and setting of design.json and differ
only in core_clk's period and target. This generator makes each grade's
description, designs/LEVEL.json, which is committed beside it; make
check-designs writes it again and fails when the committed copy differs.

With --source, every RTL, bench and model file is read from a copy of the
sources in that folder instead of the tree: the patched copies that make
builds for an ECO (designs/LEVEL_lock_result.json, designs/LEVEL_release14.json).
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--base", required=True, help="design.json of the 1.125 GHz grade")
    parser.add_argument("--period-ns", required=True, type=float, help="core_clk period of the grade")
    parser.add_argument("--source", help="folder of a copy of rtl/, tb/ and model/ to read the sources from")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.base) as handle:
        design = json.load(handle)
    clocks = [clock for clock in design["clocks"] if clock["port"] == "core_clk"]
    if len(clocks) != 1:
        sys.exit(f"grade_design: {args.base} names core_clk {len(clocks)} times, not once")
    clocks[0]["period_ns"] = args.period_ns
    clocks[0]["target_ns"] = args.period_ns
    if args.source:
        prefix = args.source.rstrip("/") + "/"
        design["files"] = [prefix + name for name in design["files"]]
        design["bench"]["files"] = [prefix + name for name in design["bench"]["files"]]
        design["model"] = prefix + design["model"]
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
