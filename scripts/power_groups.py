#!/usr/bin/env python3
"""Power of a sign-off run by group: SRAMs, clock gates and tree, registers, logic."""
import argparse
import csv
import json
import re
import sys

GROUPS = ["SRAMs", "gates and clock tree", "registers", "logic"]


def group_of(instance, cell):
    if cell.startswith("fakeram") or cell == "ppu_slice":
        return "SRAMs" if cell.startswith("fakeram") else "slices"
    if cell.startswith("ICG") or re.match(r"(clkbuf|clkload|memory_clock)", instance):
        return "gates and clock tree"
    if re.match(r"(DFF|SDF|DHL|DLL)", cell):
        return "registers"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", nargs="+", help="LABEL=FOLDER of a sign-off run with a power check")
    args = parser.parse_args()
    rows = []
    for item in args.run:
        label, _, folder = item.partition("=")
        with open(f"{folder}/report.json") as handle:
            report = json.load(handle)
        total = report.get("figures", {}).get("power_mw")
        if total is None:
            sys.exit(f"power: FAIL {folder} has no power_mw figure")
        sums = {}
        with open(f"{folder}/power/instances.tsv") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                cell = re.sub(r"_ASAP7.*", "", row["cell"])
                group = group_of(row["instance"], cell)
                sums[group] = sums.get(group, 0.0) + float(row["total_w"]) * 1000
        counted = sum(sums.values())
        slices = sums.pop("slices", 0.0)
        if abs(counted - total) > 0.01 * total + 0.01:
            sys.exit(f"power: FAIL {label}: instances add up to {counted:.3f} mW, the run says {total:.3f}")
        rows.append((label, total, slices, [sums.get(group, 0.0) for group in GROUPS]))
    header = ["Run", "Total (mW)", "Slices"] + GROUPS
    print("   ".join(header))
    for label, total, slices, values in rows:
        print("   ".join([label, f"{total:.1f}", f"{slices:.1f}"] + [f"{value:.1f}" for value in values]))


if __name__ == "__main__":
    main()
