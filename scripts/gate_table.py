#!/usr/bin/env python3
"""Table of the clock gates: flops and macros behind each, and its share of the workload's cycles."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")
ACTIVITY = re.compile(r"^gate (\S+)\.u_activity open (\d+) of (\d+) cycles$")


def read_netlist(path):
    gates = {}
    loads = {}
    with open(path) as handle:
        text = handle.read()
    for cell, name, body in INSTANCE.findall(text):
        name = name.lstrip("\\").strip()
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        if cell.startswith("ICG"):
            gates[name] = pins.get("GCLK")
        clock = pins.get("CLK") if "CLK" in pins and not cell.startswith("ICG") else pins.get("clk")
        if clock is not None:
            kind = "macros" if cell.startswith("fakeram") else "flops" if re.match(r"(DFF|SDF)", cell) else None
            if kind:
                loads.setdefault(clock, {"flops": 0, "macros": 0})[kind] += 1
    return gates, loads


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", metavar=("NAME", "ACTIVITY_LOG", "NETLIST"),
                        required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    lines = []
    problems = 0
    for name, log, netlist in args.level:
        gates, loads = read_netlist(netlist)
        rows = {}
        seen = 0
        with open(log) as handle:
            for line in handle:
                found = ACTIVITY.match(line.strip())
                if not found:
                    continue
                path = found.group(1).split(".", 2)[2]
                if name != "ppu_slice" and re.match(r"u_slice\d", path):
                    continue
                seen += 1
                cell = f"{path}.u_cell"
                if cell not in gates:
                    print(f"gates: FAIL {name}: {cell} is not in {netlist}")
                    problems += 1
                    continue
                load = loads.get(gates[cell], {"flops": 0, "macros": 0})
                if load["flops"] + load["macros"] == 0:
                    print(f"gates: FAIL {name}: {cell} drives no flop or macro")
                    problems += 1
                key = re.sub(r"\[\d+\]", "[*]", path)
                share = int(found.group(2)) / int(found.group(3))
                rows.setdefault(key, []).append((load["flops"], load["macros"], share))
        if seen != len(gates):
            print(f"gates: FAIL {name}: {len(gates)} gates in the netlist, {seen} in the workload run")
            problems += 1
        lines.append(f"{name}: {len(gates)} gates")
        for key, items in rows.items():
            flops = sum(item[0] for item in items)
            macros = sum(item[1] for item in items)
            mean = 100 * sum(item[2] for item in items) / len(items)
            top = 100 * max(item[2] for item in items)
            lines.append(f"  {key:56s} gates {len(items):3d}  flops {flops:5d}  macros {macros}  "
                         f"open {mean:5.1f}% (most {top:5.1f}%)")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if problems:
        sys.exit(1)
    print(f"gates: PASS {sum(1 for line in lines if not line.startswith(' '))} levels")


if __name__ == "__main__":
    main()
