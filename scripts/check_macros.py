#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

# the memory release withdraws this shape
WITHDRAWN = re.compile(r"\b\w*256x128\w*\b")
INSTANCE = re.compile(r"^\s*\\?([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?\\?([^\s(]+)\s*\(", re.M)


def main():
    parser = argparse.ArgumentParser(description="Fail on any 256x128 memory in a netlist.")
    parser.add_argument("netlists", nargs="+", type=Path)
    args = parser.parse_args()

    failed = False
    for netlist in args.netlists:
        try:
            text = netlist.read_text()
        except OSError as error:
            print(f"FAIL {netlist}: {error.strerror}")
            failed = True
            continue
        if not re.search(r"^\s*module\s", text, re.M) or "endmodule" not in text:
            print(f"FAIL {netlist}: not a Verilog netlist")
            failed = True
            continue

        masters = Counter(master for master, _ in INSTANCE.findall(text) if master not in ("module", "input", "output", "wire"))
        memories = {master: count for master, count in masters.items() if "ram" in master}
        hits = sorted(set(WITHDRAWN.findall(text)))
        summary = ", ".join(f"{count} {master}" for master, count in sorted(memories.items())) or "no memories"
        if hits:
            print(f"FAIL {netlist}: {', '.join(hits)} ({summary})")
            failed = True
        else:
            print(f"ok   {netlist}: {summary}")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
