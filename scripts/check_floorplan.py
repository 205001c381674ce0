#!/usr/bin/env python3
import argparse
import fnmatch
import re
import subprocess
import sys
import tomllib
from pathlib import Path

LAYER_ORDER = [f"M{index}" for index in range(1, 10)]


class Failed(Exception):
    pass


def read_settings(level):
    # the flow's own settings, as Tcl evaluates them
    script = (f"source flow/{level}/settings.tcl\n"
              "foreach name [lsort [info vars]] {\n"
              "  if {![array exists $name]} { puts \"$name\\t[join [set $name] \\x1f]\" }\n"
              "}\n")
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode:
        raise Failed(f"settings of {level} do not load: {result.stderr.strip()}")
    settings = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        settings[name] = value.split("\x1f") if "\x1f" in value else value
    return settings


def read_lef(paths):
    macros = {}
    for path in paths:
        name = pin = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": {}}
            elif name and words[0] == "CLASS" and not pin:
                macros[name]["class"] = words[1]
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                macros[name]["pins"][pin] = words[1]
            elif name and pin and words[:2] == ["END", pin]:
                pin = None
            elif name and words[:2] == ["END", name]:
                name = None
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Failed(f"the DEF has no {name} section")
    return [entry for entry in re.split(r"^\s*- ", match.group(1), flags=re.M) if entry.strip()]


def plain(name):
    return name.replace("\\", "")


