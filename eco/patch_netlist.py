"""Functional patch of a netlist: the fan-in cones of the registers that the RTL change touches.

The two RTL versions are compared as Yosys reads them (flattened and mapped to generic gates), cone by cone,
since synthesis of the new RTL maps much unchanged logic differently. Each register or cell input whose cone
differs, and each new one, is an endpoint, and its cone is taken from the new netlist down to registers,
ports and macros. Usage: patch_netlist.py OLD_RTL.json NEW_RTL.json OLD.v NEW.v PATCH
"""
import hashlib
import json
import re
import sys

COMMUTATIVE = {"$_AND_", "$_OR_", "$_XOR_", "$_XNOR_", "$_NAND_", "$_NOR_"}
GENERIC_FLOP = re.compile(r"^\$_(S?DFFE?|DFF)")
OUTPUT_PINS = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|DLH|ICG)")


# rtl as yosys reads it
class Rtl:
    def __init__(self, path):
        module = json.load(open(path))["modules"]["csi_engine"]
        self.cells = module["cells"]
        self.labels = {}
        for name, net in module["netnames"].items():
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, int):
                    label = name if len(net["bits"]) == 1 else "%s[%d]" % (name, index + net.get("offset", 0))
                    self.labels.setdefault(bit, []).append(label)
        self.driver = {}
        for name, port in module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", "%s[%d]" % (name, index))
        for name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output" or pin in ("Y", "Q"):
                    for index, bit in enumerate(bits):
                        self.driver[bit] = (name, pin, index)
        self.memo = {}

    def is_flop(self, name):
        return bool(GENERIC_FLOP.match(self.cells[name]["type"]))

    def is_box(self, name):
        return not self.cells[name]["type"].startswith("$")

    # a register bit goes by all the names of its output, since a port may carry it too
    def register(self, name):
        return tuple(sorted(self.labels[self.cells[name]["connections"]["Q"][0]]))

    def signature(self, bit):
        if isinstance(bit, str):
            return "const:" + bit
        if bit in self.memo:
            return self.memo[bit]
        self.memo[bit] = "loop"
        source = self.driver.get(bit)
        if source is None:
            value = "undriven"
        elif source[0] == "port":
            value = "port:" + source[1]
        else:
            name, pin, index = source
            cell = self.cells[name]
            if self.is_flop(name):
                value = "reg:" + repr(self.register(name))
            elif self.is_box(name):
                value = "box:%s/%s[%d]" % (name, pin, index)
            else:
                inputs = [(p, self.signature(b[0])) for p, b in cell["connections"].items() if p not in ("Y", "Q")]
                if cell["type"] in COMMUTATIVE:
                    inputs = sorted(s for p, s in inputs)
                value = hashlib.sha1(repr((cell["type"], inputs)).encode()).hexdigest()
        self.memo[bit] = value
        return value

    def endpoints(self):
        result = {}
        for name, cell in self.cells.items():
            if self.is_flop(name):
                for pin, bits in cell["connections"].items():
                    if pin != "Q":
                        result[(self.register(name), pin)] = self.signature(bits[0])
            elif self.is_box(name):
                directions = cell.get("port_directions", {})
                for pin, bits in cell["connections"].items():
                    if directions.get(pin) == "input":
                        result[((name,), pin)] = tuple(self.signature(bit) for bit in bits)
        return result


# gate-level netlist
instance_pattern = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        body = text[text.index(");", text.index("module")) + 2:]
        self.cells = {}
        for match in instance_pattern.finditer(body):
            master, name, pins = match.groups()
            if master in ("input", "output", "wire", "assign"):
                continue
            connections = {pin: net.lstrip("\\").strip() for pin, net in pin_pattern.findall(pins)}
            self.cells[name.lstrip("\\")] = (master, connections)
        self.ports = set(re.findall(r"^\s*input\s+(?:\[[0-9:]+\]\s+)?(\w+);", text[:text.index(");", text.index("module")) + 2] + body, re.M))
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                if self.is_output(master, pin):
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.flops = {}
        for name, (master, pins) in self.cells.items():
            if master.startswith("DFF"):
                self.flops[name.split("$")[0]] = name

    @staticmethod
    def is_output(master, pin):
        if master.startswith("fakeram"):
            return pin.startswith("rd_out")
        return pin in OUTPUT_PINS

    def is_sequential(self, name):
        master = self.cells[name][0]
        return bool(SEQUENTIAL.match(master)) or master.startswith("fakeram")

    def gate_of(self, flop):
        net = self.cells[flop][1]["CLK"]
        source = self.driver.get(net)
        if source and self.cells[source[0]][0].startswith("ICG"):
            return source[0]
        return None

    def sinks(self, gate):
        return sorted(name for name, pin in self.loads.get(self.cells[gate][1]["GCLK"], []) if pin == "CLK")


