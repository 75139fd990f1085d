import argparse
import collections
import gzip
import hashlib
import json
import random
import re
import sys

PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
SCAN_PORTS = ("scan_out",)


# LIBERTY
# Pin directions, functions and clock flags of every cell. A cell with an
# output that has no function (flop, clock gate, SRAM) is a cut point.

GROUP = re.compile(r'([A-Za-z_]\w*)\s*\(([^()]*)\)\s*\{|(\})|([A-Za-z_]\w*)\s*:\s*("[^"]*"|[^;{}]*?)\s*;')


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    stack = []
    cell = None
    pin = None
    for match in GROUP.finditer(text):
        kind, argument, close, attribute, value = match.groups()
        if kind:
            argument = argument.strip().strip('"')
            stack.append((kind, argument))
            if kind == "cell" and len(stack) == 2:
                cell = cells.setdefault(argument, {"pins": {}, "sequential": False})
            elif kind in ("pin", "bus") and cell is not None and len(stack) == 3:
                pin = cell["pins"].setdefault(argument, {"direction": None, "function": None, "clock": False})
            elif kind in ("ff", "latch", "statetable") and cell is not None:
                cell["sequential"] = True
        elif close:
            kind, _ = stack.pop()
            if kind == "cell" and len(stack) == 1:
                cell = None
            elif kind in ("pin", "bus") and len(stack) == 2:
                pin = None
        elif pin is not None and len(stack) == 3:
            value = value.strip().strip('"')
            if attribute == "direction":
                pin["direction"] = value
            elif attribute == "function":
                pin["function"] = value
            elif attribute == "clock" and value == "true":
                pin["clock"] = True
        elif cell is not None and attribute == "clock_gating_integrated_cell":
            cell["sequential"] = True


