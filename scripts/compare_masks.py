#!/usr/bin/env python3
import argparse
import multiprocessing
import re
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import klayout.db as db

# Metal1 and the metal and via layers above it, by the kit's layer names
METAL = re.compile(r"[MV][1-9][0-9]*")
NAME_PROPERTY = 1

report_lines = []


def say(line=""):
    print(line, flush=True)
    report_lines.append(line)


def fail(message):
    say(f"masks: FAIL {message}")
    sys.exit(1)


def kit_layers(properties, technology):
    """layer names from the kit's layer properties, then from the technology's layer map"""
    names = {}
    try:
        text = Path(properties).read_text()
        mapping = Path(technology).read_text()
    except OSError as error:
        fail(f"cannot read the kit's layer table: {error}")
    for name, layer, datatype in re.findall(r"<name>(.*?)</name>\s*<source>(\d+)/(\d+)@\d+</source>", text, re.S):
        names.setdefault((int(layer), int(datatype)), re.sub(r"^\d+\s*/\s*\d+\s+", "", name).strip())
    for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", mapping):
        names.setdefault((int(layer), int(datatype)), name)
    if not any(METAL.fullmatch(re.split(r"[ .]", name)[0]) for name in names.values()):
        fail(f"no metal layer named in {properties} or {technology}")
    return names


def layer_kind(names, key):
    if key not in names:
        return "unknown"
    return "metal" if METAL.fullmatch(re.split(r"[ .]", names[key])[0]) else "base"


def layer_label(names, key):
    return f"{names.get(key, 'not in the kit')} {key[0]}/{key[1]}"


def transform_key(array):
    trans = str(array.cplx_trans) if array.is_complex() else str(array.trans)
    if array.is_regular_array():
        return (trans, str(array.a), str(array.b), array.na, array.nb)
    return (trans,)


def shape_text(shape):
    if shape.is_box():
        return "box " + str(shape.box)
    if shape.is_path():
        return "path " + str(shape.path)
    if shape.is_text():
        return "text " + str(shape.text)
    if shape.is_polygon() or shape.is_simple_polygon():
        return "polygon " + str(shape.polygon)
    return "other " + str(shape)


class Side:
    def __init__(self, path, names):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            fail(f"{path} has {len(tops)} top cells")
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

        self.cells = {}
        for index in [self.top.cell_index()] + list(self.top.called_cells()):
            cell = self.layout.cell(index)
            self.cells[self.cell_name(cell)] = cell

        # shape counts by cell and layer
        self.own = {name: {key: cell.shapes(index).size() for key, index in self.layers.items()
                           if cell.shapes(index).size()} for name, cell in self.cells.items()}

        # A via is a leaf cell with shapes on metal and via layers only. Every other instance is a placement.
        self.vias = {name for name, cell in self.cells.items()
                     if cell.is_leaf() and self.own[name]
                     and all(layer_kind(names, key) == "metal" for key in self.own[name])}

        # instances by parent and child, and the flat layers below each cell
        self.instances = {}
        self.placements = {}
        self.labels = {}
        self.multiplicity = {}
        self.content = {}
        for index in self.layout.each_cell_bottom_up():
            cell = self.layout.cell(index)
            name = self.cell_name(cell)
            if name not in self.cells:
                continue
            children = defaultdict(Counter)
            placed = Counter()
            for instance in cell.each_inst():
                child = self.cell_name(instance.cell)
                key = transform_key(instance.cell_inst)
                children[child][key] += 1
                if child not in self.vias:
                    placed[(child,) + key] += 1
                    if instance.has_prop_id():
                        self.labels[(name, child) + key] = instance.property(NAME_PROPERTY)
            self.instances[name] = children
            self.multiplicity[name] = {child: sum(count * (key[3] * key[4] if len(key) > 1 else 1)
                                                  for key, count in placed_here.items())
                                       for child, placed_here in children.items()}
            self.placements[name] = placed
            layers = set(self.own[name])
            for child in children:
                layers |= self.content[child]
            self.content[name] = layers

    def cell_name(self, cell):
        return "(top)" if cell.cell_index() == self.top.cell_index() else cell.name

    def signature(self, name, key):
        return sorted(shape_text(shape) for shape in self.cells[name].shapes(self.layers[key]).each())

    def flat_count(self, key):
        counts = {}
        for index in self.layout.each_cell_bottom_up():
            name = self.cell_name(self.layout.cell(index))
            if name not in self.cells:
                continue
            total = self.own[name].get(key, 0)
            for child, multiplicity in self.multiplicity[name].items():
                total += multiplicity * counts[child]
            counts[name] = total
        return counts["(top)"]


def same_hierarchy(release, change, key):
    """true when every cell holds the same shapes on the layer and the same instances of cells below it"""
    for name in release.cells.keys() & change.cells.keys():
        if release.own[name].get(key, 0) != change.own[name].get(key, 0):
            return False
        if release.own[name].get(key, 0) and release.signature(name, key) != change.signature(name, key):
            return False
        children = release.instances[name].keys() | change.instances[name].keys()
        for child in children:
            holds = key in release.content.get(child, ()) or key in change.content.get(child, ())
            if holds and release.instances[name].get(child) != change.instances[name].get(child):
                return False
    return True


