import argparse
import re
import sys
from collections import Counter
from pathlib import Path

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.MULTILINE)
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")


def cells(path):
    text = Path(path).read_text()
    found = {}
    for master, name in INSTANCE.findall(text):
        if master in ("module", "endmodule", "input", "output", "wire", "assign"):
            continue
        found[name.lstrip("\\")] = master
    if not found:
        sys.exit(f"difference: FAIL no cells read from {path}")
    return found


def main():
    parser = argparse.ArgumentParser(description="Registers and cells that a resynthesized netlist adds to its release.")
    parser.add_argument("release", help="the release's synthesized netlist")
    parser.add_argument("patched", help="the synthesized netlist of the patched RTL")
    args = parser.parse_args()

    release = cells(args.release)
    patched = cells(args.patched)
    release_registers = {name for name, master in release.items() if REGISTER.match(master)}
    patched_registers = {name for name, master in patched.items() if REGISTER.match(master)}
    added = sorted(patched_registers - release_registers)
    removed = sorted(release_registers - patched_registers)
    print(f"difference: {len(release)} cells and {len(release_registers)} registers in the release, "
          f"{len(patched)} and {len(patched_registers)} after the patch")
    for name in added:
        print(f"difference: register added {name} ({patched[name]})")
    for name in removed:
        print(f"difference: register removed {name} ({release[name]})")
    more = Counter(patched.values()) - Counter(release.values())
    fewer = Counter(release.values()) - Counter(patched.values())
    print(f"difference: the patched synthesis has {sum(more.values())} instances more of some cell kinds and "
          f"{sum(fewer.values())} fewer of others, {len(patched) - len(release):+d} in all")


if __name__ == "__main__":
    main()
