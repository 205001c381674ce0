#!/usr/bin/env python3
"""Writes a copy of the design description with one bench run left out.

The copy serves the measurement of the top's coverage and mutants at 1 GHz with the run
'+test=meet +seed=11' left out (see "Project checks" in the documents). It is not the design
description of any sign-off run: the project's configurations read design.json, which keeps every run.
"""
import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("design")
    parser.add_argument("output")
    parser.add_argument("--drop", required=True, help="the run's plusargs, exactly as listed")
    args = parser.parse_args()

    with open(args.design) as file:
        design = json.load(file)
    runs = design["bench"]["plusargs"]
    kept = [run for run in runs if run != args.drop]
    if len(kept) != len(runs) - 1:
        sys.exit(f"design_without_run: '{args.drop}' is listed {len(runs) - len(kept)} times, not once")
    design["bench"]["plusargs"] = kept
    with open(args.output, "w") as file:
        json.dump(design, file, indent=2)
        file.write("\n")
    print(f"design_without_run: {args.output}: {len(kept)} of {len(runs)} runs, without '{args.drop}'")


if __name__ == "__main__":
    main()
