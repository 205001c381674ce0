#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL|fakeram)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")


def fail(message):
    print(f"clock: FAIL {message}")
    sys.exit(1)


def count_instances(path):
    registers = 0
    memories = 0
    try:
        with open(path) as netlist:
            for line in netlist:
                match = INSTANCE.match(line)
                if not match or not SEQUENTIAL.match(match.group(1)):
                    continue
                if match.group(1).startswith("fakeram"):
                    memories += 1
                else:
                    registers += 1
    except OSError as error:
        fail(f"cannot read netlist {path}: {error.strerror}")
    if registers == 0:
        fail(f"no registers found in {path}")
    return registers, memories


def read_sinks(path):
    header = []
    sinks = []
    try:
        with open(path) as table:
            for number, line in enumerate(table, 1):
                if line.startswith("#"):
                    header.append(line[1:].strip())
                    continue
                fields = line.split()
                if len(fields) != 6:
                    fail(f"{path}:{number}: expected 6 fields, found {len(fields)}")
                try:
                    times = [float(value) for value in fields[2:]]
                except ValueError:
                    fail(f"{path}:{number}: arrival is not a number")
                sinks.append((fields[0], fields[1], times))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not header or not sinks:
        fail(f"{path} holds no sinks")
    unclocked = [line for line in header if line.startswith("unclocked registers:")]
    if not unclocked:
        fail(f"{path} gives no count of registers that no clock reaches")
    fields = unclocked[0].split(":", 1)[1].split()
    if not fields or not fields[0].isdigit():
        fail(f"{path}: the count of registers that no clock reaches is not a number")
    return header[0], sinks, int(fields[0]), fields[1:]


def group_of(pin, slices):
    head = pin.split("/", 1)[0]
    return head if head in slices else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("sinks", help="clock sink table written by flat_timing.tcl")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--slice-netlist", required=True)
    parser.add_argument("--slices", nargs="+", default=[f"u_slice{index}" for index in range(4)])
    parser.add_argument("--insertion", type=float, default=600.0, help="most insertion delay, ps")
    parser.add_argument("--skew", type=float, default=100.0, help="most skew, ps")
    parser.add_argument("--report", help="file for the figures")
    arguments = parser.parse_args()

    source, sinks, unclocked, examples = read_sinks(arguments.sinks)
    top_registers, top_memories = count_instances(arguments.top_netlist)
    slice_registers, slice_memories = count_instances(arguments.slice_netlist)

    # every flop and memory of a slice is on clk, gated or not, so a slice must show each of them as a sink
    groups = defaultdict(list)
    for pin, cell, times in sinks:
        groups[group_of(pin, arguments.slices)].append((pin, cell, times))
    problems = []
    for name in arguments.slices:
        found = len(groups[name])
        expected = slice_registers + slice_memories
        if found != expected:
            problems.append(f"{name} has {found} clock sinks, its netlist {expected}")
    memories = sum(1 for _, cell, _ in sinks if cell.startswith("fakeram"))
    expected_memories = top_memories + len(arguments.slices) * slice_memories
    if memories != expected_memories:
        problems.append(f"{memories} memory clock pins are sinks, the netlists hold {expected_memories}")
    if unclocked:
        problems.append(f"{unclocked} registers are reached by no clock, such as {' '.join(examples)}")
    if len(groups["top"]) == 0 or len(groups["top"]) > top_registers + top_memories:
        problems.append(f"top has {len(groups['top'])} sinks of {top_registers + top_memories} registers and memories")

    # figures by corner, late arrivals for insertion, skew within early and within late
    lines = [f"clk from its pin to every flop and memory clock pin, {source}",
             f"limits: insertion at most {arguments.insertion:.0f} ps, skew at most {arguments.skew:.0f} ps", ""]
    lines.append(f"{'group':<10} {'sinks':>6} {'ss min':>9} {'ss max':>9} {'ff min':>9} {'ff max':>9}")
    for name in ["top"] + arguments.slices:
        members = groups[name]
        if not members:
            continue
        late_ss = [times[1] for _, _, times in members]
        late_ff = [times[3] for _, _, times in members]
        lines.append(f"{name:<10} {len(members):>6} {min(late_ss):>9.1f} {max(late_ss):>9.1f} "
                     f"{min(late_ff):>9.1f} {max(late_ff):>9.1f}")
    lines.append("")

    # flops and memory clock pins apart, each behind a clock gate or not
    lines.append(f"{'sinks':<10} {'count':>6} {'ss min':>9} {'ss max':>9} {'ff min':>9} {'ff max':>9}")
    for kind, members in (("flops", [sink for sink in sinks if not sink[1].startswith("fakeram")]),
                          ("memories", [sink for sink in sinks if sink[1].startswith("fakeram")])):
        if not members:
            continue
        lines.append(f"{kind:<10} {len(members):>6} {min(t[1] for _, _, t in members):>9.1f} "
                     f"{max(t[1] for _, _, t in members):>9.1f} {min(t[3] for _, _, t in members):>9.1f} "
                     f"{max(t[3] for _, _, t in members):>9.1f}")
    lines.append("")

    worst_insertion = 0.0
    worst_skew = 0.0
    for index, corner in ((0, "ss"), (2, "ff")):
        early = [times[index] for _, _, times in sinks]
        late = [times[index + 1] for _, _, times in sinks]
        insertion = max(late)
        skew = max(max(late) - min(late), max(early) - min(early))
        latest = max(sinks, key=lambda sink: sink[2][index + 1])[0]
        earliest = min(sinks, key=lambda sink: sink[2][index + 1])[0]
        lines.append(f"{corner}: insertion {insertion:.1f} ps at {latest}")
        lines.append(f"{corner}: skew {skew:.1f} ps, earliest {earliest}")
        worst_insertion = max(worst_insertion, insertion)
        worst_skew = max(worst_skew, skew)
    if worst_insertion > arguments.insertion:
        problems.append(f"insertion {worst_insertion:.1f} ps over {arguments.insertion:.0f} ps")
    if worst_skew > arguments.skew:
        problems.append(f"skew {worst_skew:.1f} ps over {arguments.skew:.0f} ps")
    if "no clock tree" in source:
        problems.append("the database has no clock tree, so the figures are those of the unbuffered net")

    for line in lines:
        print(f"clock: {line}" if line else "clock:")
    if arguments.report:
        with open(arguments.report, "w") as report:
            report.write("\n".join(lines + [f"FAIL {problem}" for problem in problems]) + "\n")
    for problem in problems:
        print(f"clock: FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"clock: PASS insertion {worst_insertion:.1f} ps, skew {worst_skew:.1f} ps ({source})")


if __name__ == "__main__":
    main()
