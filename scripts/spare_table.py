#!/usr/bin/env python3
import argparse
import collections
import math
import re
import sys
from pathlib import Path

RECIPE = {"flop": 2, "NAND2": 3, "NOR2": 3, "AND2": 1, "OR2": 1, "XOR2": 1, "XNOR2": 1, "AOI22": 3, "OAI22": 1,
          "INV": 2, "BUF": 1, "TIEHI": 1, "TIELO": 1}
FUNCTIONS = [name for name in RECIPE if not name.startswith("TIE")]
MASTER_FUNCTIONS = [
    (r"DFFHQNx\d+", "flop"), (r"NAND2x\w+", "NAND2"), (r"NOR2x\w+", "NOR2"), (r"AND2x\w+", "AND2"),
    (r"OR2x\w+", "OR2"), (r"XOR2x\w+", "XOR2"), (r"XNOR2x\w+", "XNOR2"), (r"AOI22x\w+", "AOI22"),
    (r"OAI22x\w+", "OAI22"), (r"INVx\w+", "INV"), (r"BUFx\w+", "BUF"), (r"TIEHIx\w+", "TIEHI"),
    (r"TIELOx\w+", "TIELO"),
]
FLAVOR = re.compile(r"(\w+)_ASAP7_75t_(L|R|SL)")
SPARE = re.compile(r"spare_(\d+)_")
FILLER = re.compile(r"(FILLER|DECAP|TAPCELL)")
TIE = re.compile(r"TIE(HI|LO)")

# orientations that turn a cell by 90 degrees swap its width and height
TURNED = {"E", "W", "FE", "FW"}

Master = collections.namedtuple("Master", "kind width height inputs outputs clocks supplies")
Cell = collections.namedtuple("Cell", "name master x y")


