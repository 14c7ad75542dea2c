"""Maps a change onto the spare cells of a routed csi_engine, as edits of its connections.

Usage: map_change.py CHANGE DEF CHAIN_ORDER OUT LIBERTY...

OUT gets edits.txt, nets.txt (every net whose pins change), scan_chains.txt and mapping.txt. Nets of the
routed block are found by their function in a random simulation of its netlist, so that a change names
registers and functions, never the router's net names.
"""
import gzip
import hashlib
import os
import random
import re
import sys

WIDTH = 4096
MASK = (1 << WIDTH) - 1
STATE = re.compile(r"^(SDF|DFF|DHL|DLL|DLH|ICG|fakeram)")
PASS_THROUGH = re.compile(r"^(BUF|HB|INV|CKINV)")
SPARE = re.compile(r"^spare_g(\d+)_([a-z0-9]+)_(\d+)$")
KIND_PINS = {"inv": ["A"], "buf4": ["A"], "hold": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"],
             "xor2": ["A", "B"], "oai21": ["A1", "A2", "B"], "aoi22": ["A1", "A2", "B1", "B2"],
             "oai22": ["A1", "A2", "B1", "B2"]}


def fail(message):
    print("FAIL map_change: " + message)
    sys.exit(1)


def base_name(master):
    return re.sub(r"_ASAP7_75t_(L|R|SL)$", "", master)


def plain(name):
    return name.replace("\\", "")


# liberty: pin directions and output functions
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    def exclusive():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def both():
        node = single()
        while peek() not in (None, ")", "+", "|", "^"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, single())
        return node

    def single():
        token = take()
        if token == "!":
            return ("not", single())
        if token == "(":
            node = either()
            take()
            return node
        return ("pin", token)

    return either()


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        if node[1] == "1":
            return MASK
        if node[1] == "0":
            return 0
        return values[node[1]]
    if kind == "not":
        return MASK ^ evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return left & right if kind == "and" else left | right if kind == "or" else left ^ right


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = (gzip.open if path.endswith(".gz") else open)(path, "rt").read()
        starts = [match for match in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            pins = {}
            for pin in re.finditer(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 600]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", head)
                pins[pin.group(1)] = (direction.group(1) if direction else None,
                                      parse_function(function.group(1)) if function else None)
            cells[base_name(match.group(1))] = pins
    return cells


# the routed block: components and the connections of its nets
class Design:
    def __init__(self, path):
        text = open(path).read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.place = {}
        self.master = {}
        section = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
        for match in re.finditer(r"\n\s*-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)",
                                 section):
            self.master[match.group(1)] = match.group(2)
            self.place[match.group(1)] = (int(match.group(3)) / self.units, int(match.group(4)) / self.units)
        for match in re.finditer(r"\n\s*-\s+(\S+)\s+(\S+)\s*;", section):
            self.master.setdefault(match.group(1), match.group(2))
        self.pins = {}
        self.nets = {}
        self.clock_nets = set()
        self.port_nets = set()
        start = text.index("\n", text.index("\nNETS") + 1)
        section = text[start:text.index("\nEND NETS")]
        for entry in section.split(";\n"):
            if not entry.strip():
                continue
            head = entry.split("+", 1)[0]
            name = head.split()[1]
            members = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
            self.nets[name] = []
            for inst, pin in members:
                if inst == "PIN":
                    self.port_nets.add(name)
                    continue
                self.nets[name].append((inst, pin))
                self.pins[(inst, pin)] = name
            if "USE CLOCK" in entry:
                self.clock_nets.add(name)

    def connect(self, inst, pin, net):
        old = self.pins.get((inst, pin))
        if old is not None:
            self.nets[old].remove((inst, pin))
        self.nets.setdefault(net, []).append((inst, pin))
        self.pins[(inst, pin)] = net
        return old


# bit-parallel simulation with a random value for every register, port and macro output
class Simulator:
    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.values = {}
        self.driver = {}
        for (inst, pin), net in design.pins.items():
            if self.direction(inst, pin) == "output":
                self.driver[net] = (inst, pin)

    def source(self, net):
        for inst, pin in self.design.nets.get(net, []):
            if self.direction(inst, pin) == "output":
                return inst, pin
        return None

    def direction(self, inst, pin):
        pins = self.cells.get(base_name(self.design.master[inst]))
        if pins is None or pin not in pins:
            return "output" if pin in ("Y", "QN", "Q", "H", "L", "GCLK", "CON", "SN") else "input"
        return pins[pin][0]

    @staticmethod
    def random(key):
        seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "big")
        return random.Random(seed).getrandbits(WIDTH)

    def stored(self, inst):
        return self.random("state:" + plain(inst))

    def net(self, name):
        if name in self.values:
            return self.values[name]
        stack = [name]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.values[current] = self.random("net:" + current)
                stack.pop()
                continue
            inst, pin = source
            master = base_name(self.design.master[inst])
            if STATE.match(master) or master not in self.cells:
                value = self.stored(inst)
                self.values[current] = MASK ^ value if pin == "QN" else value
                stack.pop()
                continue
            inputs = {}
            missing = []
            for other, direction in self.cells[master].items():
                if direction[0] != "input":
                    continue
                net = self.design.pins.get((inst, other))
                if net is None:
                    inputs[other] = 0
                elif net in self.values:
                    inputs[other] = self.values[net]
                else:
                    missing.append(net)
            if missing:
                stack.extend(missing)
                continue
            self.values[current] = evaluate(self.cells[master][pin][1], inputs)
            stack.pop()
        return self.values[name]

    def cone_pins(self, net):
        pins, seen, todo = [], set(), [net]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            source = self.driver.get(current)
            if source is None:
                continue
            inst = source[0]
            master = base_name(self.design.master[inst])
            if STATE.match(master) or master not in self.cells:
                continue
            for pin, direction in self.cells[master].items():
                if direction[0] == "input" and (inst, pin) in self.design.pins:
                    pins.append((inst, pin))
                    todo.append(self.design.pins[(inst, pin)])
        return pins


