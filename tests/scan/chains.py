import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_\w+$")
FALLING_FLOP = re.compile(r"^SDFL")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_\w+$")
CLOCK_PORT = re.compile(r"(^|_)clk\d*$")
MAX_BUFFERS = 200  # buffers and inverters between one link and the next
SPARE_KINDS = "inv0 inv1 buf dly nand0 nand1 nor0 nor1 aoi21 oai21 ao22 xor xnor dff icg tiehi tielo".split()
SPARE_NAME = re.compile(rf"^spare_g(\d\d)_({'|'.join(SPARE_KINDS)})$")


# NETLIST READER
# Structural Verilog as the router writes it: escaped names, bit-blasted
# buses, concatenations on the pins of blocks and assigns between nets.
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def tokens(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
    for token in TOKEN.findall(text):
        yield token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}      # name: (direction, msb, lsb)
        self.order = []
        self.instances = []  # (cell, name, {pin: [bits]})
        self.assigns = []    # (left bits, right bits)

    def bits(self, name):
        direction, msb, lsb = self.ports[name]
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def read_netlists(paths):
    modules = {}
    for path in paths:
        stream = list(tokens(Path(path).read_text()))
        position = 0
        while position < len(stream):
            if stream[position] != "module":
                position += 1
                continue
            module, position = read_module(stream, position + 1)
            modules[module.name] = module
    return modules


def read_expression(stream, position, widths):
    """Bits of a net expression, most significant first, and the next position."""
    token = stream[position]
    if token == "{":
        bits = []
        position += 1
        while stream[position] != "}":
            if stream[position] == ",":
                position += 1
                continue
            more, position = read_expression(stream, position, widths)
            bits += more
        return bits, position + 1
    if re.match(r"\d+'", token):
        base, digits = token.split("'")[1][0].lower(), token.split("'")[1][1:]
        value = bin(int(digits, {"b": 2, "h": 16, "d": 10}[base]))[2:].zfill(int(token.split("'")[0]))
        return [f"1'b{bit}" for bit in value], position + 1
    name = token
    position += 1
    if position < len(stream) and stream[position] == "[":
        first = int(stream[position + 1])
        if stream[position + 2] == ":":
            last = int(stream[position + 3])
            step = -1 if first >= last else 1
            return [f"{name}[{index}]" for index in range(first, last + step, step)], position + 5
        return [f"{name}[{first}]"], position + 3
    if name in widths and widths[name] is not None:
        msb, lsb = widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)], position
    return [name], position


def read_module(stream, position):
    module = Module(stream[position])
    widths = {}
    position = stream.index(";", position) + 1
    while stream[position] != "endmodule":
        keyword = stream[position]
        if keyword in ("input", "output", "inout", "wire"):
            position += 1
            msb = lsb = None
            if stream[position] == "[":
                msb, lsb = int(stream[position + 1]), int(stream[position + 3])
                position += 5
            while stream[position] != ";":
                if stream[position] != ",":
                    name = stream[position]
                    widths[name] = None if msb is None else (msb, lsb)
                    if keyword != "wire":
                        module.ports[name] = (keyword, msb, lsb)
                        module.order.append(name)
                position += 1
            position += 1
        elif keyword == "assign":
            left, position = read_expression(stream, position + 1, widths)
            right, position = read_expression(stream, position + 1, widths)
            module.assigns.append((left, right))
            position += 1
        elif keyword == "(" or keyword == ";":
            position += 1
        else:
            cell, name = keyword, stream[position + 1]
            position += 2
            if stream[position] == "#":
                depth, position = 0, position + 1
                while True:
                    depth += {"(": 1, ")": -1}.get(stream[position], 0)
                    position += 1
                    if depth == 0:
                        break
            pins = {}
            position += 1
            while stream[position] != ")":
                if stream[position] == ".":
                    pin = stream[position + 1]
                    position += 3
                    if stream[position] == ")":
                        pins[pin] = []
                    else:
                        pins[pin], position = read_expression(stream, position, widths)
                    position += 1
                else:
                    position += 1
            module.instances.append((cell, name, pins))
            position += 2
    return module, position + 1


