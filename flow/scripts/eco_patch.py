#!/usr/bin/env python3
"""Functional ECO patch from a changed synthesis onto a routed netlist."""

import argparse
import glob
import gzip
import math
import random
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(20000)

WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1

FLOP_PREFIXES = ("DFFHQN", "SDFH")
GATE_PREFIX = "ICG"
TIE_VALUES = {"TIELO": 0, "TIEHI": MASK}


def log(message):
    print("eco_patch: " + message, flush=True)


def fail(message):
    print("eco_patch: ERROR " + message, flush=True)
    sys.exit(1)


def canonical(name):
    return name.replace("\\", "")


def register_key(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", canonical(name))


def family(master):
    match = re.match(r"^([A-Z0-9]+?)x[0-9p]+f?_ASAP7_75t_([RLS]+)$", master)
    return match.group(1) if match else master


def random_word(*key):
    return random.Random("|".join(key)).getrandbits(WIDTH)


# Cell functions
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                line = line.strip()
                match = re.match(r"^cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}})
                    pin = None
                    continue
                match = re.match(r"^(?:pin|bus)\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match and cell is not None:
                    pin = match.group(1)
                    continue
                match = re.match(r"^direction\s*:\s*\"?(\w+)", line)
                if match and cell is not None and pin is not None:
                    if match.group(1) == "input":
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = re.match(r'^function\s*:\s*"(.*)"', line)
                if match and cell is not None and pin is not None:
                    cell["outputs"][pin] = match.group(1)
    for name, cell in cells.items():
        cell["inputs"] = list(dict.fromkeys(cell["inputs"]))
        cell["compiled"] = {}
        for pin, function in cell["outputs"].items():
            if function is None:
                continue
            expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
            arguments = ",".join(cell["inputs"])
            if re.search(r"\bI[A-Z]+\b", expression) and not all(
                    word in cell["inputs"] for word in re.findall(r"[A-Za-z_]\w*", expression)):
                continue
            cell["compiled"][pin] = eval("lambda %s: %s" % (arguments, expression))
    return cells


def kind_of(master, cells):
    if master.startswith(FLOP_PREFIXES):
        return "flop"
    if master.startswith(GATE_PREFIX):
        return "gate"
    for prefix in TIE_VALUES:
        if master.startswith(prefix):
            return "tie"
    cell = cells.get(master)
    if cell is None:
        return "macro"
    if not cell["outputs"]:
        return "physical"
    if all(pin in cell["compiled"] for pin in cell["outputs"]):
        return "logic"
    return "macro"


class Netlist:
    def __init__(self, cells):
        self.cells = cells
        self.insts = {}
        self.ports = {}
        self.loads = defaultdict(set)
        self.driver = {}
        self.location = {}
        self.status = {}

    def add_inst(self, name, master, pins):
        self.insts[name] = {"master": master, "pins": {}}
        for pin, net in pins.items():
            self.connect(name, pin, net)

    def is_output(self, name, pin):
        master = self.insts[name]["master"]
        cell = self.cells.get(master)
        if cell is None:
            fail("no Liberty for %s" % master)
        return pin in cell["outputs"] or re.sub(r"\[\d+\]$", "", pin) in cell["outputs"]

    def connect(self, name, pin, net):
        self.disconnect(name, pin)
        if net is None:
            return
        self.insts[name]["pins"][pin] = net
        if self.is_output(name, pin):
            self.driver[net] = (name, pin)
        else:
            self.loads[net].add((name, pin))

    def disconnect(self, name, pin):
        net = self.insts[name]["pins"].pop(pin, None)
        if net is None:
            return
        if self.driver.get(net) == (name, pin):
            del self.driver[net]
        self.loads[net].discard((name, pin))

    def remove_inst(self, name):
        for pin in list(self.insts[name]["pins"]):
            self.disconnect(name, pin)
        del self.insts[name]

    def kind(self, name):
        return kind_of(self.insts[name]["master"], self.cells)


def read_dump(path, cells):
    netlist = Netlist(cells)
    pending = []
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "I":
                name, master, x, y, status, touch = fields[1:7]
                netlist.insts[name] = {"master": master, "pins": {}}
                netlist.location[name] = (float(x), float(y))
                netlist.status[name] = (status, touch == "1")
            elif fields[0] == "P":
                pending.append(fields[1:4])
            elif fields[0] == "T":
                port, direction, net = fields[1:4]
                netlist.ports[port] = (direction, net)
    for name, pin, net in pending:
        netlist.connect(name, pin, net)
    return netlist


def read_verilog(path, cells):
    netlist = Netlist(cells)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"\(\*.*?\*\)", "", text)
    text = re.sub(r"//[^\n]*", "", text)
    tokens = re.finditer(r"(\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+|\d+|[(){}\[\],;.=:])", text)

    def name_of(token):
        return canonical(token.strip())

    items = [token.group(0) for token in tokens]
    position = 0
    aliases = []
    widths = {}
    while position < len(items):
        word = items[position]
        if word in ("input", "output", "inout"):
            position += 1
            width = None
            if items[position] == "[":
                high = int(items[position + 1])
                low = int(items[position + 3])
                width = (high, low)
                position += 5
            while items[position] != ";":
                if items[position] != ",":
                    port = name_of(items[position])
                    if width:
                        for bit in range(min(width), max(width) + 1):
                            netlist.ports["%s[%d]" % (port, bit)] = (word, "%s[%d]" % (port, bit))
                    else:
                        netlist.ports[port] = (word, port)
                position += 1
            position += 1
        elif word == "wire":
            while items[position] != ";":
                position += 1
            position += 1
        elif word == "assign":
            target = items[position + 1]
            position += 2
            if items[position] == "[":
                target += "[" + items[position + 1] + "]"
                position += 3
            source = items[position + 1]
            position += 2
            if items[position] == "[":
                source += "[" + items[position + 1] + "]"
                position += 3
            aliases.append((name_of(target), name_of(source)))
            while items[position] != ";":
                position += 1
            position += 1
        elif word in ("module", "endmodule"):
            while position < len(items) and items[position] not in (";",) and word == "module":
                position += 1
            position += 1
        elif word in cells or word.endswith(("ASAP7_75t_R", "ASAP7_75t_L", "ASAP7_75t_SL")) or word.startswith("fakeram"):
            master = word
            inst = name_of(items[position + 1])
            position += 3
            pins = {}
            while items[position] != ")":
                if items[position] == ".":
                    pin = items[position + 1]
                    position += 3
                    net = None
                    if items[position] == "{":
                        bits = []
                        position += 1
                        while items[position] != "}":
                            if items[position] != ",":
                                bit = constant_net(netlist, items[position]) or name_of(items[position])
                                position += 1
                                if items[position] == "[":
                                    bit += "[" + items[position + 1] + "]"
                                    position += 3
                                bits.append(bit)
                            else:
                                position += 1
                        position += 1
                        for index, bit in enumerate(bits):
                            pins["%s[%d]" % (pin, len(bits) - 1 - index)] = bit
                        pin = None
                    elif items[position] != ")":
                        net = constant_net(netlist, items[position]) or name_of(items[position])
                        position += 1
                        if items[position] == "[":
                            net += "[" + items[position + 1] + "]"
                            position += 3
                    if pin is not None:
                        pins[pin] = net
                    position += 1
                    if items[position] == ",":
                        position += 1
                else:
                    position += 1
            position += 2
            netlist.add_inst(inst, master, {pin: net for pin, net in pins.items() if net is not None})
        else:
            position += 1
    # Resolve assigns by renaming loads onto the source net
    for target, source in aliases:
        if re.match(r"^\d+'b", source):
            constant = "const_" + source[-1]
            netlist.driver[constant] = ("CONST", source[-1])
            source = constant
        for name, pin in list(netlist.loads.get(target, ())):
            netlist.connect(name, pin, source)
        port = netlist.ports.get(target)
        if port:
            netlist.ports[target] = (port[0], source)
    return netlist


def constant_net(netlist, token):
    match = re.match(r"^\d+'b([01])$", token)
    if not match:
        return None
    net = "const_" + match.group(1)
    netlist.driver[net] = ("CONST", match.group(1))
    return net


# Simulation
class Simulation:
    def __init__(self, netlist, forced, scan_net=None):
        self.netlist = netlist
        self.values = {}
        self.depth = {}
        netlist_insts = netlist.insts
        values = self.values
        for port, (direction, net) in netlist.ports.items():
            if direction == "input":
                values[net] = 0 if port == "scan_en" else random_word("port", port)
                self.depth[net] = 0
        if scan_net:
            values[scan_net] = 0
        for net, (name, pin) in netlist.driver.items():
            if name == "CONST":
                values[net] = MASK if pin == "1" else 0
                self.depth[net] = 0
        order = []
        waiting = {}
        ready = []
        for name, inst in netlist_insts.items():
            kind = netlist.kind(name)
            if kind == "flop":
                key = register_key(name)
                net = inst["pins"].get("QN")
                if net is not None:
                    values[net] = forced.get(key, random_word("reg", key))
                    self.depth[net] = 0
            elif kind == "macro":
                for pin, net in inst["pins"].items():
                    if netlist.is_output(name, pin):
                        values[net] = random_word("macro", canonical(name), pin)
                        self.depth[net] = 0
            elif kind == "gate":
                net = inst["pins"].get("GCLK")
                if net is not None:
                    values[net] = random_word("clock", name)
                    self.depth[net] = 0
            elif kind == "tie":
                for pin, net in inst["pins"].items():
                    values[net] = TIE_VALUES[inst["master"][:5]]
                    self.depth[net] = 0
            elif kind == "logic":
                order.append(name)
        for name in order:
            inputs = [net for pin, net in netlist_insts[name]["pins"].items()
                      if not netlist.is_output(name, pin)]
            count = sum(1 for net in set(inputs) if net not in values and net in netlist.driver
                        and netlist.driver[net][0] in netlist_insts
                        and netlist.kind(netlist.driver[net][0]) == "logic")
            waiting[name] = count
            if count == 0:
                ready.append(name)
        done = 0
        while ready:
            name = ready.pop()
            done += 1
            inst = netlist_insts[name]
            cell = netlist.cells[inst["master"]]
            arguments = [values.get(inst["pins"].get(pin), 0) for pin in cell["inputs"]]
            level = 1 + max([self.depth.get(inst["pins"].get(pin), 0) for pin in cell["inputs"]] or [0])
            for pin, function in cell["compiled"].items():
                net = inst["pins"].get(pin)
                if net is None:
                    continue
                values[net] = function(*arguments) & MASK
                self.depth[net] = level
                for load, load_pin in netlist.loads.get(net, ()):
                    if load in waiting:
                        waiting[load] -= 1
                        if waiting[load] == 0:
                            ready.append(load)
        if done != len(order):
            fail("combinational loop or unresolved inputs: %d of %d cells evaluated" % (done, len(order)))

    def value(self, net):
        if net is None:
            return 0
        return self.values.get(net, 0)


def clock_source(netlist, net):
    """Follow a clock net back through buffers to a clock gate or a port."""
    seen = 0
    while net is not None and seen < 64:
        seen += 1
        source = netlist.driver.get(net)
        if source is None:
            return ("port", net)
        name, pin = source
        if name == "CONST":
            return ("const", net)
        kind = netlist.kind(name)
        if kind == "gate":
            return ("gate", name)
        if kind != "logic":
            return ("other", name)
        inputs = [n for p, n in netlist.insts[name]["pins"].items() if not netlist.is_output(name, p)]
        if len(inputs) != 1:
            return ("other", name)
        net = inputs[0]
    return ("other", net)


def clock_network(netlist):
    nets = set()
    for name, inst in netlist.insts.items():
        if netlist.kind(name) not in ("flop", "gate", "macro"):
            continue
        pin = "CLK" if "CLK" in inst["pins"] else ("clk" if "clk" in inst["pins"] else None)
        if pin is None:
            continue
        net = inst["pins"][pin]
        while net is not None and net not in nets:
            nets.add(net)
            source = netlist.driver.get(net)
            if source is None or source[0] == "CONST":
                break
            driver = source[0]
            if netlist.kind(driver) == "gate":
                net = netlist.insts[driver]["pins"].get("CLK")
                continue
            if netlist.kind(driver) != "logic":
                break
            inputs = [n for p, n in netlist.insts[driver]["pins"].items() if not netlist.is_output(driver, p)]
            if len(inputs) != 1:
                break
            net = inputs[0]
    return nets


class Patch:
    def __init__(self, a, b, spare_prefix, scan_net_name):
        self.a = a
        self.b = b
        self.spare_prefix = spare_prefix
        self.commands = []
        self.new_insts = []
        self.new_nets = set()
        self.counter = 0
        self.realized = {}
        self.flop_of = {}
        self.scan_net = scan_net_name
        self.clock_nets_a = clock_network(a)

    def unique(self, stem):
        self.counter += 1
        return "revb_%s_%d" % (stem, self.counter)

    def new_net(self):
        net = self.unique("net")
        self.new_nets.add(net)
        return net

    def add_inst(self, master, pins, stem="cell"):
        name = self.unique(stem)
        self.a.add_inst(name, master, pins)
        self.a.status[name] = ("NEW", False)
        self.new_insts.append(name)
        return name

    # Index every usable net of A by its value
    def index(self, simulation):
        table = defaultdict(list)
        port_nets = {net for direction, net in self.a.ports.values()}
        for net, value in simulation.values.items():
            if value == 0 or value == MASK or net in self.clock_nets_a:
                continue
            source = self.a.driver.get(net)
            if source is None:
                if net not in port_nets:
                    continue
            elif source[0] != "CONST" and source[0].startswith(self.spare_prefix):
                continue
            table[value].append(net)
        for nets in table.values():
            nets.sort(key=lambda net: (simulation.depth.get(net, 0), net))
        self.blocked = set()
        return dict(table)

    def pick(self, table, value):
        for net in table.get(value, ()):
            if net not in self.blocked:
                return net
        return None

    def realize(self, net_b, sim_b, table):
        """Return a net of A that carries the function of a net of B."""
        if net_b in self.realized:
            return self.realized[net_b]
        value = sim_b.value(net_b)
        source = self.b.driver.get(net_b)
        if source is not None and source[0] != "CONST" and self.b.kind(source[0]) == "flop":
            key = register_key(source[0])
            if key in self.flop_of:
                result = self.flop_of[key]
                self.realized[net_b] = result
                return result
        result = self.pick(table, value)
        if result is not None:
            self.realized[net_b] = result
            return result
        if source is None:
            fail("B net %s has no driver and no match" % net_b)
        name, pin = source
        if name == "CONST" or self.b.kind(name) == "tie":
            master = "TIEHIx1_ASAP7_75t_R" if value == MASK else "TIELOx1_ASAP7_75t_R"
            out = self.new_net()
            self.add_inst(master, {"H" if value == MASK else "L": out}, "tie")
            self.realized[net_b] = out
            return out
        if self.b.kind(name) != "logic":
            fail("B net %s comes from %s (%s), which A lacks" % (net_b, name, self.b.kind(name)))
        inst = self.b.insts[name]
        pins = {}
        for input_pin, input_net in inst["pins"].items():
            if self.b.is_output(name, input_pin):
                continue
            pins[input_pin] = self.realize(input_net, sim_b, table)
        out = self.new_net()
        pins[pin] = out
        self.add_inst(inst["master"], pins)
        self.realized[net_b] = out
        return out


def endpoints(netlist, simulation):
    """Endpoint pins by key, each with its net and its care mask."""
    result = {}
    for port, (direction, net) in netlist.ports.items():
        if direction == "output":
            result[("port", port)] = (None, None, net, MASK)
    for name, inst in netlist.insts.items():
        kind = netlist.kind(name)
        if kind == "flop":
            key = register_key(name)
            enable = MASK
            source = clock_source(netlist, inst["pins"].get("CLK"))
            if source[0] == "gate":
                gate = netlist.insts[source[1]]["pins"]
                enable = (simulation.value(gate.get("ENA")) | simulation.value(gate.get("SE"))) & MASK
            result[("reg", key)] = (name, "D", inst["pins"].get("D"), enable)
        elif kind == "macro":
            for pin, net in inst["pins"].items():
                if not netlist.is_output(name, pin) and pin.lower() not in ("clk", "clk_i"):
                    result[("macro", canonical(name), pin)] = (name, pin, net, MASK)
    return result


def next_states(netlist, simulation, inserted_ports):
    """Next state of every register, and the value of every other endpoint."""
    result = {}
    for key, (name, pin, net, care) in endpoints(netlist, simulation).items():
        if key[0] == "port" and key[1].startswith(inserted_ports):
            continue
        value = simulation.value(net)
        if key[0] == "reg":
            held = ~simulation.value(netlist.insts[name]["pins"].get("QN")) & MASK
            value = (care & value) | (~care & held & MASK)
        result[key] = value
    return result


def check_only(a, b, scan_net, inserted_ports):
    sim_a = Simulation(a, {}, scan_net)
    sim_b = Simulation(b, {})
    states_a = next_states(a, sim_a, inserted_ports)
    states_b = next_states(b, sim_b, inserted_ports)
    missing = sorted(set(states_b) - set(states_a))
    wrong = sorted(key for key in states_b if key in states_a and states_a[key] != states_b[key])
    for key in missing[:10]:
        log("missing in the routed netlist: %s" % (key,))
    for key in wrong[:10]:
        log("differs: %s" % (key,))
    log("%d endpoints compared over %d random states: %d missing, %d differ" %
        (len(states_b), WIDTH, len(missing), len(wrong)))
    if missing or wrong:
        print("eco_patch: check FAIL", flush=True)
        sys.exit(1)
    print("eco_patch: check PASS", flush=True)


def gate_members(netlist):
    members = defaultdict(set)
    for name, inst in netlist.insts.items():
        if netlist.kind(name) == "flop":
            source = clock_source(netlist, inst["pins"].get("CLK"))
            if source[0] == "gate":
                members[source[1]].add(register_key(name))
    return members


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--routed", required=True)
    parser.add_argument("--synth", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl")
    parser.add_argument("--report")
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--spares", default="spare_")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--spare-radius", type=float, default=30.0)
    parser.add_argument("--rounds", type=int, default=6)
    parser.add_argument("--inserted-ports", default="scan_out")
    arguments = parser.parse_args()

    paths = []
    for pattern in arguments.liberty:
        paths.extend(sorted(glob.glob(pattern)))
    cells = read_liberty(paths)
    log("read %d cells from %d Liberty files" % (len(cells), len(paths)))

    a = read_dump(arguments.routed, cells)
    b = read_verilog(arguments.synth, cells)
    log("routed netlist: %d instances; changed synthesis: %d instances" % (len(a.insts), len(b.insts)))

    for inst in list(a.insts.values()) + list(b.insts.values()):
        if inst["master"] not in cells and not inst["pins"]:
            cells[inst["master"]] = {"inputs": [], "outputs": {}, "compiled": {}}
    unknown = sorted({i["master"] for i in list(a.insts.values()) + list(b.insts.values())
                      if i["master"] not in cells})
    if unknown:
        fail("masters without Liberty: %s" % " ".join(unknown[:10]))

    scan_net = a.ports.get(arguments.scan_enable, (None, None))[1]
    if arguments.check:
        check_only(a, b, scan_net, arguments.inserted_ports)
        return
    flops_a = {register_key(n): n for n in a.insts if a.kind(n) == "flop"}
    flops_b = {register_key(n): n for n in b.insts if b.kind(n) == "flop"}
    new_keys = sorted(set(flops_b) - set(flops_a))
    gone_keys = sorted(k for k in set(flops_a) - set(flops_b) if not k.startswith(arguments.spares))
    log("new registers: %d (%s)" % (len(new_keys), " ".join(new_keys)))
    if gone_keys:
        log("registers only in the routed netlist: %d (%s)" % (len(gone_keys), " ".join(gone_keys[:20])))

    # Simulate both, and B again with its new registers at zero
    sim_a = Simulation(a, {}, scan_net)
    sim_b = Simulation(b, {})
    sim_n = Simulation(b, {key: MASK for key in new_keys})
    ends_b = endpoints(b, sim_b)
    ends_n = endpoints(b, sim_n)

    macros_a = {canonical(n) for n in a.insts if a.kind(n) == "macro"}
    macros_b = {canonical(n) for n in b.insts if b.kind(n) == "macro"}
    if macros_a != macros_b:
        fail("macros differ: %s" % " ".join(sorted(macros_a ^ macros_b)[:10]))

    # Pair each clock gate of B with the gate of A over the same registers
    members_a = gate_members(a)
    members_b = gate_members(b)
    gate_of_a = {frozenset(v): k for k, v in members_a.items()}
    gate_pairs = {}
    for gate_b, regs in members_b.items():
        known = frozenset(r for r in regs if r in flops_a)
        if not known:
            continue
        gate_a = gate_of_a.get(known)
        if gate_a is None:
            fail("clock gate %s of the synthesis gates %d registers that no routed gate holds alone (%s)"
                 % (gate_b, len(regs), " ".join(sorted(regs)[:4])))
        gate_pairs[gate_b] = gate_a

    patch = Patch(a, b, arguments.spares, scan_net)
    port_nets_a = {net for direction, net in a.ports.values()}
    used_before = set()
    for name, inst in a.insts.items():
        for pin, net in inst["pins"].items():
            if a.is_output(name, pin) and (a.loads.get(net) or net in port_nets_a):
                used_before.add(name)

    def check(sim_now):
        ends_a = endpoints(a, sim_now)
        wrong = []
        for key, (name, pin, net_b, care) in ends_b.items():
            if key[0] == "reg" and key[1] in new_keys:
                continue
            if key[0] == "port" and key[1].startswith(arguments.inserted_ports):
                continue
            if key not in ends_a:
                fail("endpoint %s is missing in the routed netlist" % (key,))
            net_a = ends_a[key][2]
            if (sim_now.value(net_a) ^ sim_b.value(net_b)) & care:
                wrong.append(key)
        for gate_b, gate_a in gate_pairs.items():
            enable_b = sim_b.value(b.insts[gate_b]["pins"].get("ENA"))
            enable_a = sim_now.value(a.insts[gate_a]["pins"].get("ENA"))
            if enable_a != enable_b:
                wrong.append(("gate", gate_b))
        return ends_a, wrong

    ends_a, wrong = check(sim_a)
    log("endpoints: %d; changed: %d" % (len(ends_a), len(wrong)))
    neutral_wrong = [k for k in wrong if k[0] != "gate" and
                     sim_a.value(ends_a[k][2]) & ends_n[k][3] != sim_n.value(ends_n[k][2]) & ends_n[k][3]]
    log("endpoints that differ with the new registers at zero: %d" % len(neutral_wrong))

    # Create the new registers first, so that their outputs can be used
    new_flops = {}
    for key in new_keys:
        name_b = flops_b[key]
        out = patch.new_net()
        name = canonical(name_b)
        a.add_inst(name, "SDFHx1_ASAP7_75t_R", {"QN": out})
        a.status[name] = ("NEW", False)
        a.insts[name]["register"] = name
        patch.new_insts.append(name)
        patch.flop_of[key] = out
        new_flops[key] = name

    def simulate():
        return Simulation(a, {}, scan_net)

    # Substitute changed nets for their routed counterparts, then check again
    substituted = 0
    for round_number in range(arguments.rounds):
        sim_now = simulate()
        ends_a, wrong = check(sim_now)
        log("round %d: %d endpoints differ" % (round_number, len(wrong)))
        if not wrong:
            break
        table = patch.index(sim_now)
        patch.realized = {k: v for k, v in patch.realized.items() if v in patch.flop_of.values()}
        # Walk the cones of the wrong endpoints in B and collect the first changed nets
        frontier = set()
        seen = set()
        stack = []
        for key in wrong:
            if key[0] == "gate":
                stack.append(b.insts[key[1]]["pins"].get("ENA"))
            else:
                stack.append(ends_b[key][2])
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if sim_b.value(net) in table:
                continue
            source = b.driver.get(net)
            if source is None or source[0] == "CONST" or b.kind(source[0]) != "logic":
                continue
            inputs = [n for p, n in b.insts[source[0]]["pins"].items() if not b.is_output(source[0], p)]
            if all(sim_b.value(n) in table or (b.driver.get(n) and b.driver[n][0] != "CONST"
                                               and b.kind(b.driver[n][0]) == "flop"
                                               and register_key(b.driver[n][0]) in patch.flop_of)
                   for n in inputs):
                frontier.add(net)
            else:
                stack.extend(inputs)
        # Move forward from the first changed nets to the first ones that A has a
        # counterpart for, a net equal to them while the new registers are at zero
        def counterpart_of(net_b):
            value = sim_n.value(net_b)
            if value == 0 or value == MASK:
                return None
            net_a = patch.pick(table, value)
            if net_a is None or net_a in patch.new_nets:
                return None
            return net_a

        # A net is a good cut if it and every changed net after it have a counterpart
        changed_fanout = defaultdict(set)
        for net in seen:
            if sim_b.value(net) in table:
                continue
            for load, pin in b.loads.get(net, ()):
                if b.kind(load) != "logic":
                    continue
                for out_pin, out in b.insts[load]["pins"].items():
                    if b.is_output(load, out_pin) and out in seen and sim_b.value(out) not in table:
                        changed_fanout[net].add(out)
        good = {}

        def is_good(net):
            if net in good:
                return good[net]
            good[net] = False
            result = counterpart_of(net) is not None and all(is_good(m) for m in changed_fanout[net])
            good[net] = result
            return result

        cut = set()
        starts = set(frontier)
        for key in new_keys:
            starts.add(b.insts[flops_b[key]]["pins"]["QN"])
        queue = list(starts)
        visited = set(starts)
        while queue:
            net = queue.pop()
            if net in seen and sim_b.value(net) not in table and is_good(net):
                cut.add(net)
                continue
            for load, pin in b.loads.get(net, ()):
                if b.kind(load) != "logic":
                    continue
                for out_pin, out in b.insts[load]["pins"].items():
                    if b.is_output(load, out_pin) and out not in visited and out in seen:
                        visited.add(out)
                        if sim_b.value(out) not in table:
                            queue.append(out)

        # Substitute each net of the cut for its counterpart in A
        moved = 0
        wrong_set = set(wrong)
        reach_cache = {}

        def reaches_wrong(net_a):
            if net_a in reach_cache:
                return reach_cache[net_a]
            reach_cache[net_a] = False
            found = False
            for load, pin in a.loads.get(net_a, ()):
                kind = a.kind(load)
                if kind == "flop" and pin == "D":
                    found = found or ("reg", register_key(load)) in wrong_set
                elif kind == "macro":
                    found = found or ("macro", canonical(load), pin) in wrong_set
                elif kind == "gate" and pin == "ENA":
                    found = found or any(k[0] == "gate" and gate_pairs.get(k[1]) == load for k in wrong_set)
                elif kind == "logic":
                    for out_pin, out in a.insts[load]["pins"].items():
                        if a.is_output(load, out_pin):
                            found = found or reaches_wrong(out)
            for port, (direction, net) in a.ports.items():
                if net == net_a and direction == "output" and ("port", port) in wrong_set:
                    found = True
            reach_cache[net_a] = found
            return found

        neutral_of = defaultdict(list)
        for net, value in sim_n.values.items():
            neutral_of[value].append(net)

        no_counterpart = len(frontier - cut)
        ordered = sorted(cut, key=lambda net: (-len(a.loads.get(counterpart_of(net), ())), net))
        for net_b in ordered:
            if not wrong:
                break
            counterpart = counterpart_of(net_b)
            if counterpart is None:
                continue
            loads = []
            for load, pin in sorted(a.loads.get(counterpart, ())):
                kind = a.kind(load)
                if kind == "logic":
                    outs = [n for p, n in a.insts[load]["pins"].items() if a.is_output(load, p)]
                    states = set()
                    for out in outs:
                        for twin in neutral_of.get(sim_now.value(out), ()):
                            states.add(sim_b.value(twin) != sim_n.value(twin))
                    if states == {False}:
                        continue
                    if any(reaches_wrong(out) for out in outs):
                        loads.append((load, pin))
                elif kind in ("flop", "macro", "gate"):
                    if reaches_wrong_pin(load, pin, wrong_set, gate_pairs, a):
                        loads.append((load, pin))
            if not loads:
                continue
            # Keep the copy off every net that the moved pins reach, to avoid a loop
            pending = [load for load, pin in loads]
            while pending:
                cell = pending.pop()
                if cell not in a.insts or a.kind(cell) != "logic":
                    continue
                for out_pin, out in a.insts[cell]["pins"].items():
                    if a.is_output(cell, out_pin) and out not in patch.blocked:
                        patch.blocked.add(out)
                        pending.extend(load for load, pin in a.loads.get(out, ()))
            patch.realized = {k: v for k, v in patch.realized.items() if v not in patch.blocked}
            new = patch.realize(net_b, sim_b, table)
            for load, pin in loads:
                a.connect(load, pin, new)
                patch.commands.append(("connect", load, pin, new))
                moved += 1
            substituted += 1

            # Check again, so that later cuts serve only what is still wrong
            sim_now = simulate()
            ends_a, wrong = check(sim_now)
            wrong_set = set(wrong)
            reach_cache.clear()
            table = patch.index(sim_now)
            patch.realized = {k: v for k, v in patch.realized.items() if v in patch.flop_of.values()}
        log("round %d: %d first changed nets, cut of %d, %d substituted, %d pins moved, %d cells so far" %
            (round_number, len(frontier), len(cut), substituted, moved, len(patch.new_insts)))
        if moved == 0:
            break

    # Copy the cones of what is still wrong
    sim_now = simulate()
    ends_a, wrong = check(sim_now)
    if wrong:
        log("copying the cones of %d endpoints" % len(wrong))
        table = patch.index(sim_now)
        patch.realized = {k: v for k, v in patch.realized.items() if v in patch.flop_of.values()}
        for key in wrong:
            if key[0] == "gate":
                gate_a = gate_pairs[key[1]]
                new = patch.realize(b.insts[key[1]]["pins"]["ENA"], sim_b, table)
                a.connect(gate_a, "ENA", new)
                patch.commands.append(("connect", gate_a, "ENA", new))
            elif key[0] == "port":
                fail("output port %s changes, which the frozen pins forbid" % key[1])
            else:
                name, pin = ends_a[key][0], ends_a[key][1]
                new = patch.realize(ends_b[key][2], sim_b, table)
                a.connect(name, pin, new)
                patch.commands.append(("connect", name, pin, new))

    # Data inputs of the new registers
    table = patch.index(sim_now)
    for key in new_keys:
        name_b = flops_b[key]
        flop = new_flops[key]
        source = clock_source(b, b.insts[name_b]["pins"].get("CLK"))
        data = patch.realize(b.insts[name_b]["pins"]["D"], sim_b, table)
        if source[0] == "gate":
            enable = patch.realize(b.insts[source[1]]["pins"]["ENA"], sim_b, table)
            hold = patch.new_net()
            patch.add_inst("NOR2x1_ASAP7_75t_L", {"A": enable, "B": patch.flop_of[key], "Y": hold})
            merged = patch.new_net()
            patch.add_inst("AO21x1_ASAP7_75t_L", {"A1": enable, "A2": data, "B": hold, "Y": merged})
            data = merged
        elif source[0] != "port":
            fail("new register %s is clocked from %s" % (key, source))
        a.connect(flop, "D", data)

    log("cells after the new registers' inputs: %d" % len(patch.new_insts))

    # Final check with the new registers
    sim_now = simulate()
    ends_a, wrong = check(sim_now)
    for key in new_keys:
        name_b = flops_b[key]
        flop = new_flops[key]
        next_b = sim_b.value(b.insts[name_b]["pins"]["D"])
        source = clock_source(b, b.insts[name_b]["pins"].get("CLK"))
        if source[0] == "gate":
            enable = sim_b.value(b.insts[source[1]]["pins"]["ENA"])
            next_b = (enable & next_b) | (~enable & ~random_word("reg", key)) & MASK
        if sim_now.value(a.insts[flop]["pins"]["D"]) != next_b & MASK:
            wrong.append(("new", key))
    if wrong:
        fail("%d endpoints still differ after the patch: %s" % (len(wrong), " ".join(map(str, wrong[:8]))))
    log("every endpoint matches the changed synthesis over %d random states" % WIDTH)

    # Sweep the dead gates
    removed = []
    changed = True
    while changed:
        changed = False
        for name in list(a.insts):
            if name.startswith(arguments.spares) or a.kind(name) not in ("logic", "tie"):
                continue
            if name not in used_before and name not in patch.new_insts:
                continue
            outs = [n for p, n in a.insts[name]["pins"].items() if a.is_output(name, p)]
            used = any(a.loads.get(n) for n in outs) or any(net in outs for d, net in a.ports.values())
            if not used:
                a.remove_inst(name)
                removed.append(name)
                changed = True
    new_cells = [n for n in patch.new_insts if n in a.insts]
    log("new cells: %d; dead cells removed: %d" % (len(new_cells), len([r for r in removed if r not in patch.new_insts])))

    # Place each new cell at the middle of what it connects to
    for iteration in range(4):
        for name in new_cells:
            points = []
            for pin, net in a.insts[name]["pins"].items():
                members = list(a.loads.get(net, ()))
                if net in a.driver:
                    members.append(a.driver[net])
                for member, member_pin in members:
                    if member != name and member in a.location:
                        points.append(a.location[member])
            if points:
                a.location[name] = (sum(p[0] for p in points) / len(points),
                                    sum(p[1] for p in points) / len(points))

    # Take spares of the same function near each new cell
    spares = defaultdict(list)
    for name, inst in a.insts.items():
        if name.startswith(arguments.spares) and not name.endswith("_tie") and name in a.location:
            spares[family(inst["master"]) if a.kind(name) == "logic" else "FLOP"].append(name)
    used_spares = {}
    for name in sorted(new_cells, key=lambda n: a.kind(n) != "flop"):
        if name not in a.location:
            continue
        kind = "FLOP" if a.kind(name) == "flop" else family(a.insts[name]["master"])
        options = [s for s in spares.get(kind, []) if s not in used_spares.values()]
        if not options:
            continue
        x, y = a.location[name]
        best = min(options, key=lambda s: math.hypot(a.location[s][0] - x, a.location[s][1] - y))
        if kind == "FLOP" or math.hypot(a.location[best][0] - x, a.location[best][1] - y) <= arguments.spare_radius:
            used_spares[name] = best

    # Write the Tcl patch
    with open(arguments.tcl, "w") as out:
        out.write("# Revision B patch, written by eco_patch.py\n")
        out.write("set block [ord::get_db_block]\n")
        out.write("set db [ord::get_db]\n")
        out.write("set ::revb_new {}\nset ::revb_spares {}\nset ::revb_removed {}\nset ::revb_flops {}\n")
        for net in sorted(patch.new_nets):
            if a.driver.get(net) or a.loads.get(net):
                out.write("odb::dbNet_create $block %s\n" % tcl_word(net))
        for name in removed:
            if name in patch.new_insts:
                continue
            out.write("revb::remove %s\n" % tcl_word(name))
        for name in new_cells:
            inst = a.insts[name]
            x, y = a.location.get(name, (0.0, 0.0))
            register = inst.get("register", "")
            spare = used_spares.get(name, "")
            pins = " ".join("%s %s" % (tcl_word(p), tcl_word(n)) for p, n in sorted(inst["pins"].items()))
            if register:
                out.write("lappend ::revb_flops %s\n" % tcl_word(odb_name(register)))
            out.write("revb::place %s %s %.4f %.4f {%s} %s %s\n" % (
                tcl_word(name), inst["master"], x, y, pins, tcl_word(spare) if spare else "{}",
                tcl_word(odb_name(register)) if register else "{}"))
        for command in patch.commands:
            if command[0] == "connect":
                _, name, pin, net = command
                if name in a.insts and name not in patch.new_insts:
                    out.write("revb::connect %s %s %s\n" % (tcl_word(name), pin, tcl_word(net)))

    with open(arguments.report, "w") as out:
        out.write("new registers: %s\n" % " ".join(new_keys))
        out.write("new cells: %d\n" % len(new_cells))
        out.write("spares used: %d\n" % len(used_spares))
        out.write("cells removed: %d\n" % len([r for r in removed if r not in patch.new_insts]))
        out.write("nets substituted: %d\n" % substituted)
        for name in new_cells:
            out.write("  %s %s %s\n" % (name, a.insts[name]["master"], used_spares.get(name, "")))
    log("spares used: %d; patch in %s" % (len(used_spares), arguments.tcl))


def reaches_wrong_pin(load, pin, wrong_set, gate_pairs, a):
    kind = a.kind(load)
    if kind == "flop":
        return pin == "D" and ("reg", register_key(load)) in wrong_set
    if kind == "macro":
        return ("macro", canonical(load), pin) in wrong_set
    if kind == "gate":
        return pin == "ENA" and any(k[0] == "gate" and gate_pairs.get(k[1]) == load for k in wrong_set)
    return False


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_word(text):
    return "{" + text + "}"


if __name__ == "__main__":
    main()
