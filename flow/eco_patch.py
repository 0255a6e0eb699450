#!/usr/bin/env python3
import argparse
import gzip
import random
import re
from collections import defaultdict

PATTERNS = 4096


# LIBERTY
def read_liberty(paths):
    """Cell name -> {'pins': {pin: direction}, 'functions': {pin: expr}, 'state': {pin: 'IQ'|'IQN'},
    'sequential': bool, 'clock_gate': bool}"""
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for match in re.finditer(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)\s*\{", text, re.M):
            name = match.group(1)
            depth = 0
            start = match.end() - 1
            for index in range(start, len(text)):
                if text[index] == "{":
                    depth += 1
                elif text[index] == "}":
                    depth -= 1
                    if depth == 0:
                        break
            body = text[start:index]
            cell = {"pins": {}, "functions": {}, "state": {}, "sequential": False, "clock_gate": False}
            cell["sequential"] = bool(re.search(r"^\s*(ff|latch|statetable)\s*\(", body, re.M))
            cell["clock_gate"] = "clock_gating_integrated_cell" in body
            for pin in re.finditer(r"^\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body, re.M):
                pin_name = pin.group(1)
                chunk = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", chunk)
                cell["pins"][pin_name] = direction.group(1) if direction else "input"
                function = re.search(r"^\s*function\s*:\s*\"([^\"]*)\"", chunk, re.M)
                if function and cell["pins"][pin_name] == "output":
                    expr = function.group(1).strip()
                    if expr in ("IQ", "IQN"):
                        cell["state"][pin_name] = expr
                    else:
                        cell["functions"][pin_name] = expr
            cells[name] = cell
    return cells


def compile_function(expr):
    """A Liberty function as a Python expression over a dict p of pin values."""
    tokens = re.findall(r"\w+|[!*+^()']", expr)
    out = []
    for token in tokens:
        if token == "!":
            out.append("~")
        elif token == "*":
            out.append("&")
        elif token == "+":
            out.append("|")
        elif token == "^":
            out.append("^")
        elif token in "()":
            out.append(token)
        elif token == "'":
            raise ValueError("postfix negation in " + expr)
        elif token == "1":
            out.append("M")
        elif token == "0":
            out.append("0")
        else:
            out.append("p[%r]" % token)
    return eval("lambda p, M: (" + " ".join(out) + ") & M")


# NETLISTS
def plain(name):
    return name.replace("\\", "").strip()


def register_key(name):
    return plain(name).split("$")[0]


class Netlist:
    def __init__(self):
        self.insts = {}     # name -> [master, {pin: net}]
        self.inputs = {}    # port bit -> net
        self.outputs = {}   # port bit -> net

    def drivers(self, cells):
        driver = {}
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if cells[master]["pins"].get(pin) == "output":
                    driver[net] = (name, pin)
        return driver

    def loads(self, cells):
        loads = defaultdict(list)
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                if cells[master]["pins"].get(pin) != "output":
                    loads[net].append((name, pin))
        return loads


def read_dump(path):
    """The ECO stage's dump of the database: Tcl lists I name master {pin net ...} and P name dir net."""
    netlist = Netlist()
    with open(path) as stream:
        for line in stream:
            fields = tcl_split(line.strip())
            if not fields:
                continue
            if fields[0] == "I":
                pins = tcl_split(fields[3])
                netlist.insts[fields[1]] = [fields[2], dict(zip(pins[0::2], pins[1::2]))]
            elif fields[0] == "P":
                target = netlist.inputs if fields[2] == "INPUT" else netlist.outputs
                target[plain(fields[1])] = fields[3]
    return netlist


def tcl_split(text):
    """Split a Tcl list of words and braced words (no nesting beyond one level)."""
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 1
            end = index + 1
            while depth:
                if text[end] == "{":
                    depth += 1
                elif text[end] == "}":
                    depth -= 1
                end += 1
            words.append(text[index + 1:end - 1])
            index = end
        else:
            end = index
            while end < len(text) and not text[end].isspace():
                end += 1
            words.append(text[index:end])
            index = end
    return words


def read_verilog(path):
    netlist = Netlist()
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for direction, width, names in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
        for name in names.split(","):
            name = plain(name)
            bits = [name]
            if width:
                high, low = map(int, width[1:-1].split(":"))
                bits = ["%s[%d]" % (name, bit) for bit in range(min(high, low), max(high, low) + 1)]
            for bit in bits:
                (netlist.inputs if direction == "input" else netlist.outputs)[bit] = bit
    if re.search(r"^\s*assign\s", text, re.M):
        raise SystemExit("eco_patch: the synthesized netlist has assign statements, which are not read")
    for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*?)\);", text, re.M | re.S):
        if master in ("module", "input", "output", "wire"):
            continue
        pins = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        netlist.insts[plain(name)] = [master, pins]
    return netlist


