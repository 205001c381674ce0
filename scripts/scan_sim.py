#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|\d+|\S")
SCAN_FLOP = re.compile(r"^SDF")
FLOP = re.compile(r"^(DFF|SDF)")
SYNCHRONIZER = "*sync_stage*"
# The skid buffers hold registers named spare_data and spare_valid, so a spare flop is known by its island number.
SPARE = re.compile(r"^spare_\d+_")
# the kit's one flop with an asynchronous reset, which has no scan twin
ASYNCHRONOUS = re.compile(r"^DFFASR")
PASSING = re.compile(r"^(BUF|HB)")
INVERTING = re.compile(r"^INV")
SEARCH_DEPTH = 100


def fail(message):
    print(f"scan: FAIL {message}")
    sys.exit(1)


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.aliases = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as netlist:
                text = netlist.read()
        except OSError as error:
            fail(f"cannot read netlist {path}: {error.strerror}")
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            fail(f"{self.path}: expected '{expected}' near token {self.position}, found '{token}'")
        self.position += 1
        return token

    def skip_to(self, token):
        while self.peek() is not None and self.peek() != token:
            self.position += 1
        self.take(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(unescape(self.take()))
        if self.peek() == "(":
            self.skip_to(";")
        else:
            self.take(";")
        while self.peek() != "endmodule":
            keyword = self.take()
            if keyword in ("input", "output", "inout", "wire"):
                self.declaration(module, keyword)
            elif keyword == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    fail(f"{self.path}: assignment of {len(right)} bits to {len(left)} in {module.name}")
                module.aliases.extend(zip(left, right))
            else:
                self.instance(module, keyword)
        self.take("endmodule")
        return module

    def declaration(self, module, keyword):
        bounds = None
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            self.take(":")
            low = int(self.take())
            self.take("]")
            bounds = (high, low)
        while True:
            name = unescape(self.take())
            if bounds:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.directions[name] = keyword
            if self.take() == ";":
                break

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if token[0].isdigit():
            self.take()
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            if value[0] in "bB":
                return [f"1'b{digit}" for digit in digits.zfill(int(width))[-int(width):]]
            number = int(digits, {"h": 16, "d": 10, "o": 8}[value[0].lower()])
            return [f"1'b{(number >> index) & 1}" for index in range(int(width) - 1, -1, -1)]
        name = unescape(self.take())
        if self.peek() == "[" and not token.startswith("\\"):
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def instance(self, module, cell):
        name = unescape(self.take())
        pins = {}
        self.take("(")
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            pins[pin] = self.expression(module) if self.peek() != ")" else []
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))


