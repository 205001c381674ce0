import argparse
import collections
import re
import sys
from pathlib import Path

INTERFACES = {
    "ppu": [
        (r"clk|rst_n|reg_clk|reg_rst_n", "clocks and resets"),
        (r"lnk_a_.*", "chiplet link A"),
        (r"lnk_b_.*", "chiplet link B"),
        (r"lnk_c_.*", "chiplet link C"),
        (r"lnk_d_.*", "chiplet link D"),
        (r"axi_.*", "AXI4 manager"),
        (r"reg_.*", "register port"),
        (r"scan_.*", "scan"),
    ],
    "ppu_slice": [
        (r"clk|rst_n", "clock and reset"),
        (r"smp_.*", "samples"),
        (r"crd_.*", "counter reads"),
        (r"epo_.*", "epoch control"),
        (r"cnd_.*", "candidates"),
        (r"cfg_.*", "configuration"),
        (r"evt_.*", "event strobes"),
        (r"scan_.*", "scan"),
    ],
}

ORIENTATIONS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "E": lambda x, y: (-y, x),
    "W": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FE": lambda x, y: (y, x),
    "FW": lambda x, y: (-y, -x),
}

Pin = collections.namedtuple("Pin", "name direction use shapes")


def fail(message):
    sys.exit(f"pins: FAIL {message}")