def read_def(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = [(int(x) / units, int(y) / units, int(count) * int(step) / units)
            for x, y, count, step in re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]

    components = {}
    for entry in section(text, "COMPONENTS"):
        match = re.match(r"(\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM|UNPLACED)(?: \( (-?\d+) (-?\d+) \) (\S+))?", entry, re.S)
        if not match:
            raise Failed(f"unparsed component: {entry[:80]}")
        name, master, status, x, y, orientation = match.groups()
        if status == "UNPLACED":
            raise Failed(f"{plain(name)} is not placed")
        components[plain(name)] = {"master": master, "x": int(x) / units, "y": int(y) / units,
                                   "orientation": orientation}

    pins = {}
    for entry in section(text, "PINS"):
        name = plain(entry.split()[0])
        layers = re.findall(r"\+ LAYER (\S+)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        if "USE POWER" in entry or "USE GROUND" in entry:
            pins[name] = {"supply": True, "layers": layers}
            continue
        if not place or not layers:
            raise Failed(f"pin {name} is not placed")
        direction = re.search(r"\+ DIRECTION (\S+)", entry)
        pins[name] = {"supply": False, "layers": layers, "x": int(place.group(1)) / units, "y": int(place.group(2)) / units,
                      "direction": direction.group(1) if direction else ""}

    nets = {}
    for entry in section(text, "NETS"):
        name = plain(entry.split()[0])
        nets[name] = [(plain(instance), pin) for instance, pin in re.findall(r"\( (\S+) (\S+) \)", entry)]

    supply_layers = set(re.findall(r"\b(M\d)\b", "\n".join(section(text, "SPECIALNETS"))))
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets,
            "supply_layers": supply_layers}


class Checker:
    def __init__(self):
        self.failures = []
        self.notes = []

    def expect(self, condition, message, key=None):
        if not condition:
            self.failures.append((key, message))
        return condition


def box(component, macros):
    width, height = macros[component["master"]]["size"]
    if component["orientation"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component["x"], component["y"], component["x"] + width, component["y"] + height


def overlaps(a, b):
    # abutting outlines do not overlap
    epsilon = 1e-6
    return a[0] < b[2] - epsilon and b[0] < a[2] - epsilon and a[1] < b[3] - epsilon and b[1] < a[3] - epsilon


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


def check_cells(design, macros, settings, check, level):
    blocks = {name: item for name, item in design["components"].items() if macros[item["master"]]["class"] == "BLOCK"}
    cells = {name: item for name, item in design["components"].items() if name not in blocks}
    die = design["die"]
    rows = design["rows"]
    # the core holds the rows and the macros that cut them
    outlines = [box(item, macros) for item in blocks.values()]
    outlines += [(row[0], row[1], row[0] + row[2], row[1] + float(settings["row_height"])) for row in rows]
    core = (min(outline[0] for outline in outlines), min(outline[1] for outline in outlines),
            max(outline[2] for outline in outlines), max(outline[3] for outline in outlines))
    cell_area = sum(macros[item["master"]]["size"][0] * macros[item["master"]]["size"][1] for item in cells.values())
    macro_area = sum((box(item, macros)[2] - box(item, macros)[0]) * (box(item, macros)[3] - box(item, macros)[1])
                     for item in blocks.values())
    free_area = (core[2] - core[0]) * (core[3] - core[1]) - macro_area
    utilization = cell_area / free_area
    check.notes.append(f"{len(cells)} cells, {cell_area:.1f} um2, utilization {100 * utilization:.1f}% outside the macros")
    if "target_utilization" in settings:
        target = float(settings["target_utilization"])
        check.expect(abs(utilization - target) <= 0.03,
                     f"utilization {100 * utilization:.1f}% is not within 3 points of {100 * target:.0f}%")

    width, height = die[2] - die[0], die[3] - die[1]
    ratio = max(width, height) / min(width, height)
    check.notes.append(f"die {width:.3f} x {height:.3f} um, outline {ratio:.2f}:1")
    # "about 1.6:1" is taken as within 10%
    check.expect(1.44 <= ratio <= 1.76, f"outline {ratio:.2f}:1 is not about 1.6:1", f"floorplan_outline_{level}")

    # keep-outs
    halo = float(settings.get("macro_halo", 0))
    for name, item in blocks.items():
        outline = box(item, macros)
        inside = (die[0] - 1e-6, die[1] - 1e-6, die[2] + 1e-6, die[3] + 1e-6)
        check.expect(inside[0] <= outline[0] and inside[1] <= outline[1] and outline[2] <= inside[2] and outline[3] <= inside[3],
                     f"{name} lies outside the die")
        keep_out = (outline[0] - halo + 1e-3, outline[1] - halo + 1e-3, outline[2] + halo - 1e-3, outline[3] + halo - 1e-3)
        intruders = [cell for cell, placed in cells.items() if overlaps(box(placed, macros), keep_out)]
        check.expect(not intruders, f"{len(intruders)} cells inside the keep-out of {name}, such as {intruders[:2]}")
        others = [other for other in blocks if other != name and overlaps(outline, box(blocks[other], macros))]
        check.expect(not others, f"{name} overlaps {others}")

    # threshold voltage mix
    logic = [item["master"] for item in cells.values() if not item["master"].startswith(("TAPCELL", "FILLER", "DECAP"))]
    slvt = sum(1 for master in logic if master.endswith("_SL"))
    share = slvt / max(len(logic), 1)
    check.notes.append(f"SLVT {slvt} of {len(logic)} cells ({100 * share:.1f}%)")
    check.expect(share <= 0.25, f"SLVT is {100 * share:.1f}% of the cells, over 25%")
    return blocks, core


def check_macros_slice(design, macros, settings, check, blocks, core):
    counters = {name: item for name, item in blocks.items() if item["master"] == settings["counter_macro"]}
    check.expect(len(counters) == 8, f"{len(counters)} counter memories, 8 expected")
    middle = (core[0] + core[2]) / 2
    for name, item in counters.items():
        outline = box(item, macros)
        west = fnmatch.fnmatchcase(name, settings["west_group"])
        low = fnmatch.fnmatchcase(name, settings["low_column"])
        near = fnmatch.fnmatchcase(name, settings["near_row"])
        expected = "FN" if low else "N"
        check.expect(item["orientation"] == expected,
                     f"{name} is {item['orientation']}, expected {expected} ({'MY' if low else 'R0'})")
        centre = (outline[0] + outline[2]) / 2
        check.expect((centre < middle) == west, f"{name} is not in the {'west' if west else 'east'} group")
        height = outline[3] - outline[1]
        row_bottom = core[1] + (height + float(settings["macro_gap"]) if near else 0.0)
        check.expect(abs(outline[1] - row_bottom) < 1e-3,
                     f"{name} is not in the {'north' if near else 'south'} row of the block at the south edge")
    # the pins of each pair face each other across its channel
    for group in ("west_group", "east_group"):
        members = [item for name, item in counters.items() if fnmatch.fnmatchcase(name, settings[group])]
        lows = [box(item, macros) for item in members if item["orientation"] == "FN"]
        highs = [box(item, macros) for item in members if item["orientation"] == "N"]
        if lows and highs:
            channel = min(high[0] for high in highs) - max(low[2] for low in lows)
            check.notes.append(f"{settings[group]} pin channel {channel:.3f} um")
            check.expect(channel >= float(settings["macro_channel"]) - 1e-3,
                         f"the pin channel of {settings[group]} is {channel:.3f} um")


def check_macros_top(design, macros, settings, check, blocks, core):
    slices = sorted((name, item) for name, item in blocks.items() if item["master"] == settings["slice_block"])
    check.expect(len(slices) == 4, f"{len(slices)} slices, 4 expected")
    lefts = [item["x"] for _, item in slices]
    check.expect(lefts == sorted(lefts), "the slices do not run from u_slice0 at the west")
    for name, item in slices:
        check.expect(item["orientation"] == "N", f"{name} is {item['orientation']}, expected R0")
        check.expect(abs(box(item, macros)[1] - core[1]) < 1e-3, f"{name} is not on the south edge")
    for (name, item), (next_name, next_item) in zip(slices, slices[1:]):
        channel = next_item["x"] - box(item, macros)[2]
        check.expect(channel <= 12.0 + 1e-3, f"channel between {name} and {next_name} is {channel:.2f} um")
    band_bottom = max((box(item, macros)[3] for _, item in slices), default=core[1])
    check.notes.append(f"band {core[3] - band_bottom:.3f} um high above the slices")
    for name, item in blocks.items():
        master = item["master"]
        if master == settings["swap_macro"]:
            check.expect(item["orientation"] == "N", f"{name} is {item['orientation']}, expected R0")
        elif master == settings["remap_macro"]:
            check.expect(item["orientation"] == "FN", f"{name} is {item['orientation']}, expected MY")
        if master != settings["slice_block"]:
            check.expect(box(item, macros)[1] >= band_bottom - 1e-3, f"{name} lies outside the band")
    return band_bottom


def check_pins(design, settings, check, level, limits):
    die = design["die"]
    top_layer = limits["routing"]["top_layer"]
    edges = {"left": lambda pin: abs(pin["x"] - die[0]) < 0.2, "right": lambda pin: abs(pin["x"] - die[2]) < 0.2,
             "bottom": lambda pin: abs(pin["y"] - die[1]) < 0.2, "top": lambda pin: abs(pin["y"] - die[3]) < 0.2}
    signal = {name: pin for name, pin in design["pins"].items() if not pin["supply"]}
    for name, pin in signal.items():
        for layer in pin["layers"]:
            check.expect(LAYER_ORDER.index(layer) <= LAYER_ORDER.index(top_layer), f"pin {name} is on {layer}, above {top_layer}")
    if level == "ppu_slice":
        for name, pin in signal.items():
            check.expect(edges[settings["pin_edge"]](pin), f"pin {name} is not on the {settings['pin_edge']} edge")
            check.expect(pin["layers"] == [settings["pin_layer"]], f"pin {name} is on {pin['layers']}")
        return
    band_bottom = float(settings["band_bottom"])
    channels = settings["channels"]
    for name, pin in signal.items():
        if name.startswith(("lnk_a_", "lnk_b_")):
            check.expect(edges["top"](pin), f"pin {name} is not on the north edge")
        elif name.startswith(("lnk_c_", "lnk_d_")):
            inside = any(left - 1e-3 <= pin["x"] <= right + 1e-3 for left, right in channels)
            check.expect(edges["bottom"](pin) and inside, f"pin {name} is not at the mouth of a channel on the south edge")
        elif name.startswith("axi_"):
            check.expect(edges["left"](pin) and pin["y"] >= band_bottom, f"pin {name} is not on the west edge of the band")
        else:
            check.expect(edges["right"](pin) and pin["y"] >= band_bottom, f"pin {name} is not on the east edge of the band")


def check_layers(design, settings, check, limits):
    top_layer = limits["routing"]["top_layer"]
    supply_layer = limits["routing"]["top_supply_layer"]
    check.expect(settings["max_routing_layer"] == top_layer,
                 f"the flow routes up to {settings['max_routing_layer']}, the specification's top layer is {top_layer}")
    highest = max(design["supply_layers"], key=LAYER_ORDER.index)
    check.notes.append(f"supply grid on {', '.join(sorted(design['supply_layers'], key=LAYER_ORDER.index))}")
    check.expect(LAYER_ORDER.index(highest) <= LAYER_ORDER.index(supply_layer),
                 f"supply grid reaches {highest}, above {supply_layer}")
    supply_pins = [pin for pin in design["pins"].values() if pin["supply"]]
    check.expect(len(supply_pins) == 2 and all(supply_layer in pin["layers"] for pin in supply_pins),
                 f"the supply nets have no pins on {supply_layer}")


def check_chains(design, macros, settings, chain_file, check):
    components = design["components"]
    driver_of = {}
    net_of = {}
    for net, terminals in design["nets"].items():
        for instance, pin in terminals:
            net_of[(instance, pin)] = net
            if instance == "PIN":
                if design["pins"].get(pin, {}).get("direction") == "INPUT":
                    driver_of[net] = ("PIN", pin)
            elif instance in components and macros[components[instance]["master"]]["pins"].get(pin) == "OUTPUT":
                driver_of[net] = (instance, pin)

    def source(instance, pin):
        # back through buffers, inverters and clock gates
        for _ in range(64):
            net = net_of.get((instance, pin))
            if net is None or net not in driver_of:
                return None
            instance, pin = driver_of[net]
            if instance == "PIN":
                return ("PIN", pin)
            master = components[instance]["master"]
            if master.startswith(("BUF", "INV", "HB")):
                pin = "A"
            elif master.startswith("ICG"):
                pin = "CLK"
            else:
                return (instance, pin)
        return None

    if not Path(chain_file).is_file():
        raise Failed(f"no chain record {chain_file}")
    chains = []
    for line in Path(chain_file).read_text().splitlines():
        words = line.split()
        if words and words[0] == "chain":
            chains.append({"bit": words[1], "domain": words[2], "flops": [], "through": None})
        elif words and words[0] == "through":
            chains[-1]["flops"].append(("through", plain(words[1]), words[2]))
            chains[-1]["through"] = (plain(words[1]), words[2])
        elif words:
            chains[-1]["flops"].append(plain(words[0]))
    domains = settings["scan_domains"]
    expected = {domains[index]: domains[index + 1].split() for index in range(0, len(domains), 2)}
    own = [chain for chain in chains if chain["through"] is None]
    check.expect(sorted(chain["bit"] for chain in own) == sorted(bit for bits in expected.values() for bit in bits),
                 "the chains are not those of the settings")
    # every chain of a block runs between a flop of the level on each side
    block_chains = {(name, pin[len("scan_in["):-1]) for name, item in components.items()
                    for pin in macros[item["master"]]["pins"] if macros[item["master"]]["class"] == "BLOCK"
                    and pin.startswith("scan_in[")}
    passed = {chain["through"] for chain in chains if chain["through"]}
    check.expect(passed == block_chains, f"{len(block_chains - passed)} chains of the blocks have no flop of the level around them")

    limit = int(settings["scan_chain_limit"])
    excluded = settings["scan_excluded"] if isinstance(settings["scan_excluded"], list) else settings["scan_excluded"].split()
    seen = set()
    for chain in chains:
        bit, flops = chain["bit"], chain["flops"]
        check.expect(chain["through"] or bit in expected.get(chain["domain"], []), f"chain {bit} is not a chain of {chain['domain']}")
        check.expect(0 < len(flops) <= limit, f"chain {bit} has {len(flops)} flops of its level")
        previous = ("PIN", f"scan_in[{bit}]")
        clocks = set()
        for flop in flops:
            if isinstance(flop, tuple):
                _, block, block_bit = flop
                check.expect(source(block, f"scan_in[{block_bit}]") == previous,
                             f"chain {bit}: {block} scan_in[{block_bit}] is not driven by {previous}")
                previous = (block, f"scan_out[{block_bit}]")
                continue
            if not check.expect(flop in components and components[flop]["master"].startswith("SDFH"),
                                f"chain {bit}: {flop} is no scan flop of the layout"):
                continue
            check.expect(not matches(flop, excluded), f"chain {bit}: {flop} is a synchronizer stage")
            check.expect(flop not in seen, f"{flop} is on two chains")
            seen.add(flop)
            check.expect(source(flop, "SI") == previous, f"chain {bit}: {flop} SI is not driven by {previous}")
            clocks.add(source(flop, "CLK"))
            previous = (flop, "QN")
        check.expect(clocks == {("PIN", chain["domain"])}, f"chain {bit} is clocked by {sorted(map(str, clocks))}")
        out = f"scan_out[{bit}]"
        check.expect(source("PIN", out) == previous, f"chain {bit}: {out} is not driven by the last flop")
    scan_flops = {name for name, item in components.items() if item["master"].startswith("SDFH")}
    check.expect(scan_flops == seen, f"{len(scan_flops - seen)} scan flops are on no chain")
    check.notes.append(f"{len(chains)} chains, {len(seen)} flops, longest {max(len(chain['flops']) for chain in chains)}")


def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("level", choices=["ppu_slice", "ppu"])
    parser.add_argument("folder", type=Path, help="the level's build folder")
    parser.add_argument("--def", dest="def_file", type=Path, help="placed DEF, by default FOLDER/6_place.def")
    parser.add_argument("--kit", type=Path, default=Path("build/kit/asap7"))
    parser.add_argument("--slice-lef", type=Path, help="the slice's LEF for the top, by default from its hand-off")
    args = parser.parse_args()

    check = Checker()
    try:
        settings = read_settings(args.level)
        limits = tomllib.loads(Path(f"signoff/{args.level}.limits.toml").read_text())
        lefs = sorted((args.kit / "lef").glob("asap7sc7p5t_28_*_1x_220121a.lef")) + sorted((args.kit / "lef").glob("fakeram*.lef"))
        if args.level == "ppu":
            lefs.append(args.slice_lef or args.folder.parent / "ppu_slice" / "handoff" / "ppu_slice.lef")
        macros = read_lef(lefs)
        design = read_def(args.def_file or args.folder / "6_place.def")
        missing = {item["master"] for item in design["components"].values()} - set(macros)
        if missing:
            raise Failed(f"no LEF for {sorted(missing)}")
        blocks, core = check_cells(design, macros, settings, check, args.level)
        if args.level == "ppu_slice":
            check_macros_slice(design, macros, settings, check, blocks, core)
        else:
            settings["band_bottom"] = check_macros_top(design, macros, settings, check, blocks, core)
            slices = sorted(box(item, macros) for item in blocks.values() if item["master"] == settings["slice_block"])
            settings["channels"] = [(left[2], right[0]) for left, right in zip(slices, slices[1:])]
        check_pins(design, settings, check, args.level, limits)
        check_layers(design, settings, check, limits)
        check_chains(design, macros, settings, args.folder / "reports" / "scan_chains.txt", check)
    except (Failed, OSError, KeyError, ValueError, AttributeError, IndexError) as error:
        print(f"FAIL {args.level}: cannot check: {error!r}")
        sys.exit(1)

    for note in check.notes:
        print(f"     {args.level}: {note}")
    # a miss listed in signoff/pending under its own key stays open and is printed, but does not fail the run
    pending = set()
    pending_file = Path("signoff/pending")
    if pending_file.is_file():
        pending = {line.split()[0] for line in pending_file.read_text().splitlines() if line.strip() and not line.startswith("#")}
    failed = False
    for key, failure in check.failures:
        if key in pending:
            print(f"OPEN {args.level}: {failure} (listed as {key})")
        else:
            print(f"FAIL {args.level}: {failure}")
            failed = True
    if failed:
        sys.exit(1)
    print(f"ok   {args.level}: floorplan and scan")


if __name__ == "__main__":
    main()
