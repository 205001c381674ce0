#!/usr/bin/env python3
"""Finds the cut points of ECO 2 in the routed 2.1 top and maps the new logic onto its spare cells.

The netlist is read with the kit's Liberty functions, every net that the patch uses is found by its
function next to named registers and checked by evaluation, and the plan for the ECO stage lists the
spares taken, the pins that move and the new nets.
"""
import argparse
import functools
import gzip
import itertools
import random
import re
import sys
from collections import defaultdict

OUTPUTS = {"Y", "QN", "Q", "CON", "SN", "GCLK"}
BUFFERS = ("BUF", "HB1", "HB2", "HB3", "HB4")
SPARE_KINDS = {"nand2": "NAND2", "nor2": "NOR2", "and2": "AND2", "or2": "OR2", "xor2": "XOR2", "xnor2": "XNOR2",
               "aoi22": "AOI22", "oai22": "OAI22", "inv": "INV", "buf": "BUF"}
KIND_PINS = {"NAND2": ["A", "B"], "NOR2": ["A", "B"], "AND2": ["A", "B"], "OR2": ["A", "B"], "XOR2": ["A", "B"],
             "XNOR2": ["A", "B"], "AOI22": ["A1", "A2", "B1", "B2"], "OAI22": ["A1", "A2", "B1", "B2"], "INV": ["A"],
             "BUF": ["A"]}


def fail(message):
    print(f"cuts: FAIL {message}")
    sys.exit(1)


def read_functions(files):
    functions = {}
    for path in files:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text))
        for number, match in enumerate(cells):
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)', body):
                rest = body[pin.end():]
                nxt = re.search(r'\bpin\s*\(', rest)
                segment = rest[:nxt.start()] if nxt else rest
                direction = re.search(r"direction\s*:\s*(\w+)", segment)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', segment)
                if direction and direction.group(1) == "output" and function:
                    expression = function.group(1).replace("!", " not ").replace("*", " and ")
                    expression = expression.replace("+", " or ").replace("^", " != ")
                    pins[pin.group(1)] = compile(expression.strip(), match.group(1), "eval")
            if pins:
                functions[match.group(1)] = pins
    return functions


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    for match in re.finditer(r"^\s+(\S+)\s+(\\\S+|\S+)\s+\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign", "inout"):
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*?)\)", body)}
        instances[name.lstrip("\\")] = (cell, pins)
    return instances


def read_places(path):
    with open(path) as handle:
        text = handle.read()
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    places = {}
    for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", section):
        places[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)), int(match.group(4)))
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    return places, units


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def sequential(self, cell):
        return cell not in self.functions or "DFF" in cell or cell.startswith(("SDF", "ICG"))

    def register_output(self, register, pin="QN"):
        if register not in self.instances:
            fail(f"no register {register}")
        return self.instances[register][1][pin]

    @functools.lru_cache(maxsize=None)
    def leaves(self, net):
        if net not in self.driver:
            return frozenset([net])
        name, _ = self.driver[net]
        cell, pins = self.instances[name]
        if self.sequential(cell):
            return frozenset([net])
        found = frozenset()
        for pin, source in pins.items():
            if pin not in OUTPUTS:
                found |= self.leaves(source)
        return found

    def value(self, net, values, memo):
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        if net not in self.driver:
            fail(f"net {net} has no driver and no value")
        name, pin = self.driver[net]
        cell, pins = self.instances[name]
        inputs = {p: self.value(n, values, memo) for p, n in pins.items() if p not in OUTPUTS}
        result = bool(eval(self.functions[cell][pin], {}, inputs))
        memo[net] = result
        return result

    def cone(self, net, limit=100000):
        found = {}
        stack = [net]
        while stack and len(found) < limit:
            current = stack.pop()
            if current in found or current not in self.driver:
                continue
            name, _ = self.driver[current]
            cell, pins = self.instances[name]
            if self.sequential(cell):
                continue
            found[current] = name
            stack.extend(n for p, n in pins.items() if p not in OUTPUTS)
        return found

    def root(self, net):
        while net in self.driver:
            name, _ = self.driver[net]
            cell, pins = self.instances[name]
            if not cell.startswith(BUFFERS):
                break
            net = pins["A"]
        return net


def register_bits(netlist, pattern):
    bits = {}
    for name in netlist.instances:
        match = re.fullmatch(pattern, name)
        if match:
            bits[int(match.group(1))] = name
    return bits


