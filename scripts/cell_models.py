#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

BLOCK = re.compile(r"^\s*(primitive|module)\s+(\w+).*?^\s*end\1\b", re.M | re.S)
THRESHOLD_VOLTAGES = ("R", "L", "SL")
OUTPUTS = re.compile(r"^\s*output\s+([^;]+);", re.M)
GATE = re.compile(r"^(\s*(?:buf|not|and|or|nand|nor|xor|xnor))\s*\((\w+),", re.M)


def delay_outputs(text, delay):
    outputs = {name.strip() for match in OUTPUTS.finditer(text) for name in match.group(1).split(",")}

    def replace(match):
        if match.group(2) in outputs:
            return f"{match.group(1)} #({delay}) ({match.group(2)},"
        return match.group(0)

    return GATE.sub(replace, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("models", help="the kit's folder of standard-cell Verilog models")
    parser.add_argument("output")
    parser.add_argument("--flop-delay", type=float, default=0.0,
                        help="delay of flop outputs in ns, so that zero-delay clock trees cannot race the data")
    arguments = parser.parse_args()

    files = sorted(glob.glob(os.path.join(arguments.models, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(arguments.models, "empty.v"))
    primitives = {}
    modules = {}
    for path in files:
        try:
            with open(path) as source:
                text = source.read()
        except OSError as error:
            print(f"cells: FAIL cannot read {path}: {error.strerror}")
            sys.exit(1)
        for match in BLOCK.finditer(text):
            kind, name = match.group(1), match.group(2)
            target = primitives if kind == "primitive" else modules
            target.setdefault(name, match.group(0))
    if not modules or "SDFHx1_ASAP7_75t_R" not in modules:
        print(f"cells: FAIL no scan flop model under {arguments.models}")
        sys.exit(1)

    # The kit models the RVT cells only. The other thresholds have the same function and pins,
    # so each model is written once under every threshold's suffix.
    with open(arguments.output, "w") as output:
        output.write("`timescale 1ns/1ps\n")
        for text in primitives.values():
            output.write(text + "\n\n")
        for name, text in modules.items():
            if not name.endswith("_ASAP7_75t_R"):
                continue
            stem = name[: -len("R")]
            if arguments.flop_delay > 0 and "altos_dff" in text:
                text = delay_outputs(text, arguments.flop_delay)
            for suffix in THRESHOLD_VOLTAGES:
                output.write(re.sub(rf"\b{name}\b", stem + suffix, text, count=1) + "\n\n")
    print(f"cells: {len(modules)} models under {len(THRESHOLD_VOLTAGES)} thresholds in {arguments.output}")


if __name__ == "__main__":
    main()