# SIMULATION
class Simulator:
    """Bit-parallel values of every net for random register states and inputs."""

    def __init__(self, netlist, cells, sources, mask):
        self.netlist = netlist
        self.cells = cells
        self.sources = sources          # key -> value, shared by both netlists
        self.mask = mask
        self.driver = netlist.drivers(cells)
        self.functions = {}
        self.port_of = {net: port for port, net in netlist.inputs.items()}

    def source_value(self, key):
        if key not in self.sources:
            self.sources[key] = random.getrandbits(PATTERNS)
        return self.sources[key]

    def run(self, forced=None):
        values = {"1'b0": 0, "1'b1": self.mask, "1'h0": 0, "1'h1": self.mask}
        forced = forced or {}
        driver = self.driver
        mask = self.mask
        for net in list(driver) + list(self.port_of):
            if net in values:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in values:
                    stack.pop()
                    continue
                if current in forced:
                    values[current] = forced[current]
                    stack.pop()
                    continue
                if current in self.port_of:
                    values[current] = self.source_value("port:" + self.port_of[current])
                    stack.pop()
                    continue
                if current not in driver:
                    values[current] = self.source_value("undriven:" + current)
                    stack.pop()
                    continue
                inst, pin = driver[current]
                master, pins = self.netlist.insts[inst]
                cell = self.cells[master]
                if cell["sequential"] or cell["clock_gate"]:
                    if pin in cell["state"]:
                        state = self.source_value("register:" + register_key(inst))
                        values[current] = state if cell["state"][pin] == "IQ" else ~state & mask
                    else:
                        values[current] = self.source_value("clock:" + inst)
                    stack.pop()
                    continue
                pending = [net_in for pin_in, net_in in pins.items()
                           if cell["pins"].get(pin_in) != "output" and net_in not in values]
                if pending:
                    stack.extend(pending)
                    continue
                key = (master, pin)
                if key not in self.functions:
                    expr = cell["functions"].get(pin)
                    if expr is None:
                        raise SystemExit("eco_patch: no function for %s/%s" % (master, pin))
                    self.functions[key] = compile_function(expr)
                inputs = {pin_in: values[net_in] for pin_in, net_in in pins.items()
                          if cell["pins"].get(pin_in) != "output"}
                values[current] = self.functions[key](inputs, mask)
                stack.pop()
        return values


def endpoints(netlist, cells):
    """Endpoint name -> net: register D pins, clock-gate enables, output ports."""
    found = {}
    for name, (master, pins) in netlist.insts.items():
        cell = cells[master]
        if cell["clock_gate"]:
            found["enable:" + plain(name)] = pins.get("ENA")
        elif cell["sequential"] and "D" in pins:
            found["register:" + register_key(name)] = pins["D"]
    for port, net in netlist.outputs.items():
        if not port.startswith("scan_out"):
            found["port:" + port] = net
    return found