def words(groups, trials=6000, seed=1):
    """Random values for groups of register outputs (inverted bits), with equal, zero and one-hot words
    often enough that compares and decodes are exercised."""
    generator = random.Random(seed)
    for _ in range(trials):
        values = {}
        chosen = {}
        for index, nets in enumerate(groups):
            pick = generator.random()
            if pick < 0.15:
                number = 0
            elif pick < 0.3:
                number = 1 << generator.randrange(len(nets))
            elif pick < 0.6 and index and len(nets) == len(groups[index - 1]):
                number = chosen[index - 1] ^ (0 if generator.random() < 0.7 else 1 << generator.randrange(len(nets)))
            else:
                number = generator.getrandbits(len(nets))
            chosen[index] = number
            for bit, net in enumerate(nets):
                values[net] = not (number >> bit) & 1
        yield values


def check(netlist, net, leaves, expected, groups=None):
    """Evaluates net over every leaf value, or over biased random words when there are too many, and
    compares it with expected(values)."""
    leaves = sorted(leaves)
    if netlist.leaves(net) - set(leaves):
        return False
    if len(leaves) <= 12:
        vectors = (dict(zip(leaves, v)) for v in itertools.product([False, True], repeat=len(leaves)))
    else:
        grouped = set(n for g in groups for n in g)
        vectors = words(groups + [[n] for n in leaves if n not in grouped])
    for values in vectors:
        if netlist.value(net, values, {}) != expected(values):
            return False
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--plan", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.liberty)
    netlist = Netlist(read_netlist(arguments.netlist), functions)
    places, units = read_places(arguments.def_file)
    for name, (cell, _) in netlist.instances.items():
        if cell not in functions and not netlist.sequential(cell):
            fail(f"no Liberty function for {cell}")
    found = {}

    # registers
    state = register_bits(netlist, r"u_swap\.state\[(\d)\]\$\S+")
    timer = register_bits(netlist, r"u_swap\.timer\[(\d+)\]\$\S+")
    config = register_bits(netlist, r"u_regs\.cfg_ack_timeout\[(\d+)\]\$\S+")
    counts = {kind: register_bits(netlist, rf"u_swap\.u_copy\.{kind}\[(\d)\]\$\S+")
              for kind in ("r_burst", "ar_count", "aw_count", "b_count")}
    if len(state) != 4 or len(timer) != 32 or len(config) != 32 or any(len(c) != 9 for c in counts.values()):
        fail("the swap's state, timer, ACK_TIMEOUT or copy counters are not all found")

    def single(pattern):
        names = [n for n in netlist.instances if re.fullmatch(pattern, n)]
        if len(names) != 1:
            fail(f"{len(names)} registers match {pattern}")
        return names[0]

    limited = single(r"u_swap\.timer_limited\$\S+")
    error_axi = single(r"u_swap\.error_axi\$\S+")
    done = single(r"u_swap\.u_copy\.done\$\S+")
    active = single(r"u_swap\.u_copy\.active\$\S+")
    error = single(r"u_swap\.u_copy\.error\$\S+")
    reset = single(r"u_core_reset\.sync_stage2\$\S+")
    state_qn = [netlist.register_output(state[b]) for b in range(4)]
    timer_qn = [netlist.register_output(timer[b]) for b in range(32)]
    config_qn = [netlist.register_output(config[b]) for b in range(32)]
    count_qn = {k: [netlist.register_output(v[b]) for b in range(9)] for k, v in counts.items()}
    limited_qn = netlist.register_output(limited)
    error_axi_qn = netlist.register_output(error_axi)
    done_qn = netlist.register_output(done)
    active_qn = netlist.register_output(active)
    error_qn = netlist.register_output(error)
    reset_qn = netlist.register_output(reset)

    def word(values, nets):
        return sum((0 if values[n] else 1) << b for b, n in enumerate(nets))

    # the reset level: the limited flag's next state is 0 whatever else holds
    limited_d = netlist.instances[limited][1]["D"]
    reset_leaves = netlist.leaves(limited_d)
    if reset_qn not in reset_leaves:
        fail("the core reset does not reach the limited flag")
    asserted = None
    for level in (False, True):
        generator = random.Random(2)
        zero = True
        for _ in range(500):
            values = {n: generator.random() < 0.5 for n in reset_leaves}
            values[reset_qn] = level
            if netlist.value(limited_d, values, {}):
                zero = False
                break
        if zero:
            asserted = level
    if asserted is None:
        fail("no level of the core reset clears the limited flag")
    found["reset_qn_when_asserted"] = str(int(asserted))

    # timer load select: forced to 1 it loads ACK_TIMEOUT into every timer bit
    timer_d = [netlist.instances[timer[b]][1]["D"] for b in range(32)]
    candidates = set()
    timer_cone = set()
    for net in timer_d:
        cone = netlist.cone(net)
        candidates |= {netlist.root(n) for n in cone}
        timer_cone |= set(cone.values())
    start = []
    for candidate in candidates:
        if candidate in timer_d or candidate not in netlist.driver:
            continue
        downstream = set()
        stack = [candidate]
        while stack:
            current = stack.pop()
            for name, _ in netlist.loads.get(current, []):
                cell, pins = netlist.instances[name]
                if name in timer_cone and name not in downstream:
                    downstream.add(name)
                    stack.extend(n for p, n in pins.items() if p in OUTPUTS)
        if not all(netlist.driver[n][0] in downstream or n == candidate for n in timer_d):
            continue
        generator = random.Random(3)
        loads_all = True
        for _ in range(200):
            values = {}
            for net in timer_d:
                for leaf in netlist.leaves(net):
                    values.setdefault(leaf, generator.random() < 0.5)
            values[reset_qn] = not asserted
            forced = dict(values)
            forced[candidate] = True
            memo = {}
            if any(netlist.value(timer_d[b], forced, memo) != (not values[config_qn[b]]) for b in range(32)):
                loads_all = False
                break
        if loads_all:
            start.append(candidate)
    start = [n for n in start if not netlist.instances[netlist.driver[n][0]][0].startswith(BUFFERS)]
    # the last of a chain of such nets, next to the timer
    start = [n for n in start if not any(n in netlist.cone(m) for m in start if m != n)]
    if len(start) != 1:
        fail(f"{len(start)} candidates for the timer's load select: {start}")
    start = start[0]
    found["timer_start"] = start

    # the state decode, ACK_TIMEOUT != 0, the timer at 1 and the flags of the limited wait
    region = {}
    for register in [limited] + [state[b] for b in range(4)]:
        region.update(netlist.cone(netlist.instances[register][1]["D"]))
    region.update(netlist.cone(netlist.instances["u_swap.u_timer_gate.u_cell"][1]["ENA"]))

    def search(name, nets, leaves, expected, groups=None, near=None):
        matches = [n for n in sorted(nets) if netlist.leaves(n) == frozenset(leaves)
                   and check(netlist, n, leaves, expected, groups or [list(leaves)])]
        if not matches:
            fail(f"no net for {name}")
        if near:
            x0, y0 = places[near][1:]
            matches.sort(key=lambda n: abs(places[netlist.driver[n][0]][1] - x0)
                         + abs(places[netlist.driver[n][0]][2] - y0))
        found[name] = matches[0]
        return matches[0]

    not_copy = search("not_copy", region, state_qn, lambda v: word(v, state_qn) != 4)
    nonzero = search("ack_timeout_nonzero", region, config_qn, lambda v: word(v, config_qn) != 0, [config_qn])
    timer_one = search("timer_is_one", region, timer_qn, lambda v: word(v, timer_qn) == 1, [timer_qn])
    limited_pos = search("limited", region, [limited_qn], lambda v: not v[limited_qn])
    reset_level = search("reset_asserted", [n for n in netlist.loads if n in netlist.driver
                                            and netlist.leaves(n) == {reset_qn}],
                         [reset_qn], lambda v: v[reset_qn] == asserted, near=limited)

    # ACK_TIMEOUT bit 16 at the timer's load
    bit16_pins = [(name, pin) for name, pin in netlist.loads[config_qn[16]]
                  if name in netlist.cone(timer_d[16]).values()]
    if len(bit16_pins) != 1:
        fail(f"ACK_TIMEOUT[16] reaches the timer's bit 16 through {len(bit16_pins)} pins")
    found["timer_bit16_pin"] = "/".join(bit16_pins[0])

    # the copy's finish: active, every read burst back, every write response back, and error or the last
    done_d = netlist.instances[done][1]["D"]
    finish_leaves = set(count_qn["r_burst"] + count_qn["ar_count"] + count_qn["aw_count"] + count_qn["b_count"])
    finish_leaves |= {active_qn, error_qn}

    def finish_value(v, reads=True):
        equal = lambda a, b: word(v, count_qn[a]) == word(v, count_qn[b])
        return ((not v[active_qn]) and (equal("r_burst", "ar_count") or not reads) and equal("b_count", "aw_count")
                and ((not v[error_qn]) or word(v, count_qn["b_count"]) == 256))

    copy_region = netlist.cone(done_d)
    finish_groups = [count_qn["r_burst"], count_qn["ar_count"], count_qn["aw_count"], count_qn["b_count"]]
    finish = [n for n in copy_region if netlist.leaves(n) == frozenset(finish_leaves)
              and not netlist.instances[copy_region[n]][0].startswith(BUFFERS)
              and check(netlist, n, finish_leaves, finish_value, finish_groups)]
    if not finish:
        fail("no net for the copy's finish")
    # the one nearest the flops: no other candidate lies behind it
    finish.sort(key=lambda n: len(netlist.cone(n)), reverse=True)
    finish = finish[0]
    found["finish"] = finish
    finish_region = netlist.cone(finish)
    complete = search("last_or_error", finish_region, count_qn["b_count"] + [error_qn],
                      lambda v: (not v[error_qn]) or word(v, count_qn["b_count"]) == 256)
    active_pos = search("active", [n for n in netlist.loads if n in netlist.driver
                                    and netlist.leaves(n) == {active_qn}],
                        [active_qn], lambda v: not v[active_qn], near=netlist.driver[finish][0])

    # the write-response compare of bits 2 to 8 as it stands, bits 0 and 1 from new gates
    compares = []
    for net in sorted(finish_region):
        leaves = netlist.leaves(net)
        bits = {b for b in range(9) if count_qn["aw_count"][b] in leaves or count_qn["b_count"][b] in leaves}
        pairs = [count_qn["aw_count"][b] for b in bits] + [count_qn["b_count"][b] for b in bits]
        if not bits or min(bits) < 2 or leaves != frozenset(pairs):
            continue
        if check(netlist, net, pairs, lambda v, bits=bits: all(
                v[count_qn["aw_count"][b]] == v[count_qn["b_count"][b]] for b in bits)):
            compares.append((len(bits), net, bits))
    responses = []
    covered = set()
    for _, net, bits in sorted(compares, key=lambda c: (-c[0], c[1])):
        if not bits & covered:
            responses.append(net)
            covered |= bits
    if covered != set(range(2, 9)):
        fail(f"the write-response compare of bits 2 to 8 is not found as nets (bits {sorted(covered)})")
    found["responses"] = " ".join(responses)

    for key, value in found.items():
        print(f"cuts: {key} {value}")

    # the patch, in spare gates
    gates = []

    def gate(kind, label, group, pins, output=None):
        output = output or f"eco2_{label}"
        gates.append((kind, label, group, pins, output))
        return output

    # swap sequencer: the wait's start at a failed copy's first error, in step 3 with no wait running
    copy_error = gate("NOR2", "copy_error", "swap", {"A": not_copy, "B": error_axi_qn})
    wait_idle = gate("NAND2", "wait_idle", "swap", {"A": copy_error, "B": limited_qn})
    wait_start = gate("NOR2", "wait_start", "swap", {"A": wait_idle, "B": reset_level})
    timer_load = gate("OR2", "timer_load", "swap", {"A": start, "B": wait_start})
    bit16 = gate("INV", "timeout_bit16", "swap", {"A": config_qn[16]})
    bit16_low = gate("NOR2", "load_bit16_n", "swap", {"A": bit16, "B": wait_start})
    limited_load = gate("AND2", "limited_load", "swap", {"A": wait_start, "B": nonzero})
    limited_next_n = gate("OAI22", "limited_next_n", "swap",
                          {"A1": limited_d, "A2": limited_load, "B1": not_copy, "B2": done_qn})
    limited_next = gate("INV", "limited_next", "swap", {"A": limited_next_n})
    expired_n = gate("NAND2", "expired_n", "swap", {"A": limited_pos, "B": timer_one})

    # copy engine: finish also once the wait has expired, every write response back
    low = [count_qn["aw_count"][0], count_qn["b_count"][0], count_qn["aw_count"][1], count_qn["b_count"][1]]
    r1, r2, r3 = responses[0], responses[1], responses[2] if len(responses) > 2 else responses[0]
    rest = responses[3:] if len(responses) > 3 else []
    pairs = [(complete, r1), (r2, r3)] + [(rest[i], rest[i + 1] if i + 1 < len(rest) else rest[i])
                                          for i in range(0, len(rest), 2)]
    terms = [gate("NAND2", f"responses_{n}", "copy", {"A": a, "B": b}) for n, (a, b) in enumerate(pairs)]
    terms.append(gate("XOR2", "response_bit0", "copy", {"A": low[0], "B": low[1]}))
    terms.append(gate("XOR2", "response_bit1", "copy", {"A": low[2], "B": low[3]}))
    # the expiry crosses the band from the timer to the copy engine, about 190 um, so a spare buffer
    # halfway keeps its slew within the limit
    expired_relay = gate("BUF", "expired_relay", "relay", {"A": expired_n})
    terms.append(expired_relay)
    if len(terms) % 2:
        terms.append(terms[-1])
    level = [gate("NOR2", f"expired_term_{n}", "copy", {"A": terms[i], "B": terms[i + 1]})
             for n, i in enumerate(range(0, len(terms), 2))]
    level.append(active_pos)
    if len(level) % 2:
        level.append(level[-1])
    level = [gate("NAND2", f"expired_group_{n}", "copy", {"A": level[i], "B": level[i + 1]})
             for n, i in enumerate(range(0, len(level), 2))]
    while len(level) > 1:
        if len(level) == 2:
            level = [gate("NOR2", "expired_finish", "copy", {"A": level[0], "B": level[1]})]
        else:
            fail("the expiry's AND tree is deeper than planned")
    finish_new = gate("OR2", "finish", "copy", {"A": finish, "B": level[0]})

    moves = [(name, pin, timer_load) for name, pin in netlist.loads[start]]
    moves.append(bit16_pins[0] + (bit16_low,))
    moves.append((limited, "D", limited_next))
    moves += [(name, pin, finish_new) for name, pin in netlist.loads[finish]]
    if len(gates) > 30:
        fail(f"{len(gates)} spare gates, over the budget of 30")

    # spares nearest each group's pins
    islands = defaultdict(list)
    for name, (cell, x, y) in places.items():
        match = re.fullmatch(r"spare_(\d+)_([a-z]+(?:22|2)?)(\d+)", name)
        if match and match.group(2) in SPARE_KINDS:
            islands[int(match.group(1))].append((SPARE_KINDS[match.group(2)], name, cell, x, y))

    def centre(group):
        points = []
        for kind, label, g, pins, output in gates:
            if g != group:
                continue
            for net in pins.values():
                if net in netlist.driver and netlist.driver[net][0] in places:
                    points.append(places[netlist.driver[net][0]][1:])
        for name, pin, net in moves:
            if any(net == output for _, _, g, _, output in gates if g == group) and name in places:
                points.append(places[name][1:])
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))

    taken = set()
    plan = []
    used = []
    centres = {group: centre(group) for group in ("swap", "copy")}
    centres["relay"] = tuple((a + b) / 2 for a, b in zip(centres["swap"], centres["copy"]))
    for group in ("swap", "copy", "relay"):
        x0, y0 = centres[group]
        order = sorted(islands, key=lambda i: min(abs(c[3] - x0) + abs(c[4] - y0) for c in islands[i]))
        for kind, label, g, pins, output in gates:
            if g != group:
                continue
            choice = None
            for island in order:
                for spare in islands[island]:
                    if spare[0] == kind and spare[1] not in taken:
                        choice = (island, spare)
                        break
                if choice:
                    break
            if not choice:
                fail(f"no spare {kind} left for {label}")
            island, (_, name, cell, x, y) = choice
            taken.add(name)
            plan.append(f"spare {name} {cell} {island} {label}")
            for pin in KIND_PINS[kind]:
                plan.append(f"connect {name} {pin} {pins[pin]}")
            output_pin = "Y"
            plan.append(f"output {name} {output_pin} {output}")
            used.append((name, island, cell, kind, output, label, x / units, y / units))
    for name, pin, net in moves:
        plan.append(f"move {name} {pin} {net}")

    with open(arguments.plan, "w") as handle:
        handle.write("\n".join(f"# {k} {v}" for k, v in found.items()) + "\n")
        handle.write("\n".join(plan) + "\n")
    for name, island, cell, kind, output, label, x, y in used:
        print(f"cuts: spare {name} island {island} {kind} for {label} at ({x:.2f}, {y:.2f}) drives {output}")
    print(f"cuts: {len(used)} spare gates, {len(moves)} pins moved")


if __name__ == "__main__":
    main()
