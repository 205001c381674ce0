#!/usr/bin/env python3
import os
import sys

source, folder = sys.argv[1], sys.argv[2]
with open(source) as table:
    lines = table.readlines()

# one slice's sinks left out, as if its netlist had not been linked
with open(os.path.join(folder, "sinks_missing_slice.txt"), "w") as output:
    output.writelines(line for line in lines if not line.startswith("u_slice2/"))

# an arrival that is not a number
with open(os.path.join(folder, "sinks_unreadable.txt"), "w") as output:
    for number, line in enumerate(lines):
        if number == len(lines) // 2:
            fields = line.split()
            fields[3] = "---"
            line = " ".join(fields) + "\n"
        output.write(line)
