#!/usr/bin/env python3
"""Hold the slice's port budgets to the top's share of each port path at the top's placement."""

import argparse
import fnmatch
import math
import re
import sys
import tomllib
from pathlib import Path

MARGIN_PCT = 10.0
FLOOR_PCT = 40


class Failed(Exception):
    pass


def read_shares(path):
    shares = {}
    period = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        match = re.fullmatch(r"# period ([0-9.]+) ps", line)
        if match:
            period = float(match.group(1))
            continue
        if not line or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) == 3 and fields[2] == "unconstrained":
            shares[fields[0]] = (fields[1], None)
            continue
        if len(fields) != 4 or fields[1] not in ("input", "output"):
            raise Failed(f"{path}:{number}: cannot read '{line}'")
        shares[fields[0]] = (fields[1], float(fields[2]))
    if not shares or period is None:
        raise Failed(f"{path} holds no period or no slice pins")
    return period, shares


def budget_pct(entries, port, direction, mode):
    # the first entry that names the port and the mode sets its percentage
    key = f"{direction}_pct"
    for entry in entries:
        if key not in entry or mode not in entry.get("modes", [mode]):
            continue
        if any(fnmatch.fnmatchcase(port, pattern.replace("[*]", "[[]*[]]")) for pattern in entry["name"]):
            return entry[key][1]
    raise Failed(f"no budget for {direction} {port} in mode {mode}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", type=Path, required=True, help="the slice's sign-off configuration")
    parser.add_argument("--mode", action="append", nargs=2, metavar=("MODE", "SHARES"), required=True)
    parser.add_argument("--report", type=Path, required=True)
    args = parser.parse_args()

    lines = []
    failures = 0
    try:
        entries = tomllib.loads(args.config.read_text()).get("timing", {}).get("port", [])
        if not entries:
            raise Failed(f"{args.config} sets no port budgets")
        for mode, path in args.mode:
            period, shares = read_shares(Path(path))
            worst = {}
            for pin, (direction, share) in shares.items():
                port = pin.split("/", 1)[1]
                group = (re.sub(r"\[\d+\]$", "[*]", port), direction)
                if share is None:
                    worst.setdefault(group, (None, pin))
                    continue
                if worst.get(group, (None,))[0] is None or share > worst[group][0]:
                    worst[group] = (share, pin)
            lines.append(f"mode {mode}, period {period:.0f} ps: top share at placement against the slice's budget")
            for (port, direction), (share, pin) in sorted(worst.items()):
                pct = budget_pct(entries, port, direction, mode)
                budget = pct * period / 100.0
                if share is None:
                    lines.append(f"  {direction:6} {port:18} budget {pct:3}% {budget:7.1f} ps  not timed at the top")
                    continue
                derived = max(FLOOR_PCT, math.ceil(100.0 * share / period + MARGIN_PCT))
                verdict = "ok" if share <= budget else "FAIL"
                failures += verdict == "FAIL"
                lines.append(f"  {direction:6} {port:18} budget {pct:3}% {budget:7.1f} ps  top {share:7.1f} ps "
                             f"({pin})  derived {derived}%  {verdict}")
    except (Failed, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL budgets: cannot check: {error}")
        return 1

    args.report.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"FAIL budgets: {failures} port groups need more than the slice's budget")
        return 1
    print("ok   budgets: every slice port path's top share lies within its budget")
    return 0


if __name__ == "__main__":
    sys.exit(main())
