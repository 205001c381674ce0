#!/usr/bin/env python3
"""Power of sign-off runs by group: SRAMs, clock gates and tree, registers, logic."""
import argparse
import json
import sys

GROUPS = [("SRAMs", "macro_power_mw"), ("gates and clock tree", "clock_power_mw"),
          ("registers", "sequential_power_mw"), ("logic", "combinational_power_mw")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="+", help="LABEL=FOLDER of a sign-off run with a power check")
    args = parser.parse_args()
    print("   ".join(["run", "total (mW)"] + [name for name, _ in GROUPS]))
    for item in args.run:
        label, _, folder = item.partition("=")
        with open(f"{folder}/report.json") as handle:
            figures = json.load(handle).get("figures", {})
        missing = [key for key in ["power_mw"] + [key for _, key in GROUPS] if key not in figures]
        if missing:
            sys.exit(f"power: FAIL {folder} has no {', '.join(missing)}")
        values = [figures[key] for _, key in GROUPS]
        # a partition placed in a top is none of the four groups, so the groups may add up to less
        if sum(values) > figures["power_mw"] * 1.001:
            sys.exit(f"power: FAIL {label}: the groups add up to more than the total")
        print("   ".join([label, f"{figures['power_mw']:.1f}"] + [f"{value:.1f}" for value in values]))


if __name__ == "__main__":
    main()
