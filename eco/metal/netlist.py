"""Flat gate-level netlist of the compact derivative, for the metal ECO's change list.

Reads a flat Verilog netlist as the layout tool writes it (one module, cells with named pin
connections) and the kit's Liberty for each cell's pin directions and logic functions. It can
simulate the combinational logic bit-parallel from random values on every source (ports,
register and latch outputs, macro outputs), which gives each net a signature; two nets with
equal signatures over enough random patterns are taken as the same function for the search of
candidate nets, and every candidate is proved afterwards by the equivalence check.
"""
import random
import re

LIBERTY_CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
LIBERTY_PIN = re.compile(r"^\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)")


def read_liberty(path):
    """cell -> {"pins": {pin: direction}, "functions": {pin: expression}, "sequential": bool}"""
    cells = {}
    cell = pin = None
    depth = 0
    cell_depth = pin_depth = None
    for line in open(path, errors="replace"):
        match = LIBERTY_CELL.match(line)
        if match:
            cell = cells.setdefault(match[1], {"pins": {}, "functions": {}, "sequential": False})
            cell_depth = depth
        match = LIBERTY_PIN.match(line)
        if match and cell is not None:
            pin = match[1]
            pin_depth = depth
        if cell is not None and re.match(r"^\s*(ff|latch|statetable)\s*\(", line):
            cell["sequential"] = True
        if cell is not None and pin is not None:
            match = re.match(r'^\s*direction\s*:\s*"?(\w+)"?', line)
            if match:
                cell["pins"][pin] = match[1]
            match = re.match(r'^\s*function\s*:\s*"([^"]*)"', line)
            if match:
                cell["functions"][pin] = match[1]
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
        if cell is not None and depth <= cell_depth:
            cell = pin = None
    return cells


def to_python(expression):
    """Liberty boolean expression to a Python expression over integers used as bit vectors."""
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    text = re.sub(r"\)\s*\(", ") & (", text)
    text = re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"p['\1']", text)


class Netlist:
    def __init__(self, verilog, liberty_cells, macro_outputs=None):
        self.cells = liberty_cells
        self.instances = {}                     # name -> (cell, {pin: net})
        self.ports = {}                         # name -> direction
        self.macro_outputs = macro_outputs or {}
        self.read(verilog)
        self.index()

    def read(self, path):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        for direction, rest in re.findall(r"^\s*(input|output|inout)\s+([^;]*);", body, re.M):
            match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest.strip())
            if match:
                high, low, name = int(match[1]), int(match[2]), match[3].strip()
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
            else:
                self.ports[rest.strip()] = direction
        statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for cell, name, pins in statement.findall(body):
            if cell in ("input", "output", "inout", "wire", "assign", "module", "endmodule"):
                continue
            connections = {}
            for pin, bits in re.findall(r"\.(\w+)\s*\(\s*\{([^}]*)\}\s*\)", pins):
                items = [item.strip() for item in bits.split(",")]
                for index, net in enumerate(reversed(items)):
                    if net:
                        connections[f"{pin}[{index}]"] = net[1:] if net.startswith("\\") else net
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^(){}\s]*)\s*\)", pins):
                net = net.strip()
                if net:
                    connections[pin] = net[1:] if net.startswith("\\") else net
            self.instances[name[1:] if name.startswith("\\") else name] = (cell, connections)
        for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", body, re.M):
            self.instances[f"assign:{left}"] = ("assign", {"A": right.lstrip("\\"), "X": left.lstrip("\\")})

    def direction(self, cell, pin):
        if cell == "assign":
            return "output" if pin == "X" else "input"
        if cell in self.cells:
            return self.cells[cell]["pins"].get(pin, "input")
        return "output" if pin in self.macro_outputs.get(cell, ()) or re.match(r"dout", pin) else "input"

    def index(self):
        self.driver = {}                        # net -> (instance, pin)
        self.loads = {}                         # net -> [(instance, pin)]
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                if self.direction(cell, pin) == "output":
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def is_source(self, name):
        cell = self.instances[name][0]
        return cell != "assign" and (cell not in self.cells or self.cells[cell]["sequential"]
                                     or not self.cells[cell]["functions"])

    def simulate(self, width=256, seed=1, fixed=None):
        """Signature (an integer of width bits) of every net; fixed maps nets to 0 or all ones."""
        rng = random.Random(seed)
        mask = (1 << width) - 1
        values = dict(fixed or {})
        for port, direction in self.ports.items():
            if direction == "input" and port not in values:
                values[port] = rng.getrandbits(width)
        order = []
        pending = {}
        for name, (cell, pins) in self.instances.items():
            if self.is_source(name):
                for pin, net in pins.items():
                    if self.direction(cell, pin) == "output" and net not in values:
                        values[net] = rng.getrandbits(width)
                continue
            order.append(name)
        compiled = {}
        for cell in {self.instances[n][0] for n in order}:
            if cell == "assign":
                compiled[cell] = {"X": "p['A']"}
            else:
                compiled[cell] = {pin: compile(to_python(f), cell, "eval")
                                  for pin, f in self.cells[cell]["functions"].items()}
        remaining = order
        while remaining:
            later = []
            for name in remaining:
                cell, pins = self.instances[name]
                inputs = {pin: net for pin, net in pins.items() if self.direction(cell, pin) != "output"}
                if any(net not in values and net not in ("1'b0", "1'b1") for net in inputs.values()):
                    later.append(name)
                    continue
                p = {pin: values.get(net, mask if net == "1'b1" else 0) for pin, net in inputs.items()}
                for pin, net in pins.items():
                    if self.direction(cell, pin) == "output" and pin in compiled[cell]:
                        code = compiled[cell][pin]
                        values[net] = eval(code if not isinstance(code, str) else code) & mask
            if len(later) == len(remaining):
                for name in later:              # a loop or an undriven net: random values
                    for pin, net in self.instances[name][1].items():
                        if self.direction(self.instances[name][0], pin) == "output":
                            values.setdefault(net, rng.getrandbits(width))
                break
            remaining = later
        return values
