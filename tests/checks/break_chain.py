#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("output")
parser.add_argument("--fault", choices=["open", "enable", "extra"], required=True,
                    help="open: one scan input tied low; enable: one flop's scan enable tied low; "
                         "extra: a plain flop outside every chain")
arguments = parser.parse_args()

with open(arguments.netlist) as netlist:
    text = netlist.read()

# the 1000th scan flop of the netlist
flops = list(re.finditer(r"^\s*SDFH\w+\s+(\S+)\s*\((.*?)\);", text, re.M | re.S))
flop = flops[1000]
if arguments.fault == "extra":
    # a copy of it without scan, on the same clock and data, in the same module
    clock = re.search(r"\.CLK\(([^)]*)\)", flop.group(2)).group(1)
    data = re.search(r"\.D\(([^)]*)\)", flop.group(2)).group(1)
    extra = f" DFFHQNx1_ASAP7_75t_R extra_flop (.CLK({clock}),\n    .D({data}),\n    .QN());\n"
    end = text.index("endmodule", flop.end())
    with open(arguments.output, "w") as output:
        output.write(text[:end] + extra + text[end:])
    print(f"extra: extra_flop on the clock and data of {flop.group(1)}, outside every chain")
else:
    pin = "SI" if arguments.fault == "open" else "SE"
    body = re.sub(rf"\.{pin}\([^)]*\)", f".{pin}(1'b0)", flop.group(0), count=1)
    with open(arguments.output, "w") as output:
        output.write(text[:flop.start()] + body + text[flop.end():])
    print(f"{arguments.fault}: {pin} of {flop.group(1)} tied low")