class Nets:
    """bit-level connectivity of one module, with assignments joined"""

    def __init__(self, module, modules):
        self.parent = {}
        for left, right in module.aliases:
            self.join(left, right)
        self.loads = defaultdict(list)
        self.pins = {}
        for cell, name, pins in module.instances:
            child = modules.get(cell)
            self.pins[name] = {}
            for pin, bits in pins.items():
                if child:
                    pin_bits = child.bits(pin)
                elif len(bits) == 1:
                    pin_bits = [pin]
                else:
                    pin_bits = [f"{pin}[{index}]" for index in range(len(bits) - 1, -1, -1)]
                if len(pin_bits) != len(bits):
                    fail(f"{module.name}: {name}.{pin} joins {len(bits)} bits to {len(pin_bits)}")
                for pin_bit, bit in zip(pin_bits, bits):
                    net = self.find(bit)
                    self.pins[name][pin_bit] = net
                    self.loads[net].append((cell, name, pin_bit))

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        self.parent[bit] = root
        return root

    def join(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            self.parent[left] = right


def targets_from(nets, modules, start, end):
    """scan inputs and the chain's output reached from a net through buffers and inverters"""
    frontier = [(start, 0)]
    seen = {start}
    for _ in range(SEARCH_DEPTH):
        targets = []
        following = []
        for net, inverted in frontier:
            if net == end:
                targets.append(("port", None, None, inverted))
            for cell, name, pin in nets.loads.get(net, []):
                if SCAN_FLOP.match(cell) and pin == "SI":
                    targets.append(("flop", cell, name, inverted))
                elif cell in modules and pin.startswith("scan_in"):
                    targets.append(("block", cell, (name, pin), inverted))
                elif (PASSING.match(cell) or INVERTING.match(cell)) and pin == "A":
                    output = nets.pins[name].get("Y")
                    if output and output not in seen:
                        seen.add(output)
                        following.append((output, inverted ^ int(bool(INVERTING.match(cell)))))
        if targets:
            return targets
        frontier = following
    return []


def trace(level, nets_of, modules, port_in, port_out, members, prefix=""):
    """follows one chain from an input port bit to its output port bit: (flops, inversions)"""
    nets = nets_of[level]
    net = nets.find(port_in)
    end = nets.find(port_out)
    flops = 0
    inversions = 0
    visited = set()
    while True:
        if net in visited:
            fail(f"{level}: chain from {port_in} loops at net {net}")
        visited.add(net)
        targets = targets_from(nets, modules, net, end)
        if not targets:
            fail(f"{level}: chain from {port_in} stops after {flops} flops at net {net}, "
                 f"which reaches no scan input and not {port_out}")
        if len(targets) > 1:
            names = ", ".join(str(target[2] or port_out) for target in targets)
            fail(f"{level}: chain from {port_in} forks after {flops} flops at net {net}: {names}")
        kind, cell, name, inverted = targets[0]
        inversions += inverted
        if kind == "port":
            return flops, inversions
        if kind == "flop":
            flops += 1
            inversions += 1
            members.add(prefix + name)
            net = nets.pins[name].get("QN")
        else:
            instance, pin = name
            output = pin.replace("scan_in", "scan_out")
            inner_flops, inner_inversions = trace(cell, nets_of, modules, pin, output, members, f"{prefix}{instance}/")
            flops += inner_flops
            inversions += inner_inversions
            net = nets.pins[instance].get(output)
        if net is None:
            fail(f"{level}: the scan output after {name} is open")


def all_flops(level, modules, prefix=""):
    """every flop below a module, by its instance path"""
    for cell, name, _ in modules[level].instances:
        if cell in modules:
            yield from all_flops(cell, modules, f"{prefix}{name}/")
        elif FLOP.match(cell):
            yield prefix + name, cell


def outside_chains(level, modules, members):
    """the flops that no chain holds: (synchronizer stages, asynchronously reset flops, spare flops), failing on any other"""
    synchronizers, asynchronous, spares, others = [], [], [], []
    for path, cell in all_flops(level, modules):
        if path in members:
            continue
        if fnmatch.fnmatchcase(path, SYNCHRONIZER):
            synchronizers.append(path)
        elif ASYNCHRONOUS.match(cell):
            asynchronous.append(path)
        elif SPARE.match(re.split(r"[/.]", path)[-1]):
            spares.append(path)
        else:
            others.append(path)
    if others:
        fail(f"{level}: {len(others)} flop{'s' if len(others) > 1 else ''} outside every chain, "
             f"neither synchronizer stage, asynchronously reset flop nor spare: "
             + ", ".join(others[:5]) + (" ..." if len(others) > 5 else ""))
    return synchronizers, asynchronous, spares


def read_report(path):
    chains = {}
    chain = None
    try:
        with open(path) as report:
            for number, line in enumerate(report, 1):
                fields = line.split()
                if line.startswith("chain"):
                    if len(fields) != 4 or not fields[1].isdigit() or not fields[3].isdigit():
                        fail(f"{path}:{number}: cannot read '{line.strip()}'")
                    chain = int(fields[1])
                    chains[chain] = (fields[2], int(fields[3]), None)
                elif fields and fields[0] == "through":
                    if chain is None or len(fields) != 3 or not fields[2].isdigit():
                        fail(f"{path}:{number}: cannot read '{line.strip()}'")
                    chains[chain] = chains[chain][:2] + (int(fields[2]),)
    except OSError as error:
        fail(f"cannot read the scan report {path}: {error.strerror}")
    if not chains:
        fail(f"{path} lists no chains")
    return chains


def prepare(arguments):
    modules = {}
    for path in arguments.netlists:
        modules.update(Parser(path).modules())
    if arguments.top not in modules:
        fail(f"no module {arguments.top} in {', '.join(arguments.netlists)}")
    nets_of = {name: Nets(module, modules) for name, module in modules.items()}
    top = modules[arguments.top]
    if "scan_in" not in top.ranges:
        fail(f"{arguments.top} has no scan_in bus")
    high, low = top.ranges["scan_in"]
    count = abs(high - low) + 1

    # lengths expected from the scan reports of the level and of its blocks
    expected = {}
    reports = [read_report(path) for path in arguments.reports]
    own = reports[0]
    block_report = reports[1] if len(reports) > 1 else None
    for chain in range(count):
        if chain in own and own[chain][2] is not None:
            # a block's chain between two flops of the level
            if block_report is None or own[chain][2] not in block_report:
                fail(f"chain {chain} runs through a block chain that no scan report gives")
            expected[chain] = own[chain][1] + block_report[own[chain][2]][1]
        elif chain in own:
            expected[chain] = own[chain][1]
        elif block_report is not None:
            per_block = len(block_report)
            expected[chain] = block_report.get(chain % per_block, (None, None))[1]
    missing = [chain for chain in range(count) if expected.get(chain) is None]
    if missing:
        fail(f"the scan reports give no length for chains {missing}")

    lengths = []
    inverts = []
    members = set()
    for chain in range(count):
        flops, inversions = trace(arguments.top, nets_of, modules, f"scan_in[{chain}]", f"scan_out[{chain}]", members)
        if flops != expected[chain]:
            fail(f"chain {chain} has {flops} flops in the netlist, the scan report {expected[chain]}")
        lengths.append(flops)
        inverts.append(inversions % 2)
    if max(lengths) > arguments.limit:
        fail(f"chain {lengths.index(max(lengths))} holds {max(lengths)} flops, over {arguments.limit}")

    synchronizers, asynchronous, spares = outside_chains(arguments.top, modules, members)
    outside = (f"{len(synchronizers)} synchronizer stages, {len(asynchronous)} asynchronously reset flops "
               f"and {len(spares)} spare flops outside the chains")

    with open(arguments.parameters, "w") as output:
        output.write(f"localparam int CHAINS = {count};\n")
        output.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        output.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")
        output.write(f"// {outside}\n")
    print(f"scan: {arguments.top} {count} chains traced, {min(lengths)} to {max(lengths)} flops, "
          f"{sum(lengths)} in all, {sum(inverts)} inverting, {outside}")


def check(arguments):
    lengths = None
    outside = None
    with open(arguments.parameters) as parameters:
        for line in parameters:
            if line.startswith("localparam int LENGTH"):
                lengths = [int(value) for value in re.findall(r"\d+", line.split("=", 1)[1])]
            elif line.startswith("// ") and line.rstrip().endswith("outside the chains"):
                outside = line[3:].strip()
    if not lengths or not outside:
        fail(f"no chain lengths or flops outside the chains in {arguments.parameters}")
    try:
        with open(arguments.log) as log:
            text = log.read()
    except OSError as error:
        fail(f"cannot read the simulation log {arguments.log}: {error.strerror}")
    passed = {int(chain): int(length) for chain, length in re.findall(r"^scan: chain (\d+) of (\d+) flops shifts", text, re.M)}
    errors = re.findall(r"^.*scan: chain \d+ .*mismatch.*$", text, re.M)
    for line in errors[:10]:
        print(line.strip())
    wrong = [chain for chain, length in enumerate(lengths) if passed.get(chain) != length]
    if wrong or errors or not re.search(r"^scan: PASS", text, re.M):
        fail(f"{arguments.top}: {len(wrong)} of {len(lengths)} chains did not shift their pattern"
             + (f", first {wrong[:8]}" if wrong else ""))
    print(f"scan: PASS {arguments.top}, {len(lengths)} chains shifted in and out, {sum(lengths)} flops in them, {outside}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    making = commands.add_parser("prepare", help="trace the chains and write the testbench parameters")
    making.add_argument("--top", required=True)
    making.add_argument("--netlists", nargs="+", required=True)
    making.add_argument("--reports", nargs="+", required=True,
                        help="scan report of the level, then that of its blocks")
    making.add_argument("--limit", type=int, default=400, help="most flops in a chain")
    making.add_argument("--parameters", required=True)
    checking = commands.add_parser("check", help="read the simulation log")
    checking.add_argument("--top", required=True)
    checking.add_argument("--parameters", required=True)
    checking.add_argument("--log", required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()