def read_def(path):
    text = path.read_text()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and section):
        fail(f"{path} has no units, die area or pin section")
    scale = int(units.group(1))
    die = [int(value) / scale for value in die.groups()]

    pins = []
    for entry in re.split(r"^\s*- ", section.group(2), flags=re.M)[1:]:
        name = entry.split()[0]
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        # each port lists its layers, then its placement
        for port in re.split(r"\+ PORT", entry)[1:] or [entry]:
            place = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", port)
            if not place:
                fail(f"pin {name} is not placed")
            origin_x, origin_y, orientation = int(place.group(1)), int(place.group(2)), place.group(3)
            turn = ORIENTATIONS[orientation]
            for layer, *corners in re.findall(r"\+ LAYER (\w+)(?: \+ \w+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port):
                x1, y1, x2, y2 = (int(value) for value in corners)
                a, b = turn(x1, y1), turn(x2, y2)
                shapes.append((layer,
                               (min(a[0], b[0]) + origin_x) / scale, (min(a[1], b[1]) + origin_y) / scale,
                               (max(a[0], b[0]) + origin_x) / scale, (max(a[1], b[1]) + origin_y) / scale))
        if not shapes:
            fail(f"pin {name} has no shape")
        pins.append(Pin(name, direction.group(1) if direction else "INOUT", use.group(1) if use else "SIGNAL", shapes))

    declared = int(section.group(1))
    if declared != len(pins):
        fail(f"{path} declares {declared} pins and holds {len(pins)}")
    return die, pins


def edge_of(die, shape):
    left, bottom, right, top = die
    _, x1, y1, x2, y2 = shape
    x, y = (x1 + x2) / 2, (y1 + y2) / 2
    distances = {"west": x - left, "east": right - x, "south": y - bottom, "north": top - y}
    edge = min(distances, key=distances.get)
    along = y if edge in ("west", "east") else x
    return edge, along


def bus_names(names):
    buses = collections.OrderedDict()
    for name in sorted(names, key=natural):
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(bit)
    result = []
    for base, bits in buses.items():
        if bits == [None]:
            result.append(base)
            continue
        bits = sorted(bit for bit in bits if bit is not None)
        # contiguous runs, highest first as in the RTL
        runs = []
        for bit in bits:
            if runs and bit == runs[-1][1] + 1:
                runs[-1][1] = bit
            else:
                runs.append([bit, bit])
        for low, high in reversed(runs):
            result.append(f"{base}[{high}]" if low == high else f"{base}[{high}:{low}]")
    return result


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def interface_of(level, name):
    for pattern, interface in INTERFACES[level]:
        if re.fullmatch(pattern, name.split("[")[0]):
            return interface
    return "other"


def signal_rows(level, die, pins):
    order = [interface for _, interface in INTERFACES[level]] + ["other"]
    groups = collections.defaultdict(list)
    for pin in pins:
        if pin.use in ("POWER", "GROUND"):
            continue
        if len({shape[0] for shape in pin.shapes}) != 1:
            fail(f"pin {pin.name} has shapes on several layers")
        edge, along = edge_of(die, pin.shapes[0])
        groups[(interface_of(level, pin.name), edge)].append((pin, along))

    rows = []
    for key in sorted(groups, key=lambda key: (order.index(key[0]), key[1])):
        interface, edge = key
        members = groups[key]
        directions = sorted({pin.direction.lower() for pin, _ in members})
        layers = collections.Counter(pin.shapes[0][0] for pin, _ in members)
        positions = [along for _, along in members]
        rows.append([interface, ", ".join(f"``{name}``" for name in bus_names(pin.name for pin, _ in members)),
                     " and ".join(directions), str(len(members)), edge,
                     ", ".join(f"{layer} ({count})" for layer, count in sorted(layers.items(), key=lambda item: natural(item[0]))),
                     f"{min(positions):.3f}", f"{max(positions):.3f}"])
    return rows


def read_straps(path, scale):
    text = path.read_text()
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not section:
        fail(f"{path} has no special nets")
    wire = re.compile(r"(?:ROUTED|NEW) (\w+) (\d+) \+ SHAPE (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)")
    straps = []
    for entry in re.split(r"^\s*- ", section.group(1), flags=re.M)[1:]:
        net = entry.split()[0]
        for layer, width, shape, x1, y1, x2, y2 in wire.findall(entry):
            if int(width) == 0 or shape not in ("STRIPE", "FOLLOWPIN", "RING"):
                continue
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            x1, y1, x2, y2 = (int(value) / scale for value in (x1, y1, x2, y2))
            vertical = x1 == x2
            straps.append((net, layer, shape, int(width) / scale, vertical,
                           x1 if vertical else y1, abs(y2 - y1) if vertical else abs(x2 - x1)))
    return straps


def strap_rows(straps):
    groups = collections.defaultdict(list)
    for net, layer, shape, width, vertical, position, length in straps:
        groups[(layer, shape, width, vertical)].append((net, position, length))
    rows = []
    for layer, shape, width, vertical in sorted(groups, key=lambda key: (natural(key[0]), key[2]), reverse=True):
        members = groups[(layer, shape, width, vertical)]
        nets = collections.Counter(net for net, _, _ in members)
        # pitch between neighbouring straps of one net
        steps = collections.Counter()
        for net in nets:
            positions = sorted({round(position, 3) for member, position, _ in members if member == net})
            steps.update(round(b - a, 3) for a, b in zip(positions, positions[1:]))
        pitch = f"{steps.most_common(1)[0][0]:.3f}" if steps else "\\-"
        lengths = sorted(length for _, _, length in members)
        rows.append([layer, "rail" if shape == "FOLLOWPIN" else "strap", "vertical" if vertical else "horizontal",
                     f"{width:.3f}", ", ".join(f"{count} {net}" for net, count in sorted(nets.items())), pitch,
                     f"{lengths[len(lengths) // 2]:.3f}"])
    return rows


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--level", required=True, choices=sorted(INTERFACES))
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    die, pins = read_def(args.def_file)
    signals = signal_rows(args.level, die, pins)
    scale = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", args.def_file.read_text(), re.M).group(1))
    straps = strap_rows(read_straps(args.def_file, scale))
    if not straps:
        fail(f"{args.def_file} has no power straps")
    if any(row[0] == "other" for row in signals):
        print(f"pins: {args.level} has pins outside every interface", file=sys.stderr)

    width, height = die[2] - die[0], die[3] - die[1]
    lines = [f".. Generated by scripts/pin_table.py from {args.def_file.name} of {args.level}. Do not edit.", ""]
    lines += list_table(f"Signal pins of ``{args.level}`` ({width:.3f} x {height:.3f} um)",
                        ["interface", "ports", "direction", "pins", "edge", "layer", "from (um)", "to (um)"],
                        signals, [14, 36, 8, 6, 6, 12, 8, 8])
    # the documents include the two tables apart, split at this comment
    lines += [".. power grid", ""]
    lines += list_table(f"Power grid of ``{args.level}``",
                        ["layer", "kind", "direction", "width (um)", "segments", "pitch (um)", "median length (um)"],
                        straps, [6, 6, 10, 8, 16, 8, 10])
    args.out.write_text("\n".join(lines))
    print(f"pins: {args.level}, {sum(int(row[3]) for row in signals)} signal pins in {len(signals)} rows, "
          f"{len(straps)} grid rows, written to {args.out}")


if __name__ == "__main__":
    main()
