#!/usr/bin/env python3
import argparse
import re
import sys

CAPTION = re.compile(r"list-table:: Signal pins of ``(\w+)`` \(([0-9.]+) x ([0-9.]+) um\)")


def fail(message):
    print(f"handoff: FAIL {message}")
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as table:
            lines = [line.rstrip() for line in table if not line.startswith(".. Generated")]
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    outline = None
    for line in lines:
        match = CAPTION.search(line)
        if match:
            outline = (match.group(1), float(match.group(2)), float(match.group(3)))
    if outline is None:
        fail(f"{path} has no caption with the outline")
    rows = [line for line in lines if line.strip() and not CAPTION.search(line)]
    if not any(line.lstrip().startswith("* -") for line in rows):
        fail(f"{path} holds no pin rows")
    return outline, rows


def read_lef_size(path, level):
    try:
        with open(path) as lef:
            text = lef.read()
    except OSError as error:
        return None, f"cannot read {path}: {error.strerror}"
    macro = re.search(rf"^MACRO {level}\s*$(.*?)^END {level}\s*$", text, re.M | re.S)
    if not macro:
        return None, f"{path} has no macro {level}"
    size = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", macro.group(1), re.M)
    if not size:
        return None, f"{path} gives no SIZE for {level}"
    return (float(size.group(1)), float(size.group(2))), None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--table", required=True, help="pin table of the routed level")
    parser.add_argument("--reference", required=True, help="committed pin table of the release")
    parser.add_argument("--lef", required=True, help="abstract of the routed level")
    arguments = parser.parse_args()

    (table_level, width, height), rows = read_table(arguments.table)
    (reference_level, reference_width, reference_height), reference_rows = read_table(arguments.reference)
    lef_size, lef_problem = read_lef_size(arguments.lef, arguments.level)

    problems = []
    if table_level != arguments.level or reference_level != arguments.level:
        problems.append(f"tables are of {table_level} and {reference_level}, not {arguments.level}")
    reference = f"{reference_width:.3f} x {reference_height:.3f} um"
    if (width, height) != (reference_width, reference_height):
        problems.append(f"outline {width:.3f} x {height:.3f} um, the release's {reference}")
    if lef_problem:
        problems.append(lef_problem)
    elif abs(lef_size[0] - reference_width) > 5e-4 or abs(lef_size[1] - reference_height) > 5e-4:
        problems.append(f"LEF outline {lef_size[0]:.3f} x {lef_size[1]:.3f} um, the release's {reference}")
    for number, (line, expected) in enumerate(zip(rows, reference_rows), 1):
        if line != expected:
            problems.append(f"pin table row {number} reads '{line.strip()}', the release's '{expected.strip()}'")
            break
    if len(rows) != len(reference_rows):
        problems.append(f"pin table has {len(rows)} lines, the release's {len(reference_rows)}")

    for problem in problems:
        print(f"handoff: FAIL {arguments.level} {problem}")
    if problems:
        sys.exit(1)
    print(f"handoff: PASS {arguments.level} outline {reference} and pins as released")


if __name__ == "__main__":
    main()
