#!/usr/bin/env python3
"""Write a sign-off run's figures into runs/signoff.csv, for the figures that the file already records."""
import argparse
import csv
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True, help="report.json of the run")
    parser.add_argument("--csv", default="runs/signoff.csv")
    args = parser.parse_args()
    with open(args.report) as handle:
        figures = json.load(handle).get("figures", {})
    with open(args.csv) as handle:
        rows = list(csv.DictReader(handle))
    missing = [row["figure"] for row in rows if row["name"] == args.name and row["figure"] not in figures]
    if missing:
        sys.exit(f"record: FAIL {args.report} has no {', '.join(missing)}")
    for row in rows:
        if row["name"] == args.name:
            row["value"] = f"{figures[row['figure']]:.6g}"
    with open(args.csv, "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=["name", "figure", "value"], lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)
    print(f"record: {args.name} from {args.report}")


if __name__ == "__main__":
    main()
