#!/usr/bin/env python3
# Functional ECO cones

import argparse
import ast
import hashlib
import os
import re
import subprocess
import sys
import tempfile

import numpy

WORDS = 32
CONE_LIMIT = 60000


def progress(message):
    print(f"eco_cones: {message}", flush=True)


# Liberty: pin directions and output functions, and which cells hold state
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = 0
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w]+)"?\s*\)', text)
                if match and cell is None:
                    cell = {"name": match.group(1), "pins": {}, "state": False}
                    cells[cell["name"]] = cell
                    cell_depth = depth
                elif cell is not None:
                    match = re.match(r'(pin|bus)\s*\(\s*"?([\w\[\]]+)"?\s*\)', text)
                    if match:
                        pin = {"direction": None, "function": None}
                        cell["pins"][match.group(2)] = pin
                    elif re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', text) or "clock_gating_integrated_cell" in text:
                        cell["state"] = True
                    elif pin is not None:
                        match = re.match(r'direction\s*:\s*"?(\w+)"?', text)
                        if match and pin["direction"] is None:
                            pin["direction"] = match.group(1)
                        match = re.match(r'function\s*:\s*"([^"]*)"', text)
                        if match and pin["function"] is None:
                            pin["function"] = match.group(1)
                depth += text.count("{") - text.count("}")
                if cell is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return cells


# Turn a Liberty function into a Python expression on bit vectors
def function_tree(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b([A-Za-z_]\w*)\s+(?=[A-Za-z_(~])", r"\1 & ", expression)
    expression = re.sub(r"\)\s+(?=[A-Za-z_(~])", ") & ", expression)
    return ast.parse(expression, mode="eval").body


def tree_inputs(tree):
    return sorted({node.id for node in ast.walk(tree) if isinstance(node, ast.Name)})


# Verilog netlist: ports, instances with their pin bits, and assigns
TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bh][0-9a-fA-FxXzZ]+)|([A-Za-z_][\w$]*)|(\[\s*\d+\s*(?::\s*\d+\s*)?\])|(\S)")


def tokens(text):
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, constant, word, index, other = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif constant is not None:
            yield ("const", constant)
        elif word is not None:
            yield ("name", word)
        elif index is not None:
            yield ("index", index.strip("[] ").replace(" ", ""))
        else:
            yield ("op", other)


class Netlist:
    def __init__(self, path):
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.assigns = []
        stream = list(tokens(open(path).read()))
        self.parse(stream)

    def bits(self, name, index=None):
        if index is not None:
            if ":" in index:
                high, low = (int(part) for part in index.split(":"))
                step = -1 if high >= low else 1
                return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
            return [f"{name}[{index}]"]
        width = self.widths.get(name)
        if width is None:
            return [name]
        high, low = width
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self, stream, position):
        kind, value = stream[position]
        if kind == "op" and value == "{":
            result = []
            position += 1
            while not (stream[position] == ("op", "}")):
                if stream[position] == ("op", ","):
                    position += 1
                    continue
                part, position = self.expression(stream, position)
                result.extend(part)
            return result, position + 1
        if kind == "const":
            width, digits = value.split("'")
            base = 2 if digits[0] in "bB" else 16
            number = int(digits[1:], base)
            return [f"1'b{(number >> bit) & 1}" for bit in reversed(range(int(width)))], position + 1
        if kind == "name":
            if position + 1 < len(stream) and stream[position + 1][0] == "index":
                return self.bits(value, stream[position + 1][1]), position + 2
            return self.bits(value), position + 1
        raise ValueError(f"unexpected {value} in a connection")

    def parse(self, stream):
        position = 0
        count = len(stream)
        while position < count:
            kind, value = stream[position]
            if kind == "name" and value in ("input", "output", "wire", "inout"):
                position += 1
                width = None
                if stream[position][0] == "index":
                    high, low = (int(part) for part in stream[position][1].split(":"))
                    width = (high, low)
                    position += 1
                while stream[position] != ("op", ";"):
                    if stream[position][0] == "name":
                        name = stream[position][1]
                        if width is not None:
                            self.widths[name] = width
                        if value == "input":
                            self.inputs.append(name)
                        elif value == "output":
                            self.outputs.append(name)
                    position += 1
                position += 1
            elif kind == "name" and value == "assign":
                left, position = self.expression(stream, position + 1)
                position += 1
                right, position = self.expression(stream, position)
                self.assigns.extend(zip(left, right))
                position += 1
            elif kind == "name" and value in ("module", "endmodule"):
                position += 1
                if value == "module":
                    while stream[position] != ("op", ";"):
                        position += 1
                    position += 1
            elif kind == "name" and position + 2 < count and stream[position + 1][0] == "name" and stream[position + 2] == ("op", "("):
                cell = value
                name = stream[position + 1][1]
                position += 3
                pins = {}
                while stream[position] != ("op", ")"):
                    if stream[position] == ("op", ","):
                        position += 1
                        continue
                    pin = stream[position + 1][1]
                    position += 3
                    if stream[position] == ("op", ")"):
                        bits = []
                    else:
                        bits, position = self.expression(stream, position)
                    pins[pin] = bits
                    position += 1
                self.instances[name] = (cell, pins)
                position += 2
            else:
                position += 1

    # Connect pins to bits by the library's directions, with bus pins expanded from the most significant bit
    def connect(self, library):
        self.driver = {}
        self.loads = {}
        self.pin_net = {}
        for name in self.inputs:
            for bit in self.bits(name):
                self.driver[bit] = ("port", bit)
        for name, (cell, pins) in self.instances.items():
            entry = library.get(cell)
            for pin, bits in pins.items():
                width = len(bits)
                for offset, bit in enumerate(bits):
                    pin_bit = pin if width == 1 and pin in (entry["pins"] if entry else {}) else f"{pin}[{width - 1 - offset}]"
                    direction = None
                    if entry:
                        info = entry["pins"].get(pin_bit) or entry["pins"].get(pin)
                        direction = info["direction"] if info else None
                    self.pin_net[(name, pin_bit)] = bit
                    if bit.startswith("1'b"):
                        continue
                    if direction == "output":
                        self.driver[bit] = ("cell", name, pin_bit)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin_bit))
        for left, right in self.assigns:
            self.driver[left] = ("alias", right)
            self.loads.setdefault(right, []).append(("assign", left))
        for name in self.outputs:
            for bit in self.bits(name):
                self.loads.setdefault(bit, []).append(("port", bit))