class Signal:
    def __init__(self, value):
        self.value = value

    def __and__(self, other):
        return Signal(self.value & other.value)

    def __or__(self, other):
        return Signal(self.value | other.value)

    def __xor__(self, other):
        return Signal(self.value ^ other.value)

    def __invert__(self):
        return Signal(MASK ^ self.value)


def equal(bus, number):
    result = MASK
    for index, bit in enumerate(bus):
        result &= bit.value if (number >> index) & 1 else MASK ^ bit.value
    return Signal(result)


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def main():
    change_path, def_path, order_path, out = sys.argv[1:5]
    cells = read_liberty(sys.argv[5:])
    design = Design(def_path)
    simulator = Simulator(design, cells)
    by_plain = {plain(name): name for name in design.master}

    def instance(rtl):
        if rtl in by_plain:
            return by_plain[rtl]
        for name in by_plain:
            if name.startswith(rtl + "$"):
                return by_plain[name]
        fail(f"no instance of {rtl}")

    # the change, line by line
    prefix = ""
    registers, functions, flops, gates, connects, ties, expects = {}, {}, [], [], [], [], []
    for number, line in enumerate(open(change_path), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        keyword = words[0]
        options = dict(word.split("=", 1) for word in words if "=" in word and not word.startswith("="))
        if keyword == "prefix":
            prefix = words[1]
        elif keyword == "register":
            bus = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", words[2])
            if bus:
                low, high = int(bus.group(3)), int(bus.group(2))
                registers[words[1]] = [f"{bus.group(1)}[{bit}]" for bit in range(low, high + 1)]
            else:
                registers[words[1]] = words[2]
        elif keyword == "net":
            functions[words[1]] = line.split("=", 1)[1].strip()
        elif keyword == "flop":
            flops.append(dict(alias=words[1], name=words[2], **options))
        elif keyword == "gate":
            inputs = [word for word in words[4:] if "=" not in word]
            gates.append(dict(kind=words[1], output=words[2], inputs=inputs, near=options.get("near")))
        elif keyword == "connect":
            connects.append((words[1], words[2], words[4]))
        elif keyword == "tie":
            ties.append((words[1], words[2], words[3]))
        elif keyword == "expect":
            expects.append((words[1], line.split("=", 1)[1].strip()))
        else:
            fail(f"{change_path}:{number}: unknown line: {line}")

    environment = {"equal": equal}
    for alias, rtl in registers.items():
        if isinstance(rtl, list):
            environment[alias] = [Signal(simulator.stored(instance(bit))) for bit in rtl]
        else:
            environment[alias] = Signal(simulator.stored(instance(rtl)))

    # copies of each net by function, among all nets but clocks, ports and the spares' own
    candidates = {}
    wanted = {}
    for name, text in functions.items():
        pin = re.fullmatch(r"pin\s+(\S+)\s+(\S+)", text)
        if pin:
            net = design.pins.get((instance(pin.group(1)), pin.group(2)))
            if net is None:
                fail(f"{pin.group(1)}/{pin.group(2)} is not connected")
            candidates[name] = [net]
        else:
            wanted.setdefault(eval(text, environment).value, []).append(name)
            candidates[name] = []
    for net in design.nets:
        if net in design.clock_nets or net in design.port_nets or net.startswith("spare_g"):
            continue
        value = simulator.net(net)
        for name in wanted.get(value, []):
            candidates[name].append(net)
    for name, nets in candidates.items():
        if not nets:
            fail(f"no net of the routed block is {name} = {functions[name]}")

    def net_place(net):
        return [design.place[inst] for inst, _ in design.nets.get(net, []) if inst in design.place]

    def nearest_copy(name, where):
        def cost(net):
            places = net_place(net)
            return min(distance(where, place) for place in places) + 0.5 * len(places)
        return min(candidates[name], key=cost)

    # spare groups
    spares = {}
    for name, master in design.master.items():
        match = SPARE.match(name)
        if match:
            spares.setdefault(int(match.group(1)), {}).setdefault(match.group(2), []).append(name)
    centres = {}
    for group, kinds in spares.items():
        places = [design.place[name] for members in kinds.values() for name in members]
        centres[group] = (sum(x for x, _ in places) / len(places), sum(y for _, y in places) / len(places))
    used = set()

    def take_spare(kind, near):
        if near is None:
            fail(f"a {kind} names no register or net to stand near")
        if near in candidates:
            source = simulator.source(candidates[near][0])
            where = design.place[source[0]] if source else design.place[instance(near)]
        else:
            where = design.place[instance(near)]
        for group in sorted(centres, key=lambda group: distance(centres[group], where)):
            for name in sorted(spares[group].get(kind, [])):
                if name not in used:
                    used.add(name)
                    return group, name
        fail(f"no free spare {kind} near {near}")

    flop_aliases = {flop["alias"] for flop in flops}
    old_functions = {}
    for left, _ in expects:
        if left not in flop_aliases:
            inst = instance(registers.get(left, left))
            old_functions[inst] = simulator.net(design.pins[(inst, "D")])

    # every other register input, macro input and output port must keep its function
    def observed(sim):
        points = {}
        for (inst, pin), net in design.pins.items():
            master = base_name(design.master[inst])
            if (STATE.match(master) or master not in cells) and pin not in ("SI", "SE", "CLK") \
                    and sim.direction(inst, pin) == "input":
                points[(inst, pin)] = net
        for net in design.port_nets:
            if sim.source(net) is not None:
                points[("port", net)] = net
        return points

    kept = {point: simulator.net(net) for point, net in observed(simulator).items()}

    edits = []
    changed = set()
    mapping = []

    def connect(inst, pin, net):
        old = design.connect(inst, pin, net)
        if old is not None:
            changed.add(old)
        changed.add(net)
        edits.append(f"connect\t{inst}\t{pin}\t{net}")

    def new_net(name):
        net = prefix + name
        if net in design.nets:
            fail(f"net {net} exists already")
        design.nets[net] = []
        edits.append(f"create_net\t{net}")
        return net

    # new nets first, so that gates may read one another in any order
    outputs = {}
    for flop in flops:
        outputs[flop["qn"]] = new_net(flop["qn"])
    for gate in gates:
        outputs[gate["output"]] = new_net(gate["output"])
    for flop in flops:
        if flop["d"] not in outputs:
            fail(f"the D input of {flop['name']}, {flop['d']}, is no new gate's output")

    def resolve(name, group, where):
        if name in ("0", "1"):
            return "spare_g%02d_%s" % (group, "hi" if name == "1" else "lo")
        if name in outputs:
            return outputs[name]
        if name in candidates:
            return nearest_copy(name, where)
        fail(f"{name} is neither a net of the change nor a net found by function")

    # flip-flops: clock from the nearest leaf of their clock, scan enable from the nearest flip-flop's
    order = [line.rstrip("\n").split("\t") for line in open(order_path)]
    header, rows = order[0], order[1:]
    clock_of = {row[2]: row[3] for row in rows}
    chains = {}
    for row in rows:
        chains.setdefault(int(row[0]), []).append(row[2])
    def ungated(net):
        """A net of buffers from the clock port, with no clock gate on the way."""
        source = simulator.driver.get(net)
        if source is None or not base_name(design.master[source[0]]).startswith("BUF"):
            return False
        while source is not None:
            master = base_name(design.master[source[0]])
            if not re.match(r"^(BUF|INV|CKINV)", master):
                return False
            net = design.pins[(source[0], "A")]
            source = simulator.driver.get(net)
        return net in design.port_nets

    flop_instances = {}
    for flop in flops:
        group, name = take_spare("dff", flop["near"])
        flop_instances[flop["alias"]] = name
        where = design.place[name]
        leaves = set()
        for row_name, clock in clock_of.items():
            net = design.pins.get((row_name, "CLK"))
            if clock == flop["clock"] and net not in leaves and ungated(net):
                leaves.add(net)
        if not leaves:
            fail(f"no buffered leaf of {flop['clock']}")
        leaf = min(leaves, key=lambda net: min(distance(where, place) for place in net_place(net)))
        neighbours = [inst for inst in clock_of if (inst, "SE") in design.pins]
        enable = design.pins[(min(neighbours, key=lambda inst: distance(where, design.place[inst])), "SE")]
        connect(name, "CLK", leaf)
        connect(name, "SE", enable)
        connect(name, "D", outputs[flop["d"]])
        connect(name, "QN", outputs[flop["qn"]])
        mapping.append(f"{name}\t{flop['name']}\tclock {leaf}, scan enable {enable}")
    for gate in gates:
        group, name = take_spare(gate["kind"], gate["near"])
        pins = KIND_PINS[gate["kind"]]
        if len(gate["inputs"]) != len(pins):
            fail(f"{gate['kind']} {gate['output']} takes {len(pins)} inputs")
        where = design.place[name]
        for pin, source in zip(pins, gate["inputs"]):
            connect(name, pin, resolve(source, group, where))
        output = [pin for pin, direction in cells[base_name(design.master[name])].items()
                  if direction[0] == "output"][0]
        connect(name, output, outputs[gate["output"]])
        mapping.append(f"{name}\t{gate['output']}\t" + " ".join(design.pins[(name, pin)] for pin in pins))
    for register, pin, source in connects:
        inst = instance(register)
        connect(inst, pin, resolve(source, None, design.place[inst]))

    # the new next-state functions, with the new flip-flops' values as free variables
    def simulate_after():
        after = Simulator(design, cells)
        values = dict(environment)
        for flop in flops:
            values[flop["alias"]] = Signal(after.stored(flop_instances[flop["alias"]]))
        return after, values

    def endpoint(left):
        if left in flop_instances:
            return flop_instances[left]
        return instance(registers.get(left, left))

    # ties: the one pin of the endpoint's cone on the named net whose constant gives the expected function
    for register, name, level in ties:
        inst = instance(register)
        text = dict(expects).get(register)
        if text is None:
            fail(f"tie on {register} has no expect")
        found = []
        for pin_inst, pin in Simulator(design, cells).cone_pins(design.pins[(inst, "D")]):
            if design.pins[(pin_inst, pin)] not in candidates[name]:
                continue
            group = min(centres, key=lambda group: distance(centres[group], design.place[pin_inst]))
            tie = "spare_g%02d_%s" % (group, "hi" if level == "1" else "lo")
            old = design.connect(pin_inst, pin, tie)
            after, values = simulate_after()
            values["old"] = Signal(old_functions[inst])
            if after.net(design.pins[(inst, "D")]) == eval(text, {"equal": equal}, values).value:
                found.append((pin_inst, pin, tie, old))
            design.connect(pin_inst, pin, old)
        if len(found) != 1:
            fail(f"{len(found)} pins of {register}'s cone on {name} give its expected function when tied")
        pin_inst, pin, tie, old = found[0]
        connect(pin_inst, pin, tie)
        mapping.append(f"{pin_inst}\t{pin}\ttied to {tie}, was {old}")

    # scan: each new flip-flop between two of its clock, then the chains evened out
    def link(chain, position):
        """The first pin on the way from the flip-flop before POSITION to the one at it, after the last net
        that also feeds logic, so that moving it moves only the scan path."""
        inst = chain[position]
        net = design.pins[(inst, "SI")]
        pin = (inst, "SI")
        while True:
            source = simulator.source(net)
            if source is None:
                fail(f"scan link into {inst} has no driver")
            if source[0] == chain[position - 1] or len(design.nets[net]) > 2:
                return pin
            if not PASS_THROUGH.match(base_name(design.master[source[0]])):
                fail(f"scan link into {inst} passes {design.master[source[0]]}")
            pin = (source[0], "A")
            net = design.pins[pin]

    def chain_out(inst):
        return design.pins[(inst, "QN")]

    def is_flop(inst):
        return base_name(design.master[inst]).startswith("SDF")

    def where(inst):
        return design.place[inst]

    for flop in flops:
        name = flop_instances[flop["alias"]]
        best = None
        for number, chain in chains.items():
            for position in range(1, len(chain)):
                before, after = chain[position - 1], chain[position]
                if clock_of.get(before) != flop["clock"] or clock_of.get(after) != flop["clock"]:
                    continue
                if not (is_flop(before) and is_flop(after)):
                    continue
                cost = distance(where(name), where(before)) + distance(where(name), where(after))
                if best is None or cost < best[0]:
                    best = (cost, number, position)
        if best is None:
            fail(f"no two neighbouring flip-flops of {flop['clock']} on a chain")
        _, number, position = best
        chain = chains[number]
        entry = link(chain, position)
        connect(name, "SI", chain_out(chain[position - 1]))
        connect(*entry, chain_out(name))
        mapping.append(f"{name}\tchain {number}\tbetween {chain[position - 1]} and {chain[position]}")
        chain.insert(position, name)
        clock_of[name] = flop["clock"]

    def flop_count(chain):
        return sum(1 for inst in chain if is_flop(inst))

    new = set(flop_instances.values())
    while True:
        longest = max(chains, key=lambda number: flop_count(chains[number]))
        fewest = min(flop_count(chain) for chain in chains.values())
        if flop_count(chains[longest]) - fewest <= 1:
            break
        source = chains[longest]
        best = None
        for position in range(1, len(source) - 1):
            moved = source[position]
            if moved in new or not is_flop(moved) or not (is_flop(source[position - 1]) and is_flop(source[position + 1])):
                continue
            bypass = distance(where(source[position - 1]), where(source[position + 1]))
            for shortest, target in chains.items():
                if flop_count(target) != fewest:
                    continue
                for slot in range(1, len(target)):
                    before, after = target[slot - 1], target[slot]
                    if clock_of[before] != clock_of[moved] or clock_of[after] != clock_of[moved]:
                        continue
                    if not (is_flop(before) and is_flop(after)):
                        continue
                    cost = bypass + distance(where(moved), where(before)) + distance(where(moved), where(after))
                    if best is None or cost < best[0]:
                        best = (cost, position, shortest, slot)
        if best is None:
            fail(f"no flip-flop of chain {longest} can move to a chain of {fewest} flip-flops")
        _, position, shortest, slot = best
        target = chains[shortest]
        moved, previous, following = source[position], source[position - 1], source[position + 1]
        into, out_of = link(source, position), link(source, position + 1)
        target_entry = link(target, slot)
        connect(*out_of, chain_out(previous))
        connect(*into, chain_out(target[slot - 1]))
        connect(*target_entry, chain_out(moved))
        mapping.append(f"{moved}\tchain {longest} to {shortest}\tbetween {target[slot - 1]} and {target[slot]}")
        del source[position]
        target.insert(slot, moved)

    # every expected function on the edited netlist
    after, values = simulate_after()
    for left, text in expects:
        inst = endpoint(left)
        local = dict(values)
        if inst in old_functions:
            local["old"] = Signal(old_functions[inst])
        got = after.net(design.pins[(inst, "D")])
        if got != eval(text, {"equal": equal}, local).value:
            fail(f"{left} differs from its expected function after the edits")
        print(f"map_change: {left} ({plain(inst)}) has its expected function")

    expected = {(endpoint(left), "D") for left, _ in expects}
    moved = 0
    for point, net in observed(after).items():
        if point in kept and point not in expected and after.net(net) != kept[point]:
            fail(f"{plain(point[0])}/{point[1]} changes its function")
        moved += point in expected
    print(f"map_change: {len(kept) - moved} other register and macro inputs and output ports keep their function")

    # renames last, since names above are the routed block's
    renamed = {}
    for flop in flops:
        if "rename" in flop:
            renamed[flop_instances[flop["alias"]]] = flop["rename"]
            edits.append(f"rename\t{flop_instances[flop['alias']]}\t{flop['rename']}")

    os.makedirs(out, exist_ok=True)
    with open(os.path.join(out, "edits.txt"), "w") as handle:
        handle.write("\n".join(edits) + "\n")
    with open(os.path.join(out, "nets.txt"), "w") as handle:
        handle.write("\n".join(sorted(changed)) + "\n")
    with open(os.path.join(out, "scan_chains.txt"), "w") as handle:
        handle.write("\t".join(header) + "\n")
        for number in sorted(chains):
            for position, inst in enumerate(chains[number]):
                handle.write(f"{number}\t{position}\t{renamed.get(inst, inst)}\t{clock_of[inst]}\n")
    with open(os.path.join(out, "mapping.txt"), "w") as handle:
        handle.write("\n".join(mapping) + "\n")
    lengths = sorted(flop_count(chain) for chain in chains.values())
    print(f"map_change: {len(used)} spare cells, {len(ties)} tied pins, {len(changed)} nets with new pins, "
          f"chains of {lengths[0]} to {lengths[-1]} flip-flops")


if __name__ == "__main__":
    main()