def main():
    old_rtl, new_rtl, old_path, new_path, patch_path = sys.argv[1:6]
    old_ends = Rtl(old_rtl).endpoints()
    new_ends = Rtl(new_rtl).endpoints()
    old = Netlist(old_path)
    new = Netlist(new_path)

    # endpoints of the new netlist whose rtl cone changed or is new
    def resolve(names):
        for label in names:
            if label in new.flops:
                return new.flops[label]
            if label in new.cells:
                return label
        raise SystemExit("no cell of the new netlist for %s" % (names,))

    endpoints = set()
    added = 0
    changed = 0
    for (names, pin), signature in new_ends.items():
        if old_ends.get((names, pin)) == signature:
            continue
        if (names, pin) in old_ends:
            changed += 1
        else:
            added += 1
        cell = resolve(names)
        master = new.cells[cell][0]
        if master.startswith("DFF"):
            pin = {"C": "CLK"}.get(pin, pin)
        if pin in new.cells[cell][1]:
            endpoints.add((cell, pin))

    # Registers behind a gate that synthesis inferred take that gate's enable with them; the gate must
    # clock the same registers in both netlists.
    new_cells = set(name for name in new.cells if name not in old.cells)
    for cell, pin in sorted(endpoints):
        if cell in new_cells or not new.cells[cell][0].startswith("DFF"):
            continue
        gate = new.gate_of(cell)
        if gate is None or gate in new_cells:
            continue
        if new.sinks(gate) != old.sinks(gate):
            raise SystemExit("gate %s clocks other registers in the new netlist" % gate)
        endpoints.add((gate, "ENA"))

    # the new registers and gates, and the cones of every endpoint down to registers, ports and macros
    cone = set()
    for name in new_cells:
        if new.is_sequential(name):
            cone.add(name)
            for pin, net in new.cells[name][1].items():
                if not new.is_output(new.cells[name][0], pin) and pin != "CLK":
                    endpoints.add((name, pin))
    work = [new.cells[cell][1][pin] for cell, pin in endpoints]
    while work:
        net = work.pop()
        source = new.driver.get(net)
        if source is None or source[0] in cone or new.is_sequential(source[0]):
            continue
        cone.add(source[0])
        master, pins = new.cells[source[0]]
        work.extend(net for pin, net in pins.items() if not new.is_output(master, pin))

    # Nets are named by what drives them: a new cell, an existing cell's output or a port.
    def reference(net):
        source = new.driver.get(net)
        if source is None:
            if net in new.ports or re.sub(r"\[\d+\]$", "", net) in new.ports:
                return "port " + net
            raise SystemExit("net %s has no driver" % net)
        name, pin = source
        if name in cone:
            return "new " + net
        return "pin %s %s" % (name, pin)

    with open(patch_path, "w") as patch:
        patch.write("# %d endpoints (%d changed, %d added in the rtl), %d cells\n" % (len(endpoints), changed, added, len(cone)))
        for name in sorted(cone):
            master, pins = new.cells[name]
            patch.write("cell {%s} %s\n" % (name, master))
            for pin, net in sorted(pins.items()):
                if new.is_output(master, pin):
                    patch.write("drive {%s} %s {%s}\n" % (name, pin, net))
                elif pin == "CLK" and new.is_sequential(name):
                    patch.write("clock {%s} %s %s\n" % (name, pin, reference(net)))
                else:
                    patch.write("load {%s} %s %s\n" % (name, pin, reference(net)))
        for cell, pin in sorted(endpoints):
            if cell not in cone:
                patch.write("endpoint {%s} %s %s\n" % (cell, pin, reference(new.cells[cell][1][pin])))
    print("patch: %d endpoints (%d changed, %d added in the rtl), %d cells, of which %d registers and gates"
          % (len(endpoints), changed, added, len(cone), sum(1 for name in cone if new.is_sequential(name))))


main()