# Values: every state output, port and box output is a free variable, seeded from its name
# The first words give every variable the same value, so that equal buses, which random values
# almost never give, are seen and a comparator can be matched.
SHARED_WORDS = 4


def random_words(seed, count):
    generator = numpy.random.default_rng(seed)
    return generator.integers(0, 2**32, size=count, dtype=numpy.uint64) << numpy.uint64(32) | \
        generator.integers(0, 2**32, size=count, dtype=numpy.uint64)


SHARED = random_words(1, SHARED_WORDS)


def free_value(key):
    seed = int(hashlib.sha256(key.encode()).hexdigest()[:16], 16)
    return numpy.concatenate([SHARED, random_words(seed, WORDS - SHARED_WORDS)])


ZERO = numpy.zeros(WORDS, dtype=numpy.uint64)
ONE = ~ZERO


def evaluate(tree, values):
    if isinstance(tree, ast.Name):
        return values[tree.id]
    if isinstance(tree, ast.Constant):
        return ONE if tree.value else ZERO
    if isinstance(tree, ast.UnaryOp):
        return ~evaluate(tree.operand, values)
    left = evaluate(tree.left, values)
    right = evaluate(tree.right, values)
    if isinstance(tree.op, ast.BitAnd):
        return left & right
    if isinstance(tree.op, ast.BitOr):
        return left | right
    return left ^ right


class Design:
    def __init__(self, path, library, trees):
        progress(f"reading {path}")
        self.netlist = Netlist(path)
        self.netlist.connect(library)
        self.library = library
        self.trees = trees
        self.values = {}
        progress(f"{len(self.netlist.instances)} cells")

    # Free variable of a bit that no function drives, or None
    def free_key(self, bit):
        if bit.startswith("1'b"):
            return "const" + bit[-1]
        source = self.netlist.driver.get(bit)
        if source is None:
            return "undriven"
        if source[0] == "port":
            return "port:" + bit
        if source[0] == "alias":
            return None
        _, name, pin = source
        cell = self.library.get(self.netlist.instances[name][0])
        if cell is None or cell["state"] or self.tree_of(cell["name"], pin) is None:
            return f"box:{name}/{pin}"
        return None

    def tree_of(self, cell, pin):
        return self.trees.get((cell, pin))

    def value(self, bit):
        stack = [bit]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            key = self.free_key(current)
            if key is not None:
                if key == "const0" or key == "undriven":
                    self.values[current] = ZERO
                elif key == "const1":
                    self.values[current] = ONE
                else:
                    self.values[current] = free_value(key)
                stack.pop()
                continue
            source = self.netlist.driver[current]
            if source[0] == "alias":
                inputs = [source[1]]
            else:
                _, name, pin = source
                cell, pins = self.netlist.instances[name]
                tree = self.tree_of(cell, pin)
                inputs = [self.netlist.pin_net.get((name, variable), "1'b0") for variable in tree_inputs(tree)]
            missing = [bit_in for bit_in in inputs if bit_in not in self.values]
            if missing:
                stack.extend(missing)
                continue
            if source[0] == "alias":
                self.values[current] = self.values[source[1]]
            else:
                variables = {variable: self.values[self.netlist.pin_net.get((name, variable), "1'b0")] for variable in tree_inputs(tree)}
                self.values[current] = evaluate(tree, variables)
            stack.pop()
        return self.values[bit]

    # Cells and free variables of a bit's fan-in cone, for a proof
    def cone(self, bit, stop=()):
        cells = []
        seen = set()
        stack = [bit]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            if current in stop or self.free_key(current) is not None:
                continue
            source = self.netlist.driver[current]
            if source[0] == "alias":
                cells.append((current, None, [("A", source[1])]))
                stack.append(source[1])
                continue
            _, name, pin = source
            cell = self.netlist.instances[name][0]
            tree = self.tree_of(cell, pin)
            inputs = [(variable, self.netlist.pin_net.get((name, variable), "1'b0")) for variable in tree_inputs(tree)]
            cells.append((current, tree, inputs))
            stack.extend(bit_in for _, bit_in in inputs)
            if len(cells) > CONE_LIMIT:
                return None
        return cells