# FLATTENING
# Every leaf cell gets its hierarchical name, and every net a name of the
# module copy that holds it, so that chains can run across block pins.
class Flat:
    def __init__(self, modules, top):
        self.modules = modules
        self.cells = {}    # name: (cell type, {pin: net})
        self.blocks = {}   # module: [instance prefix]
        self.loads = {}    # net: [(instance, pin)]
        self.aliases = {}  # net: its class of joined nets
        self.joins = []
        self.expand(modules[top], "", {})
        self.merge()

    def net(self, prefix, bit, ports):
        if bit.startswith("1'b"):
            return bit
        return ports.get(bit, prefix + bit)

    def expand(self, module, prefix, ports):
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.joins.append((self.net(prefix, a, ports), self.net(prefix, b, ports)))
        for cell, name, pins in module.instances:
            full = prefix + name
            if cell in self.modules:
                inner = self.modules[cell]
                self.blocks.setdefault(cell, []).append(full + "/")
                mapping = {}
                for pin, bits in pins.items():
                    if pin not in inner.ports:
                        continue
                    for inner_bit, outer_bit in zip(inner.bits(pin), bits):
                        mapping[inner_bit] = self.net(prefix, outer_bit, ports)
                self.expand(inner, full + "/", mapping)
                continue
            connections = {}
            for pin, bits in pins.items():
                if len(bits) == 1:
                    connections[pin] = self.net(prefix, bits[0], ports)
            self.cells[full] = (cell, connections)

    def merge(self):
        parent = {}

        def find(net):
            parent.setdefault(net, net)
            while parent[net] != net:
                parent[net] = parent[parent[net]]
                net = parent[net]
            return net

        for a, b in self.joins:
            parent[find(a)] = find(b)
        self.find = find
        for name, (cell, connections) in self.cells.items():
            for pin, net in connections.items():
                self.loads.setdefault(find(net), []).append((name, pin))


# SPARE LISTS
# One line per spare cell: instance, master, group and kind. Spare
# flip-flops have SI tied low, so they are on no chain by design.
def read_spares(path, prefixes, flat, problems):
    spares = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        problems.append(f"cannot read spare list {path}: {error.strerror}")
        return spares
    count = 0
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        match = SPARE_NAME.match(fields[0]) if len(fields) == 4 else None
        group = re.fullmatch(r"g?(\d+)", fields[2]) if match else None
        if not group or fields[3] != match[2] or int(group[1]) != int(match[1]):
            problems.append(f"{path}:{number}: unparsed line '{line.strip()}'")
            continue
        count += 1
        instance, master = fields[0], fields[1]
        for prefix in prefixes:
            name = prefix + instance
            if name in spares:
                problems.append(f"{path}:{number}: {name} is listed twice")
            elif name not in flat.cells:
                problems.append(f"{path}:{number}: {name} is not in the design")
            elif flat.cells[name][0] != master:
                problems.append(f"{path}:{number}: {name} is {flat.cells[name][0]}, not {master}")
            else:
                spares[name] = master
    under = f" under {', '.join(prefixes)}" if prefixes != [""] else ""
    print(f"Spare list {path}: {count} instances{under}")
    return spares


# TRACING
def successors(flat, net, outputs):
    # The nearest links win, so that functional fanout behind buffers is not taken for the chain
    level, seen = [(flat.find(net), 0)], set()
    for _ in range(MAX_BUFFERS + 1):
        found, following = [], []
        for net, inversions in level:
            seen.add(net)
            for port in outputs:
                if flat.find(port) == net:
                    found.append(("port", port, inversions))
            for name, pin in flat.loads.get(net, []):
                cell, connections = flat.cells[name]
                if pin == "SI" and SCAN_FLOP.match(cell):
                    found.append(("flop", name, inversions))
                elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)) and "Y" in connections:
                    output = flat.find(connections["Y"])
                    if output not in seen:
                        following.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
        if found or not following:
            return found
        level = following
    return []


