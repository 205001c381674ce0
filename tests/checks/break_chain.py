#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--fault", choices=["open", "enable"], required=True,
                    help="open: one scan input tied low; enable: one flop's scan enable tied low")
arguments = parser.parse_args()

with open(arguments.netlist) as netlist:
    text = netlist.read()

# the 1000th scan flop of the netlist
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
flop = flops[1000]
pin = "SI" if arguments.fault == "open" else "SE"
body = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", flop.group(0), count=1)
with open(arguments.output, "w") as output:
    output.write(text[:flop.start()] + body + text[flop.end():])
print(f"{arguments.fault}: {pin} of {flop.group(1)} tied low")