# CNF of both cones with shared free variables, and a solver's answer on their difference
class Miter:
    def __init__(self):
        self.count = 0
        self.clauses = []
        self.free = {}

    def variable(self):
        self.count += 1
        return self.count

    def literal(self, design, bit, names):
        key = design.free_key(bit)
        if key is not None:
            if key in ("const0", "undriven"):
                key = "const0"
            if key not in self.free:
                self.free[key] = self.variable()
                if key == "const0":
                    self.clauses.append([-self.free[key]])
                elif key == "const1":
                    self.clauses.append([self.free[key]])
            return self.free[key]
        if bit not in names:
            names[bit] = self.variable()
        return names[bit]

    def gate(self, tree, inputs):
        if isinstance(tree, ast.Name):
            return inputs[tree.id]
        if isinstance(tree, ast.Constant):
            value = self.variable()
            self.clauses.append([value] if tree.value else [-value])
            return value
        if isinstance(tree, ast.UnaryOp):
            return -self.gate(tree.operand, inputs)
        left = self.gate(tree.left, inputs)
        right = self.gate(tree.right, inputs)
        out = self.variable()
        if isinstance(tree.op, ast.BitAnd):
            self.clauses += [[-out, left], [-out, right], [out, -left, -right]]
        elif isinstance(tree.op, ast.BitOr):
            self.clauses += [[out, -left], [out, -right], [-out, left, right]]
        else:
            self.clauses += [[-out, left, right], [-out, -left, -right], [out, -left, right], [out, left, -right]]
        return out

    def add_cone(self, design, cells, names):
        for bit, tree, inputs in cells:
            out = self.literal(design, bit, names)
            variables = {variable: self.literal(design, bit_in, names) for variable, bit_in in inputs}
            result = variables["A"] if tree is None else self.gate(tree, variables)
            self.clauses += [[-out, result], [out, -result]]