def compile_function(text, inputs):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(?<=[\w)])\s+(?=[\w(~])", " & ", expression)
    return eval("lambda %s: %s" % (", ".join(inputs) or "_", expression))


class Library:
    def __init__(self, paths):
        self.cells = {}
        for path in paths:
            read_liberty(path, self.cells)
        self.functions = {}
        for name, cell in self.cells.items():
            outputs = [pin for pin, data in cell["pins"].items() if data["direction"] == "output"]
            if name.startswith("TIEHI"):
                cell["constant"] = MASK
            elif name.startswith("TIELO"):
                cell["constant"] = 0
            elif any(cell["pins"][pin]["function"] is None for pin in outputs):
                cell["sequential"] = True
            if cell["sequential"] or "constant" in cell:
                continue
            inputs = sorted(pin for pin, data in cell["pins"].items() if data["direction"] == "input")
            self.functions[name] = (inputs, {pin: compile_function(cell["pins"][pin]["function"], inputs) for pin in outputs})

    def direction(self, cell_type, pin):
        return self.cells[cell_type]["pins"][pin]["direction"]

    def is_cut(self, cell_type):
        return self.cells[cell_type]["sequential"]

    def is_clock(self, cell_type, pin):
        return self.cells[cell_type]["pins"][pin]["clock"]


# NETLIST
# A Yosys JSON dump of one flat module. Bits are Yosys bit numbers or the
# constants "0" and "1".

def bit_key(name, index, width):
    return name if width == 1 else "%s[%d]" % (name, index)


class Netlist:
    def __init__(self, path, library):
        with open(path) as handle:
            modules = json.load(handle)["modules"]
        tops = [module for module in modules.values() if "blackbox" not in module.get("attributes", {})]
        if len(tops) != 1:
            raise SystemExit("%s: %d modules besides the cells, expected one" % (path, len(tops)))
        module = tops[0]
        self.library = library
        self.ports = {name: (data["direction"], data["bits"]) for name, data in module["ports"].items()}
        self.cells = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        for name, data in module["cells"].items():
            if not data["connections"]:
                continue
            cell_type = data["type"]
            if cell_type not in library.cells:
                raise SystemExit("%s: cell %s of unknown type %s" % (path, name, cell_type))
            self.cells[name] = (cell_type, data["connections"])
            for pin, bits in data["connections"].items():
                output = library.direction(cell_type, pin) == "output"
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if output:
                        self.driver[bit] = ("cell", name, pin, index)
                    else:
                        self.loads[bit].append((name, pin, index))
        for name, (direction, bits) in self.ports.items():
            for index, bit in enumerate(bits):
                if isinstance(bit, str):
                    continue
                if direction == "input":
                    self.driver[bit] = ("port", name, None, index)
                else:
                    self.loads[bit].append(("<port>", name, index))
        self.net_names = {}
        for name, data in module["netnames"].items():
            for index, bit in enumerate(data["bits"]):
                if not isinstance(bit, str) and (bit not in self.net_names or data["hide_name"] == 0):
                    self.net_names[bit] = bit_key(name, index, len(data["bits"]))

    def pin_width(self, cell, pin):
        return len(self.cells[cell][1][pin])

    def cut_cells(self):
        return {name for name, (cell_type, _) in self.cells.items() if self.library.is_cut(cell_type)}

    def source_key(self, bit):
        kind, name, pin, index = self.driver[bit]
        if kind == "port":
            return "port:" + bit_key(name, index, len(self.ports[name][1]))
        return "cell:%s/%s" % (name, bit_key(pin, index, self.pin_width(name, pin)))

    # SIMULATION
    # Every source (input port bit, cut cell output, undriven net) gets the
    # same random patterns in both netlists, drawn from its name.
    def simulate(self):
        values = {}
        order = []
        state = {}
        combinational = [name for name, (cell_type, _) in self.cells.items() if not self.library.is_cut(cell_type)]
        for start in combinational:
            if start in state:
                continue
            stack = [(start, False)]
            while stack:
                name, done = stack.pop()
                if done:
                    state[name] = 2
                    order.append(name)
                    continue
                if name in state:
                    continue
                state[name] = 1
                stack.append((name, True))
                cell_type, connections = self.cells[name]
                for pin, bits in connections.items():
                    if self.library.direction(cell_type, pin) != "input":
                        continue
                    for bit in bits:
                        driver = self.driver.get(bit) if not isinstance(bit, str) else None
                        if driver and driver[0] == "cell" and not self.library.is_cut(self.cells[driver[1]][0]):
                            if state.get(driver[1]) == 1:
                                raise SystemExit("combinational loop through %s" % driver[1])
                            if driver[1] not in state:
                                stack.append((driver[1], False))

        def value(bit):
            if bit == "0" or bit == "x" or bit == "z":
                return 0
            if bit == "1":
                return MASK
            if bit not in values:
                key = self.source_key(bit) if bit in self.driver else "undriven:%s" % self.net_names.get(bit, bit)
                seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
                values[bit] = random.Random(seed).getrandbits(PATTERNS)
            return values[bit]

        for name in order:
            cell_type, connections = self.cells[name]
            cell = self.library.cells[cell_type]
            if "constant" in cell:
                for pin, bits in connections.items():
                    values[bits[0]] = cell["constant"]
                continue
            inputs, functions = self.library.functions[cell_type]
            arguments = [value(connections[pin][0]) if pin in connections else 0 for pin in inputs]
            for pin, function in functions.items():
                if pin in connections and not isinstance(connections[pin][0], str):
                    values[connections[pin][0]] = function(*arguments) & MASK
        self.value = value
        return value

    # Compared points: every input of a cut cell but its clock, and every
    # output port bit but the scan outputs.
    def points(self, reference=None):
        reference = reference or self
        points = {}
        for name in reference.cut_cells():
            cell_type, connections = reference.cells[name]
            for pin, bits in connections.items():
                if reference.library.direction(cell_type, pin) != "input" or reference.library.is_clock(cell_type, pin):
                    continue
                for index in range(len(bits)):
                    points["%s/%s" % (name, bit_key(pin, index, len(bits)))] = (name, pin, index)
        for name, (direction, bits) in reference.ports.items():
            if direction == "output" and not name.startswith(SCAN_PORTS):
                for index in range(len(bits)):
                    points["out:" + bit_key(name, index, len(bits))] = ("<port>", name, index)
        return points

    def point_bit(self, point):
        name, pin, index = point
        if name == "<port>":
            return self.ports[pin][1][index]
        if name not in self.cells or pin not in self.cells[name][1]:
            return None
        return self.cells[name][1][pin][index]

    # Clock source of a flop: the port or clock gate reached backwards
    # through buffers and inverters, and the number of inversions.
    def clock_source(self, name):
        cell_type, connections = self.cells[name]
        clock_pins = [pin for pin in connections if self.library.is_clock(cell_type, pin)]
        if not clock_pins:
            return None
        bit = connections[clock_pins[0]][0]
        inversions = 0
        while True:
            if isinstance(bit, str) or bit not in self.driver:
                return ("undriven", str(bit), inversions)
            kind, driver, pin, _ = self.driver[bit]
            if kind == "port":
                return ("port", driver, inversions % 2)
            driver_type, driver_connections = self.cells[driver]
            if self.library.is_cut(driver_type):
                return ("cell", driver, inversions % 2)
            inputs = [p for p in driver_connections if self.library.direction(driver_type, p) == "input"]
            if len(inputs) != 1:
                return ("logic", driver, inversions % 2)
            if driver_type.startswith("INV"):
                inversions += 1
            bit = driver_connections[inputs[0]][0]


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def tcl_word(text):
    return "{%s}" % text


# PATCH
# Each changed point takes the new netlist's cone, copied gate by gate until
# a net of the same function exists in the database (same patterns on all
# sources), a kept register or a port.

def make_patch(arguments):
    library = Library(arguments.liberty)
    gold = Netlist(arguments.gold, library)
    gate = Netlist(arguments.gate, library)
    gold_value = gold.simulate()
    gate_value = gate.simulate()

    gold_cut = gold.cut_cells()
    gate_cut = gate.cut_cells()
    new_cells = sorted(gold_cut - gate_cut)
    removed_cells = sorted(gate_cut - gold_cut)
    for name in new_cells:
        if not gold.cells[name][0].startswith("DFF"):
            raise SystemExit("new cut cell %s is a %s; only new flops can be added" % (name, gold.cells[name][0]))
    for name in gold_cut & gate_cut:
        if gate.cells[name][0].startswith("SDF") != gold.cells[name][0].startswith("DFF"):
            raise SystemExit("%s is a %s in the database and a %s in the new netlist" % (name, gate.cells[name][0], gold.cells[name][0]))

    changed = []
    for key, point in sorted(gold.points().items()):
        gold_bit = gold.point_bit(point)
        gate_bit = gate.point_bit(point)
        if gate_bit is None or gold_value(gold_bit) != gate_value(gate_bit):
            changed.append((key, point))

    # Existing nets by pattern, logic drivers before buffers and hold cells.
    by_value = {}
    ranked = []
    for bit, driver in gate.driver.items():
        if driver[0] == "cell" and driver[1] in removed_cells:
            continue
        buffered = driver[0] == "cell" and re.match(r"(BUF|HB)", gate.cells[driver[1]][0]) is not None
        ranked.append((buffered, str(bit), bit))
    for _, _, bit in sorted(ranked):
        by_value.setdefault(gate_value(bit), bit)

    def handle(bit):
        kind, name, pin, index = gate.driver[bit]
        if kind == "port":
            return "port " + tcl_word(bit_key(name, index, len(gate.ports[name][1])))
        return "pin %s %s" % (tcl_word(escape(name)), tcl_word(bit_key(pin, index, gate.pin_width(name, pin))))

    resolved = {}
    gates = []
    counter = [0]

    def new_net():
        counter[0] += 1
        return "net " + tcl_word("eco_net_%d" % counter[0])

    for name in new_cells:
        bits = gold.cells[name][1]["QN"]
        resolved[bits[0]] = new_net()

    reused = set()

    def resolve(bit):
        if bit in ("0", "1"):
            return "tie " + bit
        if isinstance(bit, str):
            raise SystemExit("undefined bit %s in a changed cone" % bit)
        if bit in resolved:
            return resolved[bit]
        pattern = gold_value(bit)
        if pattern in by_value and pattern not in (0, MASK):
            resolved[bit] = handle(by_value[pattern])
            reused.add(resolved[bit])
            return resolved[bit]
        driver = gold.driver.get(bit)
        if driver is None:
            raise SystemExit("net %s of the new netlist has no driver" % gold.net_names.get(bit, bit))
        kind, name, pin, index = driver
        if kind == "port" or library.is_cut(gold.cells[name][0]):
            raise SystemExit("source %s of the new netlist has no net in the database" % gold.source_key(bit))
        cell_type, connections = gold.cells[name]
        counter[0] += 1
        eco_name = "eco_%d" % counter[0]
        pins = {}
        for out_pin, bits in connections.items():
            if library.direction(cell_type, out_pin) == "output" and not isinstance(bits[0], str):
                resolved[bits[0]] = new_net()
                pins[out_pin] = resolved[bits[0]]
        for in_pin, bits in connections.items():
            if library.direction(cell_type, in_pin) == "input":
                pins[in_pin] = resolve(bits[0])
        gates.append((eco_name, cell_type, name, pins))
        return resolved[bit]

    reconnect = []
    flop_pins = collections.defaultdict(dict)
    for key, point in changed:
        name, pin, index = point
        target = resolve(gold.point_bit(point))
        if name in new_cells:
            flop_pins[name][pin] = target
        elif name == "<port>":
            raise SystemExit("output port %s changes, which this ECO does not handle" % key)
        else:
            reconnect.append((name, bit_key(pin, index, gold.pin_width(name, pin)), target))

    with open(arguments.patch, "w") as out:
        out.write("set eco_removed_flops {%s}\n" % " ".join(tcl_word(escape(name)) for name in removed_cells))
        out.write("set eco_flops {\n")
        for name in new_cells:
            source = gold.clock_source(name)
            out.write("  {%s %s {%s %s} {D {%s} QN {%s}}}\n" % (
                tcl_word(escape(name)), gold.cells[name][0], source[0], tcl_word(escape(source[1]) if source[0] == "cell" else source[1]),
                flop_pins[name]["D"], resolved[gold.cells[name][1]["QN"][0]]))
        out.write("}\nset eco_gates {\n")
        for eco_name, cell_type, origin, pins in gates:
            out.write("  {%s %s {%s}}\n" % (eco_name, cell_type, " ".join("%s {%s}" % (pin, ref) for pin, ref in sorted(pins.items()))))
        out.write("}\nset eco_reconnect {\n")
        for name, pin, target in reconnect:
            out.write("  {%s %s {%s}}\n" % (tcl_word(escape(name)), tcl_word(pin), target))
        out.write("}\n")

    with open(arguments.report, "w") as out:
        out.write("changed points        %d\n" % len(changed))
        out.write("new flops             %d\n" % len(new_cells))
        out.write("removed flops         %d\n" % len(removed_cells))
        out.write("copied gates          %d\n" % len(gates))
        out.write("reused database nets  %d\n" % len(reused))
        out.write("\nCHANGED POINTS\n")
        for key, _ in changed:
            out.write("  %s\n" % key)
        out.write("\nREMOVED FLOPS\n")
        for name in removed_cells:
            out.write("  %s\n" % name)
        out.write("\nCOPIED GATES\n")
        for eco_name, cell_type, origin, pins in gates:
            out.write("  %-8s %-22s from %s\n" % (eco_name, cell_type, origin))
        out.write("\nREUSED NETS\n")
        for ref in sorted(reused):
            out.write("  %s\n" % ref)
    print("cones: %d changed points, %d new flops, %d removed flops, %d gates copied, %d database nets reused" % (
        len(changed), len(new_cells), len(removed_cells), len(gates), len(reused)))


# EQUIVALENCE
# Registers, clock gates and SRAMs are matched by name and cut: their
# outputs become inputs and their inputs outputs of two combinational
# netlists, which Yosys and ABC then prove equal. Patterns name the failing
# points first, clocks and the register set are compared here.

def write_cut(netlist, path, module, sources, points):
    library = netlist.library
    source_of = {}
    for bit in netlist.driver:
        key = netlist.source_key(bit)
        if netlist.driver[bit][0] == "port" or library.is_cut(netlist.cells[netlist.driver[bit][1]][0]):
            source_of[bit] = key

    def net(bit):
        if bit in ("0", "x", "z"):
            return "1'b0"
        if bit == "1":
            return "1'b1"
        if bit in source_of:
            return "\\%s " % source_of[bit]
        if bit not in netlist.driver:
            raise SystemExit("%s: net %s has no driver" % (module, netlist.net_names.get(bit, bit)))
        return "n%d" % bit

    lines = []
    for name, (cell_type, connections) in sorted(netlist.cells.items()):
        if library.is_cut(cell_type):
            continue
        pins = ", ".join(".%s(%s)" % (pin, net(bits[0])) for pin, bits in sorted(connections.items()))
        lines.append("  %s c_%d (%s);" % (cell_type, len(lines), pins))
    wires = sorted({bit for bit, driver in netlist.driver.items() if bit not in source_of})
    with open(path, "w") as out:
        ports = ["\\%s " % key for key in sources] + ["\\%s " % key for key in points]
        out.write("module %s (%s);\n" % (module, ", ".join(ports)))
        for key in sources:
            out.write("  input \\%s ;\n" % key)
        for key in points:
            out.write("  output \\%s ;\n" % key)
        for bit in wires:
            out.write("  wire n%d;\n" % bit)
        out.write("\n".join(lines) + "\n")
        for key, point in points.items():
            out.write("  assign \\%s  = %s;\n" % (key, net(netlist.point_bit(point))))
        out.write("endmodule\n")


def check_equivalence(arguments):
    library = Library(arguments.liberty)
    gold = Netlist(arguments.gold, library)
    gate = Netlist(arguments.gate, library)
    failures = []

    gold_cut = gold.cut_cells()
    gate_cut = gate.cut_cells()
    for name in sorted(gold_cut - gate_cut):
        failures.append("register or macro %s is missing from the layout" % name)
    for name in sorted(gate_cut - gold_cut):
        failures.append("register or macro %s is in the layout only" % name)
    clocks_checked = 0
    for name in sorted(gold_cut & gate_cut):
        expected = gold.clock_source(name)
        found = gate.clock_source(name)
        clocks_checked += 1
        if expected != found:
            failures.append("%s is clocked by %s, expected %s" % (name, found, expected))

    gold_value = gold.simulate()
    gate_value = gate.simulate()
    points = gold.points()
    missing = [key for key, point in points.items() if gate.point_bit(point) is None]
    for key in missing:
        failures.append("point %s is missing from the layout" % key)
        del points[key]
    differing = [key for key, point in sorted(points.items()) if gold_value(gold.point_bit(point)) != gate_value(gate.point_bit(point))]
    for key in differing:
        failures.append("point %s differs in simulation" % key)

    sources = set()
    for netlist in (gold, gate):
        for bit, driver in netlist.driver.items():
            if driver[0] == "port" or library.is_cut(netlist.cells[driver[1]][0]):
                sources.add(netlist.source_key(bit))
    sources = sorted(sources)
    write_cut(gold, arguments.outdir + "/gold_cut.v", "gold", sources, points)
    write_cut(gate, arguments.outdir + "/gate_cut.v", "gate", sources, points)

    with open(arguments.outdir + "/structure.txt", "w") as out:
        out.write("registers and macros  %d in the new netlist, %d in the layout\n" % (len(gold_cut), len(gate_cut)))
        out.write("clock sources         %d compared\n" % clocks_checked)
        out.write("points                %d compared, %d differ in %d patterns\n" % (len(points), len(differing), PATTERNS))
        out.write("failures              %d\n" % len(failures))
        for line in failures[:200]:
            out.write("  %s\n" % line)
    print("equiv: %d registers and macros, %d clocks, %d points, %d differ in simulation, %d structural failures" % (
        len(gold_cut), clocks_checked, len(points), len(differing), len(failures) - len(differing)))
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["patch", "equiv"])
    parser.add_argument("--gold", required=True)
    parser.add_argument("--gate", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--patch")
    parser.add_argument("--report")
    parser.add_argument("--outdir")
    arguments = parser.parse_args()
    sys.setrecursionlimit(100000)
    if arguments.mode == "patch":
        make_patch(arguments)
        return 0
    return check_equivalence(arguments)


if __name__ == "__main__":
    sys.exit(main())
