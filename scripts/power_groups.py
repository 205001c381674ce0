#!/usr/bin/env python3
"""Power of sign-off runs by group: SRAMs, clock gates and tree, registers, logic, and the spares within them."""
import argparse
import csv
import json
import sys

GROUPS = [("SRAMs", "macro_power_mw"), ("gates and clock tree", "clock_power_mw"),
          ("registers", "sequential_power_mw"), ("logic", "combinational_power_mw")]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="+", help="LABEL=FOLDER of a sign-off run with a power check")
    args = parser.parse_args()
    print("   ".join(["run", "total (mW)", "slices"] + [name for name, _ in GROUPS] + ["spares, in the groups"]))
    for item in args.run:
        label, _, folder = item.partition("=")
        with open(f"{folder}/report.json") as handle:
            figures = json.load(handle).get("figures", {})
        missing = [key for key in ["power_mw"] + [key for _, key in GROUPS] if key not in figures]
        if missing:
            sys.exit(f"power: FAIL {folder} has no {', '.join(missing)}")
        values = [figures[key] for _, key in GROUPS]
        # a hardened slice counts as a macro with its own run's power, which its row does not show,
        # so the SRAMs are summed from their own rows and the rest of the macro power is the slices'
        memories = 0.0
        spares = 0.0
        with open(f"{folder}/power/instances.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                if row["cell"].startswith("fakeram"):
                    memories += float(row["total_w"]) * 1000
                elif row["instance"].startswith("spare_"):
                    spares += float(row["total_w"]) * 1000
        slices = values[0] - memories
        values[0] = memories
        if abs(sum(values) + slices - figures["power_mw"]) > 0.01 * figures["power_mw"]:
            sys.exit(f"power: FAIL {label}: the groups do not add up to the total")
        print("   ".join([label, f"{figures['power_mw']:.1f}", f"{slices:.1f}"] + [f"{value:.1f}" for value in values] + [f"{spares:.3f}"]))


if __name__ == "__main__":
    main()
