import argparse
import sys
from pathlib import Path


def fail(message):
    print(f"boundary: FAIL {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"{path} is missing")
    figures = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}:{number} cannot be read: {line}")
        corner, check, group, direction, slack = fields
        try:
            value = None if slack == "none" else float(slack)
        except ValueError:
            fail(f"{path}:{number} has no number: {line}")
        figures[(corner, check, group, direction)] = value
    if not figures:
        fail(f"{path} holds no figure")
    return figures


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", type=Path, required=True)
    parser.add_argument("--model", type=Path, action="append", required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    flat = read_table(args.flat)
    model = {}
    for path in args.model:
        model.update(read_table(path))

    rows = []
    worst = None
    for key in sorted(model, key=lambda key: (key[1] != "setup", key[2], key[3])):
        if key not in flat:
            fail(f"the flat timing has no figure for {' '.join(key)}")
        corner, check, group, direction = key
        difference = None
        if flat[key] is not None and model[key] is not None:
            difference = model[key] - flat[key]
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, key)
        rows.append((f"{corner} {check}", f"{group} {direction}", cell(flat[key]), cell(model[key]), cell(difference)))

    header = ("corner", "slice ports", "flat (ps)", "models (ps)", "models - flat (ps)")
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["worst slack through each group of slice ports, over the four slices",
             "flat: both levels' netlists and parasitics; models: the top on the slice's timing models", ""]
    for row in [header] + rows:
        lines.append("  ".join(value.ljust(width) for value, width in zip(row, widths)).rstrip())
    args.report.write_text("\n".join(lines) + "\n")

    if worst is None:
        fail("no group has a figure in both timings")
    difference, key = worst
    print(f"boundary: {len(rows)} groups compared, largest difference {difference:+.1f} ps "
          f"({key[0]} {key[1]}, {key[2]} {key[3]}), report {args.report}")


if __name__ == "__main__":
    main()