sides = {}


def flat_compare(key):
    release, change = sides["release"], sides["change"]
    regions = []
    texts = []
    for side in (release, change):
        if key in side.layers:
            shapes = side.top.begin_shapes_rec(side.layers[key])
            regions.append(db.Region(shapes))
            texts.append(sorted(str(text) for text in db.Texts(side.top.begin_shapes_rec(side.layers[key])).each()))
        else:
            regions.append(db.Region())
            texts.append([])
    difference = regions[0] ^ regions[1]
    text_difference = sum((Counter(texts[0]) - Counter(texts[1])).values()) + \
        sum((Counter(texts[1]) - Counter(texts[0])).values())
    return key, regions[0].count(), regions[1].count(), difference.count(), len(texts[0]), len(texts[1]), text_difference


def main():
    parser = argparse.ArgumentParser(description="Compare a change's GDS with the release's, layer by layer.")
    parser.add_argument("release", help="GDS of the release")
    parser.add_argument("change", help="GDS of the change")
    parser.add_argument("--layer-properties", required=True, help="the kit's KLayout layer properties")
    parser.add_argument("--technology", required=True, help="the kit's KLayout technology")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()

    try:
        status = compare(arguments)
    except SystemExit as stop:
        status = stop.code
    except Exception as error:
        say(f"masks: FAIL the comparison stopped: {type(error).__name__}: {error}")
        status = 1
    if arguments.out:
        Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
        Path(arguments.out).write_text("\n".join(report_lines) + "\n")
    sys.exit(status)


def compare(arguments):
    start = time.time()
    names = kit_layers(arguments.layer_properties, arguments.technology)
    for path in (arguments.release, arguments.change):
        if not Path(path).is_file():
            fail(f"no GDS at {path}")
    release = sides["release"] = Side(arguments.release, names)
    change = sides["change"] = Side(arguments.change, names)
    say(f"masks: release {arguments.release} ({release.top.name}), change {arguments.change} ({change.top.name})")

    # placements of every cell that holds instances
    only_release = []
    only_change = []
    holders = {name for side in (release, change) for name, cell in side.cells.items() if not cell.is_leaf()}
    placed_total = 0
    for name in sorted(holders):
        release_placed = release.placements.get(name, Counter())
        change_placed = change.placements.get(name, Counter())
        placed_total += sum(release_placed.values())
        only_release += [(name, key, release.labels.get((name,) + key, ""))
                         for key in (release_placed - change_placed).elements()]
        only_change += [(name, key, change.labels.get((name,) + key, ""))
                        for key in (change_placed - release_placed).elements()]

    # layers that the hierarchy does not show equal are compared flat
    keys = sorted(release.layers.keys() | change.layers.keys())
    flat = [key for key in keys if not same_hierarchy(release, change, key)]
    flat.sort(key=lambda key: -max(release.flat_count(key) if key in release.layers else 0,
                                   change.flat_count(key) if key in change.layers else 0))
    results = []
    if flat:
        with multiprocessing.get_context("fork").Pool(min(arguments.jobs, len(flat))) as pool:
            results = list(pool.imap_unordered(flat_compare, flat))

    differing = sorted(result for result in results if result[3] or result[6])
    say(f"masks: {len(keys)} layers, {len(keys) - len(flat)} equal by hierarchy, {len(flat)} compared flat, "
        f"{len(differing)} differ")
    if differing:
        say(f"{'layer':28} {'kind':8} {'release':>10} {'change':>10} {'difference':>10}")
    for key, release_count, change_count, difference, release_texts, change_texts, text_difference in differing:
        line = (f"{layer_label(names, key):28} {layer_kind(names, key):8} {release_count:>10,} {change_count:>10,} "
                f"{difference:>10,}")
        if text_difference:
            line += f"  texts {release_texts:,} and {change_texts:,}, {text_difference:,} differ"
        say(line)

    problems = []
    if only_release or only_change:
        say(f"masks: placements differ: {len(only_release):,} only in the release, {len(only_change):,} only in the change")
        for side, rows in (("release", only_release), ("change", only_change)):
            for name, key, label in rows[:5]:
                holder = release.top.name if name == "(top)" else name
                say(f"  only in the {side}: {' '.join(str(field) for field in (holder, label) + key if field)}")
        problems.append("placements differ")
    else:
        say(f"masks: placements equal, {placed_total:,} instances in {len(holders)} cells")

    metal1 = [key for key, *rest in differing if names.get(key, "").split(" ")[0].split(".")[0] == "M1"]
    say(f"masks: Metal1 {'changed (' + ', '.join(layer_label(names, key) for key in metal1) + ')' if metal1 else 'unchanged'}")

    base = [key for key, *rest in differing if layer_kind(names, key) != "metal"]
    if base:
        problems.append("layers below Metal1 differ: " + ", ".join(layer_label(names, key) for key in base))
    say(f"masks: compared in {time.time() - start:.0f} s")
    if problems:
        say("masks: FAIL " + "; ".join(problems))
        return 1
    say("masks: PASS, the change needs metal and via masks only")
    return 0


if __name__ == "__main__":
    main()