def fanout_nets(netlist, cells, start):
    """Nets downstream of start through combinational cells, start itself left out."""
    loads = netlist.loads(cells)
    seen = set()
    stack = [start]
    while stack:
        net = stack.pop()
        for inst, pin in loads.get(net, []):
            master, pins = netlist.insts[inst]
            if cells[master]["sequential"] or cells[master]["clock_gate"]:
                continue
            for pin_out, net_out in pins.items():
                if cells[master]["pins"].get(pin_out) == "output" and net_out not in seen:
                    seen.add(net_out)
                    stack.append(net_out)
    return seen


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="dump of the routed database's netlist")
    parser.add_argument("--synth", required=True, help="netlist synthesized from the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    random.seed(args.seed)
    mask = (1 << PATTERNS) - 1
    cells = read_liberty(args.liberty)
    old = read_dump(args.layout)
    new = read_verilog(args.synth)
    for netlist, label in ((old, "layout"), (new, "synthesis")):
        unknown = sorted({master for master, pins in netlist.insts.values() if master not in cells})
        if unknown:
            raise SystemExit("eco_patch: no Liberty for %s cells %s" % (label, " ".join(unknown[:5])))
    report = []

    # REGISTERS
    def registers(netlist):
        return {register_key(name): name for name, (master, pins) in netlist.items()
                if cells[master]["sequential"] and not cells[master]["clock_gate"]}
    old_registers = registers(old.insts)
    new_registers = registers(new.insts)
    added = sorted(set(new_registers) - set(old_registers))
    lost = sorted(set(old_registers) - set(new_registers))
    if lost:
        raise SystemExit("eco_patch: registers of the layout that the new netlist lacks: " + " ".join(lost[:10]))
    report.append("Registers: %d in the layout, %d in the new netlist, added: %s"
                  % (len(old_registers), len(new_registers), " ".join(added) or "none"))

    # SIMULATION
    sources = {}
    old_sim = Simulator(old, cells, sources, mask)
    new_sim = Simulator(new, cells, sources, mask)
    old_values = old_sim.run()
    new_values = new_sim.run()
    old_ends = endpoints(old, cells)
    new_ends = endpoints(new, cells)
    missing = sorted(set(new_ends) - set(old_ends) - {"register:" + key for key in added})
    if missing:
        raise SystemExit("eco_patch: endpoints of the new netlist missing in the layout: " + " ".join(missing[:10]))
    changed = sorted(end for end in new_ends if end in old_ends
                     and old_values[old_ends[end]] != new_values[new_ends[end]])
    report.append("Endpoints whose function changed: %d of %d" % (len(changed), len(new_ends)))
    for kind in ("register", "enable", "port"):
        names = [end for end in changed if end.startswith(kind + ":")]
        if names:
            report.append("  %-8s %4d, e.g. %s" % (kind, len(names), ", ".join(name.split(":", 1)[1] for name in names[:4])))

    # RECTIFICATION POINT
    # The new netlist is simulated again with the added registers at zero (their reset value): nets
    # that then differ from the first run depend on the new state. The earliest such net whose
    # zero-state value is a net of the layout is a candidate, and the first candidate whose
    # substitution makes every endpoint agree is taken.
    zero = dict(sources)
    for key in added:
        zero["register:" + key] = 0
    zero_values = Simulator(new, cells, zero, mask).run()
    by_value = defaultdict(list)
    old_driver = old.drivers(cells)
    for net, value in old_values.items():
        if net in old_driver and value not in (0, mask):
            by_value[value].append(net)
    new_driver = new.drivers(cells)

    level = {}

    def depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in level:
                stack.pop()
                continue
            if current not in new_driver:
                level[current] = 0
                stack.pop()
                continue
            inst, pin = new_driver[current]
            master, pins = new.insts[inst]
            if cells[master]["sequential"] or cells[master]["clock_gate"]:
                level[current] = 0
                stack.pop()
                continue
            ins = [n for p, n in pins.items() if cells[master]["pins"].get(p) != "output"]
            pending = [n for n in ins if n not in level]
            if pending:
                stack.extend(pending)
                continue
            level[current] = 1 + max([level[n] for n in ins] or [0])
            stack.pop()
        return level[net]

    affected = [net for net in new_values if net in new_driver and new_values[net] != zero_values.get(net)
                and zero_values.get(net) in by_value]
    affected.sort(key=depth)
    old_loads = old.loads(cells)
    point = None
    tried = 0
    for net_new in affected:
        candidates = sorted(by_value[zero_values[net_new]],
                            key=lambda net: (cells[old.insts[old_driver[net][0]][0]]["functions"].get(old_driver[net][1], "") == "A",
                                             -len(fanout_nets(old, cells, net))))
        for net_old in candidates:
            tried += 1
            trial = old_sim.run(forced={net_old: new_values[net_new]})
            if all(trial[old_ends[end]] == new_values[new_ends[end]] for end in new_ends if end in old_ends):
                point = (net_old, net_new)
                break
            if tried > 200:
                break
        if point or tried > 200:
            break
    if point is None:
        raise SystemExit("eco_patch: no single net of the layout rectifies the change (%d candidates tried)" % tried)
    net_old, net_new = point
    if net_old in old.outputs.values():
        raise SystemExit("eco_patch: the rectification point %s drives an output port" % net_old)
    report.append("Rectification point: layout net %s takes the function of new net %s (%d candidates tried)"
                  % (net_old, net_new, tried))

    # CONE COPY
    # The cone of the new function and of every added register's inputs is copied from the new
    # netlist. It stops at nets of equal value in the layout that do not lie behind the point.
    behind = fanout_nets(old, cells, net_old)
    reusable = defaultdict(list)
    for net, value in old_values.items():
        if net in behind or net.startswith("clknet") or net not in old_driver:
            continue
        inst = old_driver[net][0]
        if cells[old.insts[inst][0]]["clock_gate"]:
            continue
        reusable[value].append(net)
    port_nets = {port: net for port, net in old.inputs.items()}

    mapping = {}        # new net -> layout net name, existing or created
    created_nets = []
    created_cells = []  # (name, master, {pin: net})
    added_registers = []
    counter = [0]

    def new_name(kind):
        counter[0] += 1
        return "%s%s%d" % (args.prefix, kind, counter[0])

    def map_net(net):
        if net in mapping:
            return mapping[net]
        if net in new.inputs:
            mapping[net] = port_nets[net]
            return mapping[net]
        value = new_values.get(net)
        inst = new_driver[net][0] if net in new_driver else None
        master = new.insts[inst][0] if inst else None
        is_register = master is not None and cells[master]["sequential"] and not cells[master]["clock_gate"]
        if is_register and register_key(inst) in old_registers:
            old_inst = old_registers[register_key(inst)]
            pin = new_driver[net][1]
            mapping[net] = old.insts[old_inst][1][pin]
            return mapping[net]
        if not is_register and value in reusable and net != net_new:
            choices = reusable[value]
            mapping[net] = min(choices, key=lambda n: (cells[old.insts[old_driver[n][0]][0]]["functions"].get(old_driver[n][1], "") == "A", n))
            return mapping[net]
        if inst is None:
            raise SystemExit("eco_patch: net %s of the new netlist has no driver and no match" % net)
        name = new_name("net")
        mapping[net] = name
        created_nets.append(name)
        pins_new = new.insts[inst][1]
        if is_register:
            added_registers.append((plain(inst), master, pins_new))
            return name
        connections = {}
        for pin, pin_net in pins_new.items():
            if cells[master]["pins"].get(pin) == "output":
                connections[pin] = name if pin_net == net else None
            else:
                connections[pin] = map_net(pin_net)
        created_cells.append((new_name("cell"), master, connections))
        return name

    patched = map_net(net_new)
    register_connections = []
    for inst, master, pins_new in list(added_registers):
        connections = {}
        for pin, pin_net in pins_new.items():
            if pin == "CLK":
                connections[pin] = None  # the stage joins the clock tree
            elif cells[master]["pins"].get(pin) == "output":
                connections[pin] = map_net(pin_net)
            else:
                connections[pin] = map_net(pin_net)
        clock = pins_new.get("CLK")
        family = master[:4]
        peers = sorted(old_registers[register_key(name)] for name, (other, pins) in new.insts.items()
                       if pins.get("CLK") == clock and register_key(name) in old_registers
                       and other[:4] == family and not cells[other]["clock_gate"])
        if not peers:
            raise SystemExit("eco_patch: no register of the layout shares the clock of " + inst)
        edge = "fall" if re.match(r"DFFL", master) else "rise"
        register_connections.append((inst, master, connections, (peers, plain(clock), edge)))

    # DEAD GATES
    # After the point's loads move, its driver and whatever fed only it are swept
    moved = [(inst, pin) for inst, pin in old_loads.get(net_old, [])]
    loads = {net: list(entries) for net, entries in old_loads.items()}
    loads[net_old] = []
    for name, master, connections in created_cells:
        for pin, net in connections.items():
            if net is not None and cells[master]["pins"].get(pin) != "output":
                loads.setdefault(net, []).append((name, pin))
    for inst, master, connections, clock in register_connections:
        for pin, net in connections.items():
            if net is not None and cells[master]["pins"].get(pin) != "output":
                loads.setdefault(net, []).append((inst, pin))
    output_nets = set(old.outputs.values())
    removed = []
    queue = [old_driver[net_old][0]]
    while queue:
        inst = queue.pop()
        if inst in removed:
            continue
        master, pins = old.insts[inst]
        if cells[master]["sequential"] or cells[master]["clock_gate"]:
            continue
        outs = [net for pin, net in pins.items() if cells[master]["pins"].get(pin) == "output"]
        if any(loads.get(net) or net in output_nets for net in outs):
            continue
        removed.append(inst)
        for pin, net in pins.items():
            if cells[master]["pins"].get(pin) != "output":
                loads[net] = [entry for entry in loads.get(net, []) if entry[0] != inst]
                if net in old_driver:
                    queue.append(old_driver[net][0])

    # CHECK
    # The patched layout netlist is simulated on fresh patterns against the new netlist
    patched_netlist = Netlist()
    patched_netlist.inputs = dict(old.inputs)
    patched_netlist.outputs = dict(old.outputs)
    for name, (master, pins) in old.insts.items():
        if name in removed:
            continue
        pins = dict(pins)
        patched_netlist.insts[name] = [master, pins]
    for inst, pin in moved:
        if inst in patched_netlist.insts:
            patched_netlist.insts[inst][1][pin] = patched
    for name, master, connections in created_cells:
        patched_netlist.insts[name] = [master, {pin: net for pin, net in connections.items() if net is not None}]
    for inst, master, connections, clock in register_connections:
        pins = {pin: net for pin, net in connections.items() if net is not None}
        pins["CLK"] = "clock_of_" + inst
        patched_netlist.insts[inst] = [master, pins]
    random.seed(args.seed + 1)
    fresh = {}
    check_old = Simulator(patched_netlist, cells, fresh, mask).run()
    check_new = Simulator(new, cells, fresh, mask).run()
    patched_ends = endpoints(patched_netlist, cells)
    differing = sorted(end for end in new_ends
                       if end not in patched_ends or check_old[patched_ends[end]] != check_new[new_ends[end]])
    report.append("Check on %d fresh patterns: %d of %d endpoints differ%s"
                  % (PATTERNS, len(differing), len(new_ends), (": " + ", ".join(differing[:5])) if differing else ""))
    if differing:
        with open(args.report, "w") as stream:
            stream.write("\n".join(report) + "\n")
        raise SystemExit("eco_patch: the patched layout netlist differs from the new netlist")

    # SUMMARY
    masters = defaultdict(int)
    for name, master, connections in created_cells:
        masters[master] += 1
    report.append("Cells added: %d gates and %d registers" % (len(created_cells), len(register_connections)))
    for master, count in sorted(masters.items()):
        report.append("  %-24s %d" % (master, count))
    for inst, master, connections, clock in register_connections:
        report.append("  register %s (%s in synthesis, on %s %s as %d registers of the layout)"
                      % (inst, master, clock[1], clock[2], len(clock[0])))
    report.append("Loads moved onto the new function: %d" % len(moved))
    report.append("Cells removed as dead: %d (%s)" % (len(removed), ", ".join(
        "%s %s" % (name, old.insts[name][0]) for name in removed)))
    with open(args.report, "w") as stream:
        stream.write("\n".join(report) + "\n")

    # TCL
    lines = ["# Generated by flow/eco_patch.py from %s and %s" % (args.layout, args.synth)]
    lines.append("set eco_nets {}")
    for name in created_nets:
        lines.append("dict set eco_nets %s [odb::dbNet_create $block %s]" % (name, name))
    lines.append("set eco_cells {}")
    for name, master, connections in created_cells:
        lines.append("set inst [odb::dbInst_create $block [$db findMaster %s] %s]" % (master, name))
        lines.append("lappend eco_cells $inst")
        for pin, net in sorted(connections.items()):
            if net is None:
                continue
            if net in created_nets:
                lines.append("[$inst findITerm %s] connect [dict get $eco_nets %s]" % (pin, net))
            else:
                lines.append("[$inst findITerm %s] connect [$block findNet %s]" % (pin, tcl_word(net)))
    lines.append("set eco_registers {}")
    for inst, master, connections, clock in register_connections:
        lines.append("set inst [odb::dbInst_create $block [$db findMaster [scan_twin %s]] %s]" % (master, tcl_word(inst)))
        peers, clock_net, edge = clock
        lines.append("lappend eco_registers [list $inst {%s} %s %s]"
                     % (" ".join(tcl_word(name) for name in peers), tcl_word(clock_net), edge))
        for pin, net in sorted(connections.items()):
            if net is None:
                continue
            target = "[dict get $eco_nets %s]" % net if net in created_nets else "[$block findNet %s]" % tcl_word(net)
            lines.append("[$inst findITerm %s] connect %s" % (pin, target))
    lines.append("set eco_point %s" % tcl_word(net_old))
    for inst, pin in moved:
        lines.append("set iterm [[$block findInst %s] findITerm %s]" % (tcl_word(inst), pin))
        lines.append("$iterm disconnect")
        lines.append("$iterm connect [dict get $eco_nets %s]" % patched)
    lines.append("set eco_removed {}")
    for name in removed:
        lines.append("lappend eco_removed %s" % tcl_word(name))
    with open(args.tcl, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(report))


if __name__ == "__main__":
    main()