def trace(flat, scan_in, outputs):
    """Flops in order, inversions and the scan output reached, or an error."""
    flops, inversions, net, seen = [], 0, scan_in, set()
    while True:
        links = successors(flat, net, outputs)
        if not links:
            last = flops[-1] if flops else scan_in
            return flops, inversions, None, f"ends after {last}, which reaches no SI and no scan output"
        if len({target for _, target, _ in links}) > 1:
            names = ", ".join(sorted({target for _, target, _ in links})[:3])
            return flops, inversions, None, f"forks after {flops[-1] if flops else scan_in} into {names}"
        kind, target, passed = links[0]
        inversions += passed
        if kind == "port":
            return flops, inversions, target, None
        if target in seen:
            return flops, inversions, None, f"runs through {target} twice"
        seen.add(target)
        flops.append(target)
        inversions += 1
        net = flat.cells[target][1].get("QN", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--spares", required=True, help="spare list of the top module's own level")
    parser.add_argument("--block-spares", nargs=2, action="append", default=[], metavar=("MODULE", "LIST"),
                        help="spare list applied under every instance of a block")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = read_netlists(args.netlists)
    if args.top not in modules:
        sys.exit(f"no module {args.top} in {' '.join(args.netlists)}")
    top = modules[args.top]
    if "scan_in" not in top.ports or "scan_out" not in top.ports:
        sys.exit(f"{args.top} has no scan_in and scan_out ports")
    flat = Flat(modules, args.top)
    inputs = sorted(top.bits("scan_in"), key=lambda bit: int(bit.split("[")[1][:-1]))
    outputs = sorted(top.bits("scan_out"), key=lambda bit: int(bit.split("[")[1][:-1]))

    # SPARES
    problems = []
    spares = read_spares(args.spares, [""], flat, problems)
    for module, path in args.block_spares:
        if module not in flat.blocks:
            problems.append(f"no instance of {module} for {path}")
            continue
        spares.update(read_spares(path, flat.blocks[module], flat, problems))

    # CHAINS
    rows, lengths, inverts, on_chain = [], [], [], set()
    for index, scan_in in enumerate(inputs):
        flops, inversions, reached, error = trace(flat, scan_in, outputs)
        edges = {"fall" if FALLING_FLOP.match(flat.cells[flop][0]) else "rise" for flop in flops}
        if not error and reached != outputs[index]:
            error = f"reaches {reached}, not {outputs[index]}"
        if not error and len(edges) > 1:
            error = "mixes rising and falling flops"
        on_chain.update(flops)
        lengths.append(-1 if error else len(flops))
        inverts.append(inversions % 2)
        rows.append((index, len(flops), inversions, "/".join(sorted(edges)) or "-", error or "traced"))

    spare_flops = [name for name, (cell, _) in flat.cells.items() if SCAN_FLOP.match(cell) and name in spares]
    flops = [name for name, (cell, _) in flat.cells.items() if SCAN_FLOP.match(cell) and name not in spares]
    off_chain = [name for name in flops if name not in on_chain]
    problems += [f"{name} is listed as a spare but is on a chain" for name in spare_flops if name in on_chain]

    print(f"{'chain':>5} {'flops':>6} {'inversions':>10} {'edge':>9}  trace")
    for index, count, inversions, edges, status in rows:
        print(f"{index:>5} {count:>6} {inversions:>10} {edges:>9}  {status}")
    print(f"{len(flops)} scan flops, {len(off_chain)} on no chain, {len(spare_flops)} spares left out")
    for name in off_chain[:10]:
        print(f"  on no chain: {name}")
    if problems:
        for problem in problems[:10]:
            print(f"FAIL {problem}")
        sys.exit(f"FAIL spare lists: {len(problems)} problems, first: {problems[0]}")

    # TESTBENCH TABLE
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "scan_chains.svh").write_text(
        f"localparam int CHAINS = {len(inputs)};\n"
        f"localparam int SCAN_FLOPS = {len(flops)};\n"
        f"localparam int OFF_CHAIN = {len(off_chain)};\n"
        f"localparam int SPARE_FLOPS = {len(spare_flops)};\n"
        f"localparam int MAX_LENGTH = {max(len(flops), 1)};\n"
        f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n"
        f"localparam bit INVERT [CHAINS] = '{{{', '.join(map(str, inverts))}}};\n")

    # DUT INSTANCE
    # Every clock pin takes the shift clock, and inputs outside scan stay
    # open: with scan_en high no flop takes its D input.
    connections = [f".{name}(clock)" for name in top.order
                   if top.ports[name][0] == "input" and CLOCK_PORT.search(name)]
    connections += [".scan_en(scan_en)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    (args.out / "scan_dut.svh").write_text(f"{args.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")


if __name__ == "__main__":
    main()