def same_function(new, new_bit, old, old_bit, inverted, solver):
    new_cells = new.cone(new_bit)
    old_cells = old.cone(old_bit)
    if new_cells is None or old_cells is None:
        return False
    miter = Miter()
    new_names = {}
    old_names = {}
    miter.add_cone(new, new_cells, new_names)
    miter.add_cone(old, old_cells, old_names)
    left = miter.literal(new, new_bit, new_names)
    right = miter.literal(old, old_bit, old_names)
    if inverted:
        right = -right
    miter.clauses += [[left, right], [-left, -right]]
    with tempfile.NamedTemporaryFile("w", suffix=".cnf", delete=False) as handle:
        handle.write(f"p cnf {miter.count} {len(miter.clauses)}\n")
        for clause in miter.clauses:
            handle.write(" ".join(map(str, clause)) + " 0\n")
        path = handle.name
    output = subprocess.run(solver + [path], capture_output=True, text=True).stdout
    os.unlink(path)
    answer = re.search(r"^s (SATISFIABLE|UNSATISFIABLE)", output, re.M)
    if answer is None:
        raise RuntimeError(f"the solver gave no answer on {new_bit}")
    return answer.group(1) == "UNSATISFIABLE"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="netlist synthesised from the changed RTL")
    parser.add_argument("--points", required=True, help="changed points, one register:data or output port a line")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--solver", default="z3 -dimacs")
    arguments = parser.parse_args()
    solver = arguments.solver.split()

    progress(f"reading {len(arguments.liberty)} libraries")
    library = read_liberty(arguments.liberty)
    trees = {}
    for name, cell in library.items():
        if cell["state"]:
            continue
        for pin, info in cell["pins"].items():
            if info["direction"] == "output" and info["function"]:
                trees[(name, pin)] = function_tree(info["function"])

    old = Design(arguments.old, library, trees)
    new = Design(arguments.new, library, trees)

    # Index the routed design's bits by value, and by the value of their complement
    progress("simulating the routed design")
    index = {}
    for bit in list(old.netlist.driver):
        key = old.value(bit).tobytes()
        index.setdefault(key, []).append(bit)
    progress(f"{len(index)} distinct values over {len(old.netlist.driver)} bits")

    # Take the changed points
    points = []
    for line in open(arguments.points):
        text = line.strip()
        if not text:
            continue
        if text.endswith(":data"):
            register = text[: -len(":data")]
            if register not in new.netlist.instances or register not in old.netlist.instances:
                raise SystemExit(f"eco_cones: register {register} is not in both designs")
            points.append((register, "D"))
        else:
            raise SystemExit(f"eco_cones: cannot read the changed point {text}")
    progress(f"{len(points)} changed points")

    # Carry each point's cone, reusing every bit of the routed design that a proof shows equal
    cells = []
    nets = []
    resolved = {}
    inverters = {}
    proofs = {"equal": 0, "different": 0}

    def balanced(value):
        ones = int(sum(bin(int(word)).count("1") for word in value))
        return 8 <= ones <= WORDS * 64 - 8

    def new_net():
        name = f"{arguments.prefix}_net_{len(nets)}"
        nets.append(name)
        return name

    def inverted_net(bit):
        if bit not in inverters:
            out = new_net()
            cells.append((f"{arguments.prefix}_cell_{len(cells)}", "INVx1_ASAP7_75t_R", {"A": bit, "Y": out}))
            inverters[bit] = out
        return inverters[bit]

    def resolve(bit):
        if bit in resolved:
            return resolved[bit]
        key = new.free_key(bit)
        if key is not None:
            if key.startswith("const") or key == "undriven":
                result = ("const", "1'b1" if key == "const1" else "1'b0")
            elif key.startswith("port:"):
                result = ("net", bit)
            else:
                name, pin = key[4:].rsplit("/", 1)
                if name not in old.netlist.instances or (name, pin) not in old.netlist.pin_net:
                    raise SystemExit(f"eco_cones: {name}/{pin} has no counterpart in the routed design")
                result = ("net", old.netlist.pin_net[(name, pin)])
            resolved[bit] = result
            return result
        source = new.netlist.driver[bit]
        if source[0] == "alias":
            resolved[bit] = resolve(source[1])
            return resolved[bit]

        # Reuse an equal bit of the routed design, or its complement through an inverter
        value = new.value(bit)
        if balanced(value):
            for inverted, key in ((False, value.tobytes()), (True, (~value).tobytes())):
                for candidate in index.get(key, [])[:3]:
                    if same_function(new, bit, old, candidate, inverted, solver):
                        proofs["equal"] += 1
                        result = ("net", inverted_net(candidate) if inverted else candidate)
                        resolved[bit] = result
                        return result
                    proofs["different"] += 1

        # Copy the driving cell
        _, name, pin = source
        cell, pins = new.netlist.instances[name]
        out = new_net()
        connections = {pin: out}
        for variable in tree_inputs(trees[(cell, pin)]):
            kind, target = resolve(new.netlist.pin_net.get((name, variable), "1'b0"))
            connections[variable] = target
        cells.append((f"{arguments.prefix}_cell_{len(cells)}", cell, connections))
        result = ("net", out)
        resolved[bit] = result
        return result

    rewires = []
    for register, pin in points:
        bit = new.netlist.pin_net[(register, pin)]
        kind, target = resolve(bit)
        rewires.append((register, pin, target))
        progress(f"{register}/{pin} takes {target}")
    progress(f"{len(cells)} cells carried, {proofs['equal']} bits reused by proof, {proofs['different']} candidates disproved")

    # Write the patch
    with open(arguments.tcl, "w") as handle:
        handle.write(f"# Functional patch written by scripts/eco_cones.py from {arguments.new}\n")
        for name, cell, connections in cells:
            pairs = " ".join(f"{{{pin}}} {{{net}}}" for pin, net in connections.items())
            handle.write(f"eco_cell {{{name}}} {cell} {{{pairs}}}\n")
        for register, pin, target in rewires:
            handle.write(f"eco_rewire {{{register}}} {pin} {{{target}}}\n")
    progress(f"wrote {arguments.tcl}")


if __name__ == "__main__":
    main()
