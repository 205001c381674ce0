#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("good", type=Path, help="DEF with one complete island")
parser.add_argument("folder", type=Path)
arguments = parser.parse_args()

lines = arguments.good.read_text().splitlines()


def without_cells(lines, names):
    """drops the components and their pins, and any net left empty"""
    result = []
    for line in lines:
        fields = line.split()
        if fields[:1] == ["-"] and fields[1] in names and "+ PLACED" in line:
            continue
        for name in names:
            line = re.sub(rf" \( {re.escape(name)} \w+ \)", "", line)
        if re.fullmatch(r"\s*- \S+ \+ USE \w+ ;", line):
            continue
        result.append(line)
    return recount(result)


def recount(lines):
    text = "\n".join(lines) + "\n"
    for section in ("COMPONENTS", "NETS"):
        body = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.M | re.S).group(1)
        count = len(re.findall(r"^\s*- ", body, re.M))
        text = re.sub(rf"^{section} \d+ ;", f"{section} {count} ;", text, flags=re.M)
    return text.splitlines()


def edit(lines, pattern, replacement):
    text = "\n".join(lines)
    changed, count = re.subn(pattern, replacement, text, count=1, flags=re.M)
    if count != 1:
        raise SystemExit(f"spare_faults: '{pattern}' not found in {arguments.good}")
    return changed.splitlines()


spares = [line.split()[1] for line in lines if re.match(r"\s*- spare_\S+ \S+ \+ PLACED", line)]
faults = {
    "no_island": without_cells(lines, spares),
    "missing_function": without_cells(lines, ["spare_0_xor2_0"]),
    "floating_input": edit(lines, r" \( spare_0_aoi22_1 B2 \)", ""),
    "far_cell": edit(lines, r"^(\s*- u_logic \S+ \+ PLACED \( )\d+", r"\g<1>45000"),
}

# a plain buffer moved from its net onto a spare output
loaded = edit(lines, r" \( output2 A \)", "")
loaded = edit(loaded, r"^END NETS", "    - spare_0_nand2_0_y ( spare_0_nand2_0 Y ) ( output2 A ) + USE SIGNAL ;\nEND NETS")
faults["loaded_output"] = recount(loaded)

# tables of used spares: the loaded gate and the only XOR2, and a plain cell listed as a spare
used = {
    "used": ["spare_0_nand2_0 0 NAND2xp5_ASAP7_75t_L NAND2 spare_0_nand2_0_y",
             "spare_0_xor2_0 0 XOR2xp5_ASAP7_75t_L XOR2 -"],
    "used_not_spare": ["u_logic 0 NAND2xp5_ASAP7_75t_L NAND2 u_logic_y"],
}

arguments.folder.mkdir(parents=True, exist_ok=True)
for name, text in faults.items():
    (arguments.folder / f"{name}.def").write_text("\n".join(text) + "\n")
for name, rows in used.items():
    (arguments.folder / f"{name}.txt").write_text("# instance island master function net\n" + "\n".join(rows) + "\n")
print(f"spare faults: {', '.join(faults)} and used tables {', '.join(used)} written to {arguments.folder}")