def fail(message):
    print(f"spares: FAIL {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def read_lefs(paths):
    masters = {}
    for path in paths:
        text = read_text(path)
        for macro in re.finditer(r"^MACRO (\S+)\s*$(.*?)^END \1\s*$", text, re.M | re.S):
            name, body = macro.groups()
            kind = re.search(r"^\s*CLASS ([^;]+?)\s*;", body, re.M)
            size = re.search(r"^\s*SIZE ([0-9.]+) BY ([0-9.]+)\s*;", body, re.M)
            if not (kind and size):
                fail(f"{path}: macro {name} has no class or size")
            inputs, outputs, clocks, supplies = [], [], [], []
            for pin in re.finditer(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.M | re.S):
                pin_name, pin_body = pin.groups()
                direction = re.search(r"DIRECTION (\w+)", pin_body)
                use = re.search(r"USE (\w+)", pin_body)
                use = use.group(1) if use else "SIGNAL"
                if use in ("POWER", "GROUND"):
                    supplies.append(pin_name)
                    continue
                if not direction:
                    fail(f"{path}: pin {pin_name} of {name} has no direction")
                if direction.group(1) == "OUTPUT":
                    outputs.append(pin_name)
                elif direction.group(1) == "INPUT":
                    inputs.append(pin_name)
                    if use == "CLOCK":
                        clocks.append(pin_name)
                else:
                    inputs.append(pin_name)
                    outputs.append(pin_name)
            masters[name] = Master(kind.group(1).split()[0], float(size.group(1)), float(size.group(2)),
                                   inputs, outputs, clocks, supplies)
    if not masters:
        fail(f"no macro in {', '.join(map(str, paths))}")
    return masters


def statements(lines, start):
    """the statements of one DEF section, each joined into one string"""
    current = []
    for line in lines[start:]:
        line = line.strip()
        if line.startswith("END "):
            return
        if not line:
            continue
        current.append(line)
        if line.endswith(";"):
            yield " ".join(current)
            current = []
    fail(f"a section from line {start} has no END")


def read_def(path, level, masters):
    lines = read_text(path).splitlines()
    header = "\n".join(line for line in lines[:5000] if line.startswith(("DESIGN", "UNITS", "DIEAREA")))
    design = re.search(r"^DESIGN (\S+) ;", header, re.M)
    if not design or design.group(1) != level:
        fail(f"{path} holds the design {design.group(1) if design else 'of no name'}, not {level}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", header, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", header, re.M)
    if not (units and die):
        fail(f"{path} has no units or die area")
    scale = int(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    sections = {}
    for number, line in enumerate(lines):
        match = re.match(r"(COMPONENTS|PINS|NETS) (\d+) ;", line)
        if match:
            sections[match.group(1)] = (number + 1, int(match.group(2)))
    for name in ("COMPONENTS", "PINS", "NETS"):
        if name not in sections:
            fail(f"{path} has no {name} section")

    # components
    cells = {}
    place = re.compile(r"^- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    start, declared = sections["COMPONENTS"]
    entries = list(statements(lines, start))
    for entry in entries:
        match = place.match(entry)
        if not match:
            fail(f"{path}: cannot read the component '{entry[:120]}' (not placed?)")
        name, master_name, x, y, orientation = match.groups()
        master = masters.get(master_name)
        if master is None:
            fail(f"{path}: component {name} has master {master_name}, which no LEF gives")
        width, height = (master.height, master.width) if orientation in TURNED else (master.width, master.height)
        left, bottom = int(x) / scale, int(y) / scale
        cells[name] = Cell(name, master_name, (left, left + width), (bottom, bottom + height))
    if len(entries) != declared:
        fail(f"{path} declares {declared} components and holds {len(entries)}")

    # design pins: an input drives its net and an output loads it
    ports = {}
    start, declared = sections["PINS"]
    for entry in statements(lines, start):
        match = re.match(r"^- (\S+) \+ NET (\S+)", entry)
        if not match:
            fail(f"{path}: cannot read the pin '{entry[:120]}'")
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        ports[match.group(1)] = direction.group(1) if direction else "INOUT"
    if len(ports) != declared:
        fail(f"{path} declares {declared} pins and holds {len(ports)}")

    # net connections come before the first option of each net
    nets = {}
    start, declared = sections["NETS"]
    connection = re.compile(r"\( (\S+) (\S+) \)")
    for entry in statements(lines, start):
        match = re.match(r"^- (\S+)(.*?)(?: \+ .*)?;$", entry)
        if not match:
            fail(f"{path}: cannot read the net '{entry[:120]}'")
        name, text = match.groups()
        pins = connection.findall(text)
        if connection.sub("", text).strip():
            fail(f"{path}: cannot read the connections of net {name}")
        nets[name] = [(cell, pin) for cell, pin in pins if cell != "*"]
    if len(nets) != declared:
        fail(f"{path} declares {declared} nets and holds {len(nets)}")
    return die, cells, ports, nets


def centre(cell):
    return (cell.x[0] + cell.x[1]) / 2, (cell.y[0] + cell.y[1]) / 2


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def function_of(master_name):
    match = FLAVOR.fullmatch(master_name)
    if match:
        for pattern, function in MASTER_FUNCTIONS:
            if re.fullmatch(pattern, match.group(1)):
                return function
    return None


class Netlist:
    def __init__(self, cells, ports, nets, masters):
        self.cells = cells
        self.masters = masters
        self.net_of = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        for net, pins in nets.items():
            for cell, pin in pins:
                self.net_of[(cell, pin)] = net
                if cell == "PIN":
                    if pin not in ports:
                        fail(f"net {net} names the pin {pin}, which the pin section lacks")
                    if ports[pin] != "OUTPUT":
                        self.drivers[net].append((cell, pin))
                    if ports[pin] != "INPUT":
                        self.loads[net].append((cell, pin))
                    continue
                if cell not in cells:
                    fail(f"net {net} names the component {cell}, which the component section lacks")
                master = masters[cells[cell].master]
                if pin in master.supplies:
                    continue
                if pin not in master.inputs and pin not in master.outputs:
                    fail(f"net {net} names {cell} {pin}, which {cells[cell].master} lacks")
                if pin in master.outputs:
                    self.drivers[net].append((cell, pin))
                if pin in master.inputs:
                    self.loads[net].append((cell, pin))

    def clock_root(self, net, port):
        """follows a clock net back through buffers and inverters: (reached the port, where it stopped)"""
        seen = set()
        while net not in seen:
            seen.add(net)
            drivers = self.drivers.get(net, [])
            if len(drivers) != 1:
                return False, f"net {net} with {len(drivers)} drivers"
            cell, pin = drivers[0]
            if cell == "PIN":
                return pin == port, f"pin {pin}"
            master = self.masters[self.cells[cell].master]
            if len(master.inputs) != 1:
                return False, f"{unescape(cell)} ({self.cells[cell].master})"
            net = self.net_of.get((cell, master.inputs[0]))
            if net is None:
                return False, f"{unescape(cell)} with an open input"
        return False, f"a loop at net {net}"


def unescape(name):
    return name.replace("\\", "")


def find_channels(die, blocks, width):
    """gaps under the width between facing vertical edges of blocks, stacked gaps joined"""
    gaps = []
    for left in blocks:
        for right in blocks:
            gap = right.x[0] - left.x[1]
            bottom, top = max(left.y[0], right.y[0]), min(left.y[1], right.y[1])
            if 0.001 < gap < width and top - bottom > 0.001:
                gaps.append([left.x[1], right.x[0], bottom, top])
    gaps.sort(key=lambda gap: (round(gap[0], 3), round(gap[1], 3), gap[2]))
    channels = []
    for gap in gaps:
        last = channels[-1] if channels else None
        if last and abs(last[0] - gap[0]) < 0.001 and abs(last[1] - gap[1]) < 0.001 and gap[2] - last[3] < width:
            last[3] = max(last[3], gap[3])
        else:
            channels.append(gap)

    # an end within one channel width of the die edge is closed
    found = []
    for x0, x1, y0, y1 in channels:
        mouths = []
        if y0 - die[1] >= width:
            mouths.append(((x0 + x1) / 2, y0))
        if die[3] - y1 >= width:
            mouths.append(((x0 + x1) / 2, y1))
        # A cell in a far corner lies the channel's length along y and up to its width along x from the
        # island at the mouth, so the bound is the sum of the two.
        found.append({"x": (x0, x1), "y": (y0, y1), "length": y1 - y0, "bound": y1 - y0 + x1 - x0,
                      "mouths": mouths})
    return found


def inside(point, channel):
    return channel["x"][0] < point[0] < channel["x"][1] and channel["y"][0] <= point[1] <= channel["y"][1]


def find_islands(cells, level):
    islands = collections.defaultdict(lambda: collections.defaultdict(list))
    spares = {}
    for name, cell in cells.items():
        if not name.startswith("spare_"):
            continue
        match = SPARE.match(name)
        if not match:
            fail(f"{level}: cannot read the island of {unescape(name)}")
        function = function_of(cell.master)
        if function is None:
            fail(f"{level}: spare {unescape(name)} has master {cell.master}, which is no spare function")
        island = int(match.group(1))
        islands[island][function].append(cell)
        spares[name] = (island, function)
    if not islands:
        fail(f"{level} holds no island (no instance named spare_*)")
    return islands, spares


def read_used(path, cells, spares):
    """the change's table of used spares: instance, island, master, function and nets"""
    used = {}
    problems = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) < 5:
            fail(f"{path} line {number}: cannot read '{line.strip()}' (instance island master function net)")
        name, island, master = fields[:3]
        if name not in cells:
            problems.append(f"used spare {unescape(name)} is not in the layout")
        elif name not in spares:
            problems.append(f"used {unescape(name)} is no spare (not named spare_*)")
        elif master != cells[name].master:
            problems.append(f"used spare {unescape(name)} is a {cells[name].master}, not the {master} of {path.name}")
        elif re.search(r"\d+", island) and int(re.findall(r"\d+", island)[-1]) != spares[name][0]:
            problems.append(f"used spare {unescape(name)} stands in island {spares[name][0]}, not {island}")
        else:
            used.setdefault(name, fields[1:])
    return used, problems


def recipe_problems(islands):
    problems = []
    for island, functions in sorted(islands.items()):
        short = [f"{len(functions[function])} {function} of {count}" for function, count in RECIPE.items()
                 if len(functions[function]) < count]
        if short:
            problems.append(f"island {island} has {', '.join(short)}")
    return problems


def connection_problems(netlist, spares, clock, used):
    """inputs on the island's own ties, flop clocks on the core clock, outputs open"""
    problems = []
    for name, (island, function) in sorted(spares.items()):
        master = netlist.masters[netlist.cells[name].master]
        # a used spare drives the change's nets, and its inputs need no tie
        for pin in [] if name in used else master.outputs:
            net = netlist.net_of.get((name, pin))
            loads = [load for load in netlist.loads.get(net, []) if load != (name, pin)] if net else []
            if function.startswith("TIE"):
                loads = [(cell, load_pin) for cell, load_pin in loads if spares.get(cell, (None,))[0] != island
                         or load_pin in netlist.masters[netlist.cells[cell].master].clocks]
                what = f"tie {unescape(name)} of island {island} drives"
            else:
                what = f"spare output {unescape(name)} {pin} is loaded by"
            if loads:
                cell, load_pin = loads[0]
                problems.append(f"{what} {unescape(cell)} {load_pin}"
                                + (f" and {len(loads) - 1} more" if len(loads) > 1 else "")
                                + (", which is no spare input of its island" if function.startswith("TIE") else ""))
        for pin in master.inputs:
            net = netlist.net_of.get((name, pin))
            drivers = netlist.drivers.get(net, []) if net else []
            if not drivers:
                problems.append(f"spare input {unescape(name)} {pin} floats")
            elif pin in master.clocks:
                reached, stop = netlist.clock_root(net, clock)
                if not reached:
                    problems.append(f"spare flop {unescape(name)} {pin} is clocked from {stop}, "
                                    f"not through buffers from {clock}")
            elif name in used:
                continue
            elif len(drivers) > 1 or spares.get(drivers[0][0]) not in ((island, "TIEHI"), (island, "TIELO")):
                problems.append(f"spare input {unescape(name)} {pin} is driven by {unescape(drivers[0][0])}, "
                                f"not by a tie of island {island}")
    return problems


def measure(measured, islands, channels, places, reach, used):
    """largest distance from a cell to the nearest spare of each function, in the rows and in each channel,
    over every spare and over the spares left, and the cells that used spares left beyond their bound"""
    points = {function: [(centre(cell), island) for island, functions in islands.items()
                         for cell in functions[function]] for function in FUNCTIONS}
    points_left = {function: [(centre(cell), island) for island, functions in islands.items()
                              for cell in functions[function] if cell.name not in used] for function in FUNCTIONS}
    for channel in channels:
        channel["island"] = min(places, key=lambda island: min(distance(places[island], mouth)
                                                               for mouth in channel["mouths"]), default=None)
        channel["cells"] = 0
        channel["worst"] = {}
        channel["left"] = {}
    worst = {function: (0.0, None) for function in FUNCTIONS}
    left = {function: (0.0, None) for function in FUNCTIONS}
    spent = []
    for cell in measured:
        point = centre(cell)
        channel = next((channel for channel in channels if channel["mouths"] and inside(point, channel)), None)
        table, table_left = (channel["worst"], channel["left"]) if channel else (worst, left)
        bound = channel["bound"] if channel else reach
        if channel:
            channel["cells"] += 1
        for function in FUNCTIONS:
            candidates = [spot for spot, island in points[function] if not channel or island == channel["island"]]
            if not candidates:
                continue
            nearest = min(distance(point, spot) for spot in candidates)
            if nearest > table.get(function, (0.0, None))[0]:
                table[function] = (nearest, cell.name)
            nearest_left = nearest
            if used:
                nearest_left = min((distance(point, spot) for spot, island in points_left[function]
                                    if not channel or island == channel["island"]), default=math.inf)
            if nearest_left > table_left.get(function, (0.0, None))[0]:
                table_left[function] = (nearest_left, cell.name)
            if nearest <= bound < nearest_left:
                spent.append((cell.name, function, nearest_left, bound))
    return worst, left, spent


def check_level(arguments):
    level = arguments.level
    masters = read_lefs(arguments.lef)
    die, cells, ports, nets = read_def(arguments.def_file, level, masters)
    netlist = Netlist(cells, ports, nets, masters)
    islands, spares = find_islands(cells, level)
    used, problems = read_used(arguments.used, cells, spares) if arguments.used else ({}, [])
    problems += recipe_problems(islands) + connection_problems(netlist, spares, arguments.clock, used)

    # standard cells apart from fillers, decaps and taps, and the macros
    counted = []
    measured = []
    blocks = []
    for name, cell in cells.items():
        kind = masters[cell.master].kind
        if kind == "BLOCK":
            blocks.append(cell)
        elif kind == "CORE" and not FILLER.match(cell.master):
            counted.append(cell)
            if name not in spares and not TIE.match(cell.master):
                measured.append(cell)

    channels = find_channels(die, blocks, arguments.channel_width)
    places = {island: box_centre([cell for group in functions.values() for cell in group])
              for island, functions in islands.items()}
    worst, left, spent = measure(measured, islands, channels, places, arguments.reach, used)
    for function, (reach, name) in worst.items():
        if reach > arguments.reach:
            problems.append(f"{unescape(name)} is {reach:.1f} um from the nearest {function} spare, "
                            f"over {arguments.reach:g} um")
    for channel in channels:
        if not channel["mouths"]:
            problems.append(f"the channel at x {channel['x'][0]:.2f} um has no open end")
        for function, (reach, name) in channel["worst"].items():
            if reach > channel["bound"]:
                problems.append(f"{unescape(name)} in the channel at x {channel['x'][0]:.2f} um is {reach:.1f} um "
                                f"from the {function} spare of island {channel['island']}, over the channel's "
                                f"length and width, {channel['bound']:.1f} um")

    # islands beside the cells of one unit
    near = None
    if arguments.near:
        unit = [centre(cell) for name, cell in cells.items() if unescape(name).startswith(arguments.near)]
        if not unit:
            fail(f"{level}: no cell named {arguments.near}*")
        near = sorted(island for island, functions in islands.items()
                      if any(distance(centre(cell), point) <= arguments.reach
                             for group in functions.values() for cell in group for point in unit))
        if len(near) < arguments.near_islands:
            problems.append(f"{len(near)} islands lie within {arguments.reach:g} um of {arguments.near}*, "
                            f"fewer than {arguments.near_islands}")

    # figures, over the spares left
    for island, functions in sorted(islands.items()):
        taken = [spares[name][1] for name in sorted(used) if spares[name][0] == island]
        print(f"spares: {level} island {island} at ({places[island][0]:.2f}, {places[island][1]:.2f}) um: "
              + ", ".join(f"{len(functions[function])} {function}" for function in RECIPE)
              + (f", {len(taken)} used ({', '.join(taken)})" if taken else ""))
    for function, (reach, name) in left.items():
        print(f"spares: {level} {function} at most {span(reach)} from a cell ({unescape(name or '-')})")
    for channel in channels:
        reach, function, name = channel_worst(channel)
        print(f"spares: {level} channel x {channel['x'][0]:.2f} to {channel['x'][1]:.2f}, "
              f"y {channel['y'][0]:.2f} to {channel['y'][1]:.2f} um, island {channel['island']} at its mouth, "
              f"{channel['cells']} cells, at most {span(reach)} ({function} from {unescape(name or '-')})")
    if not channels:
        print(f"spares: {level} no pin channel narrower than {arguments.channel_width:g} um between macros")
    if near is not None:
        print(f"spares: {level} islands within {arguments.reach:g} um of {arguments.near}*: "
              + (", ".join(map(str, near)) or "none"))

    spare_cells = [cells[name] for name in spares]
    share = (f"{len(islands)} island{'s' if len(islands) > 1 else ''}, {len(spare_cells)} spare cells, "
             f"{100 * len(spare_cells) / len(counted):.2f}% of {len(counted)} cells and "
             f"{100 * sum(map(area, spare_cells)) / sum(map(area, counted)):.2f}% of their area "
             f"(fillers, decaps and taps left out), "
             f"{sum(len(functions['flop']) for functions in islands.values())} spare flops")
    if arguments.used:
        share += f", {len(used)} used"
        counts = collections.Counter(spares[name][1] for name in used)
        touched = len({spares[name][0] for name in used})
        print(f"spares: {level} {len(used)} spares used in {touched} island{'' if touched == 1 else 's'}: "
              + (", ".join(f"{counts[function]} {function}" for function in RECIPE if counts[function]) or "none"))
        for name, function, reach, bound in spent:
            print(f"spares: {level} spent capacity: {unescape(name)} is {span(reach, 2)} from the nearest {function} "
                  f"spare left, over {bound:g} um")
        print(f"spares: {level} spent capacity: {len({name for name, *rest in spent})} cells beyond their bound "
              f"from a function over the spares left ({len(spent)} cell and function pairs)")
    for problem in problems:
        print(f"spares: FAIL {level} {problem}")
    if problems:
        print(f"spares: {level} {share}")
        sys.exit(1)

    write_table(arguments, islands, places, left, channels, share, spares, used, spent)
    reach, function, name = max((reach, function, name or "") for function, (reach, name) in left.items())
    farthest = f"no {function} spare left" if math.isinf(reach) else f"farthest cell {reach:.1f} um from a spare ({function})"
    print(f"spares: PASS {level} {share}, {farthest}, "
          + (f"{len(near)} islands near {arguments.near}*, " if near is not None else "")
          + f"table in {arguments.out}")


def channel_worst(channel):
    return max(((reach, function, name) for function, (reach, name) in channel["left"].items()),
               default=(0.0, "-", None))


def span(reach, digits=1):
    return "no spare left" if math.isinf(reach) else f"{reach:.{digits}f} um"


def box_centre(group):
    return ((min(cell.x[0] for cell in group) + max(cell.x[1] for cell in group)) / 2,
            (min(cell.y[0] for cell in group) + max(cell.y[1] for cell in group)) / 2)


def area(cell):
    return (cell.x[1] - cell.x[0]) * (cell.y[1] - cell.y[0])


def list_table(title, header, rows, widths):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {cell}" for cell in row[1:])
    return lines + [""]


def write_table(arguments, islands, places, worst, channels, share, spares, used, spent):
    level = arguments.level
    kinds = FUNCTIONS + ["TIEHI", "TIELO"]
    extra = ["used"] if arguments.used else []
    rows = [[str(island), f"{places[island][0]:.1f}", f"{places[island][1]:.1f}",
             str(sum(len(group) for group in functions.values()))]
            + [str(len(functions[function])) for function in kinds]
            + ([str(sum(spares[name][0] == island for name in used))] if arguments.used else [])
            for island, functions in sorted(islands.items())]
    source = f"{arguments.def_file.name} of {level}"
    if arguments.used:
        source += f" with the used spares of {arguments.used.name}"
    lines = [f".. Generated by scripts/spare_table.py from {source}. Do not edit.", ""]
    lines += list_table(f"Spare islands of ``{level}``: {share}",
                        ["island", "x (um)", "y (um)", "cells"] + kinds + extra, rows,
                        [5, 6, 6, 5] + [4] * (len(kinds) + len(extra)))
    lines += [".. distances", ""]
    rows = []
    for function in FUNCTIONS:
        reach, name = worst[function]
        count = sum(1 for functions in islands.values() for cell in functions[function] if cell.name not in used)
        rows.append([function, str(count), span(reach).removesuffix(" um"), f"``{unescape(name)}``" if name else "\\-",
                     f"{arguments.reach:g}"])
    for channel in channels:
        reach, function, name = channel_worst(channel)
        rows.append([f"{function}, in the channel at x {channel['x'][0]:.1f} to {channel['x'][1]:.1f} um "
                     f"({channel['cells']} cells, island {channel['island']})", "\\-", span(reach).removesuffix(" um"),
                     f"``{unescape(name)}``" if name else "\\-", f"{channel['bound']:.1f}"])
    title = f"Largest distance from a cell of ``{level}`` to the nearest spare of each function"
    if arguments.used:
        title += " that is left"
    lines += list_table(title, ["function", "spares left" if arguments.used else "spares", "distance (um)",
                                "farthest cell", "bound (um)"], rows, [14, 6, 8, 24, 6])
    if arguments.used:
        rows = [[f"``{unescape(name)}``", str(spares[name][0]), spares[name][1], fields[1],
                 " ".join(f"``{unescape(net)}``" for net in fields[3:])] for name, fields in sorted(used.items())]
        lines += [".. used spares", ""]
        lines += list_table(f"Spares of ``{level}`` used by the change ({len(used)})",
                            ["instance", "island", "function", "master", "nets"], rows or [["\\-"] * 5],
                            [24, 5, 6, 18, 30])
        rows = [[f"``{unescape(name)}``", function, span(reach, 2).removesuffix(" um"), f"{bound:.1f}"]
                for name, function, reach, bound in spent]
        lines += [".. spent capacity", ""]
        lines += list_table(f"Cells of ``{level}`` beyond their bound from a function over the spares left "
                            f"({len(spent)})", ["cell", "function", "distance (um)", "bound (um)"],
                            rows or [["\\-"] * 4], [30, 8, 8, 8])
    arguments.out.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file", type=Path)
    parser.add_argument("--level", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of the kit, and of the blocks at the top")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--reach", type=float, default=30.0, help="most x plus y distance to a spare, um")
    parser.add_argument("--channel-width", type=float, default=6.0, help="widest gap between macros that is a pin channel, um")
    parser.add_argument("--clock", default="clk", help="port of the core clock")
    parser.add_argument("--near", help="name prefix of the cells that need islands within reach")
    parser.add_argument("--near-islands", type=int, default=3)
    parser.add_argument("--used", type=Path, help="the change's table of used spares: instance island master "
                        "function net, one a line")
    check_level(parser.parse_args())


if __name__ == "__main__":
    main()
