"""Total of the *D_NET capacitances of SPEF files, in pF.

usage: python3 scripts/spef_total.py FILE.spef [FILE.spef ...]

Each file's total is printed on a line of its own. A file without *C_UNIT or without any *D_NET,
or with a unit other than PF or FF, stops the script with an error rather than giving a zero.
"""
import sys

SCALE = {"PF": 1.0, "FF": 1e-3}


def total(path):
    unit = None
    nets = 0
    capacitance = 0.0
    with open(path, "rb") as spef:
        for line in spef:
            if line.startswith(b"*C_UNIT"):
                value, name = line.split()[1:3]
                if name.decode().upper() not in SCALE:
                    raise SystemExit(f"{path}: unknown capacitance unit {name.decode()}")
                unit = float(value) * SCALE[name.decode().upper()]
            elif line.startswith(b"*D_NET"):
                nets += 1
                capacitance += float(line.split()[2])
    if unit is None or nets == 0:
        raise SystemExit(f"{path}: no *C_UNIT or no *D_NET")
    return capacitance * unit, nets


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for path in sys.argv[1:]:
        picofarads, nets = total(path)
        print(f"{path}: {picofarads:.2f} pF over {nets} nets")


if __name__ == "__main__":
    main()
