#!/usr/bin/env python3
# Power and area baseline

import argparse
import collections
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib

POWER_FIGURES = [
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
    "leakage_power_mw", "internal_power_mw", "switching_power_mw", "power_mw",
]
INSTANCE_FIGURES = ["internal", "switching", "leakage", "total"]
AREA_TOLERANCE = 0.1
POWER_TOLERANCE = 0.0001
DEPTHS = ["1", "2", "3", "4", "5 or more"]
ENDPOINT_KINDS = ["scan input", "functional D", "macro input", "other"]
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
CLOCK_GROUPS = {"registers": "registers", "register_files": "register files"}

# Classes of the standard cells with a function
CLASSES = [
    "logic", "setup repair logic", "ECO logic", "registers", "clock gates", "clock tree",
    "port buffers", "repair buffers", "hold buffers",
]
RULES = {
    "logic": "synthesis names (_N_, RTL names)",
    "setup repair logic": "remap*, clone*",
    "ECO logic": "eco*_cell_*",
    "registers": "cells SDF*, DFF*",
    "clock gates": "cells ICG*",
    "clock tree": "clkbuf_*, drivers of clock nets",
    "port buffers": "input*, output*",
    "repair buffers": "rebuffer*, split*, load_slew*, wire*, max_length*, max_cap*, fanout*",
    "hold buffers": "hold*",
    "macros": "LEF class BLOCK",
    "fill and decap": "LEF class CORE SPACER",
    "taps": "LEF class CORE WELLTAP",
}
NAME_RULES = [
    ("hold buffers", r"hold\d+"),
    ("port buffers", r"(input|output)\d+"),
    ("repair buffers", r"(rebuffer|split|load_slew|wire|max_length|max_cap|fanout)\d+"),
    ("setup repair logic", r"(remap|clone|gate_clone)\d+"),
    ("ECO logic", r"eco\d+_cell_\d+"),
    ("logic", r"_\d+_|.*[.$].*"),
]
INSERTED_LOOKING = re.compile(r"([A-Za-z][A-Za-z_]*?)_?\d+(_\d+)*")
LEFT_OUT = {"CORE SPACER": "fill and decap", "CORE WELLTAP": "taps"}


class Failure(Exception):
    pass


def progress(message):
    print(f"baseline: {message}", flush=True)


def need_file(path, what):
    if not os.path.isfile(path):
        raise Failure(f"no {what} at {path}")
    return path


# Power report figures
def read_power_report(folder):
    path = need_file(os.path.join(folder, "report.json"), "power report")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise Failure(f"{path} cannot be read: {error}")
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict):
        raise Failure(f"{path} holds no figures")
    power = {}
    for name in POWER_FIGURES:
        value = figures.get(name)
        if isinstance(value, bool) or not isinstance(value, (int, float)):
            raise Failure(f"{path} has no figure {name}")
        power[name] = float(value)
    return path, report, power


# Tie the power report to the layout by the hash of the DEF that it judged
def check_layout(report, path, definition):
    judged = {name: digest for name, digest in report.get("inputs", {}).items() if name.endswith(".def")}
    if not judged:
        raise Failure(f"{path} names no DEF, so it cannot be tied to a layout")
    digest = hashlib.sha256()
    with open(need_file(definition, "DEF"), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() not in judged.values():
        raise Failure(f"{path} judged {', '.join(judged)}, not the layout of {definition}")


# Each instance's power in mW
def read_instance_power(folder):
    path = need_file(os.path.join(folder, "power", "instances.tsv"), "instance power table")
    rows = {}
    with open(path, newline="") as handle:
        header = handle.readline().rstrip("\n").split("\t")
        columns = {}
        for key in ["instance", "cell"]:
            if key not in header:
                raise Failure(f"{path} has no {key} column")
            columns[key] = (header.index(key), None)
        for key in INSTANCE_FIGURES:
            if f"{key}_w" in header:
                columns[key] = (header.index(f"{key}_w"), 1000.0)
            elif f"{key}_mw" in header:
                columns[key] = (header.index(f"{key}_mw"), 1.0)
            else:
                raise Failure(f"{path} has no {key} power column")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise Failure(f"{path} line {number} has {len(fields)} fields, not {len(header)}")
            try:
                figures = {key: float(fields[columns[key][0]]) * columns[key][1] for key in INSTANCE_FIGURES}
            except ValueError:
                raise Failure(f"{path} line {number} holds a figure that is no number: {line.strip()[:120]}")
            name = fields[columns["instance"][0]]
            if name in rows:
                raise Failure(f"{path} line {number} repeats instance {name}")
            rows[name] = figures
    if not rows:
        raise Failure(f"{path} lists no instance")
    return path, rows


# Signed-off cell area from the sign-off record
def read_signed_area(path, row):
    with open(need_file(path, "sign-off record"), newline="") as handle:
        values = [line["value"] for line in csv.DictReader(handle)
                  if line.get("name") == row and line.get("figure") == "cell_area_um2"]
    if len(values) != 1:
        raise Failure(f"{path} has no single cell_area_um2 figure for {row}")
    return row, float(values[0])


# Power that the sign-off check adds to each macro beyond its Liberty view
def read_macro_power(path):
    try:
        with open(need_file(path, "limits file"), "rb") as handle:
            limits = tomllib.load(handle)
    except tomllib.TOMLDecodeError as error:
        raise Failure(f"{path} cannot be read: {error}")
    return {cell: float(value) for cell, value in limits.get("power", {}).get("macro_mw", {}).items()}


# Cell sizes, classes and pin directions
def read_lef(paths):
    cells = {}
    for path in paths:
        need_file(path, "LEF")
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    cell = {"size": None, "class": None, "pins": {}}
                    cells[words[1]] = cell
                    pin = None
                elif cell is None:
                    continue
                elif words[0] == "CLASS" and pin is None and cell["class"] is None:
                    cell["class"] = " ".join(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    cell["size"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                    cell["pins"][pin] = None
                elif words[0] == "DIRECTION" and pin is not None:
                    cell["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    for cell in cells.values():
        buses = collections.defaultdict(dict)
        for pin in cell["pins"]:
            match = re.fullmatch(r"(.+)\[(\d+)\]", pin)
            if match:
                buses[match.group(1)][int(match.group(2))] = pin
        cell["buses"] = {bus: [bits[index] for index in sorted(bits, reverse=True)] for bus, bits in buses.items()}
    return cells


# Netlist tokens
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<index>\[\s*\d+\s*(:\s*\d+\s*)?\])
  | (?P<mark>[(){},;.=])
""", re.S | re.X)


def tokenize(text, path):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind not in ("space", "comment"):
            tokens.append((kind, match.group(kind), match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        raise Failure(f"{path} line {line} cannot be parsed at {text[position:position + 60].splitlines()[0]!r}")
    return tokens


# Flat structural netlist: one module of cell instances, wires and assignments
class Netlist:
    def __init__(self, path, lef):
        self.path = path
        self.lef = lef
        self.buses = {}
        self.ports = {}
        self.instances = {}
        self.alias = {}
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = tokenize(self.text, path)
        self.position = 0
        self.parse()
        del self.text, self.tokens

    def fail(self, message, token=None):
        token = token or self.tokens[min(self.position, len(self.tokens) - 1)]
        line = self.text.count("\n", 0, token[2]) + 1
        raise Failure(f"{self.path} line {line}: {message}")

    def next(self, value=None):
        if self.position >= len(self.tokens):
            raise Failure(f"{self.path} ends inside a statement")
        token = self.tokens[self.position]
        if value and token[1] != value:
            self.fail(f"expected {value!r}, found {token[1]!r}", token)
        self.position += 1
        return token

    def peek(self, value):
        return self.position < len(self.tokens) and self.tokens[self.position][1] == value

    def peek_kind(self, kind):
        return self.position < len(self.tokens) and self.tokens[self.position][0] == kind

    def identifier(self):
        token = self.next()
        if token[0] not in ("name", "escaped"):
            self.fail(f"expected a name, found {token[1]!r}", token)
        return token[1].lstrip("\\")

    # Bits of a net, a part select or a whole bus; None for a constant
    def reference(self):
        if self.peek_kind("constant"):
            self.next()
            return [None]
        name = self.identifier()
        if self.peek_kind("index"):
            bits = [int(bit) for bit in re.findall(r"\d+", self.next()[1])]
        elif name in self.buses:
            bits = list(self.buses[name])
        else:
            return [name]
        step = 1 if bits[-1] >= bits[0] else -1
        return [f"{name}[{bit}]" for bit in range(bits[0], bits[-1] + step, step)]

    def expression(self):
        if self.peek(")"):
            return []
        if not self.peek("{"):
            return self.reference()
        self.next("{")
        bits = self.reference()
        while self.peek(","):
            self.next(",")
            bits += self.reference()
        self.next("}")
        return bits

    def parse(self):
        self.next("module")
        self.module = self.identifier()
        self.next("(")
        while not self.peek(")"):
            self.identifier()
            if not self.peek(")"):
                self.next(",")
        self.next(")")
        self.next(";")
        while True:
            token = self.next()
            if token[1] == "endmodule":
                break
            if token[1] in ("input", "output", "inout", "wire"):
                self.declaration(token[1])
            elif token[1] == "assign":
                self.assignment(token)
            elif token[0] in ("name", "escaped"):
                self.instance(token)
            else:
                self.fail(f"unexpected {token[1]!r}", token)
        if self.position != len(self.tokens):
            self.fail("text after endmodule")

    def declaration(self, kind):
        width = None
        if self.peek_kind("index"):
            width = tuple(int(bit) for bit in re.findall(r"\d+", self.next()[1]))
        while True:
            name = self.identifier()
            if width:
                self.buses[name] = width
            if kind != "wire":
                self.ports[name] = kind
            if self.peek(";"):
                break
            self.next(",")
        self.next(";")

    def assignment(self, token):
        left = self.expression()
        self.next("=")
        right = self.expression()
        self.next(";")
        if len(left) != len(right):
            self.fail("assignment of unequal widths", token)
        for one, other in zip(left, right):
            if one is not None and other is not None:
                self.alias[one] = other

    def instance(self, token):
        cell_name = token[1].lstrip("\\")
        cell = self.lef.get(cell_name)
        if cell is None or cell["size"] is None:
            self.fail(f"cell {cell_name} has no LEF size", token)
        name = self.identifier()
        if name in self.instances:
            self.fail(f"instance {name} is repeated")
        self.next("(")
        pins = {}
        while not self.peek(")"):
            self.next(".")
            pin = self.identifier()
            self.next("(")
            bits = self.expression()
            self.next(")")
            if pin in cell["pins"]:
                if len(bits) > 1:
                    self.fail(f"pin {pin} of {cell_name} takes one bit, not {len(bits)}")
                names = [pin]
            elif pin in cell["buses"]:
                names = cell["buses"][pin]
                if len(bits) != len(names):
                    self.fail(f"bus {pin} of {cell_name} has {len(names)} bits, not {len(bits)}")
            else:
                self.fail(f"cell {cell_name} has no pin {pin} in its LEF")
            for bit_pin, bit in zip(names, bits):
                if bit is not None:
                    pins[bit_pin] = bit
            if not self.peek(")"):
                self.next(",")
        self.next(")")
        self.next(";")
        self.instances[name] = (cell_name, pins)

    # Driver, loads, input and output nets, assignments followed; a port is an instance without a name
    def connect(self):
        def resolve(net):
            for _ in range(64):
                if net not in self.alias:
                    break
                net = self.alias[net]
            return net

        drivers = {}
        loads = collections.defaultdict(list)
        for name, kind in self.ports.items():
            bits = [f"{name}[{bit}]" for bit in range(min(self.buses[name]), max(self.buses[name]) + 1)] \
                if name in self.buses else [name]
            for bit in bits:
                if kind == "input":
                    drivers[resolve(bit)] = ("", bit)
                else:
                    loads[resolve(bit)].append(("", bit))
        outputs = collections.defaultdict(list)
        inputs = collections.defaultdict(list)
        for name, (cell_name, pins) in self.instances.items():
            directions = self.lef[cell_name]["pins"]
            for pin, net in pins.items():
                net = resolve(net)
                if directions.get(pin) == "OUTPUT":
                    if net in drivers:
                        raise Failure(f"{self.path}: net {net} has two drivers, {drivers[net][0] or 'a port'} and {name}")
                    drivers[net] = (name, pin)
                    outputs[name].append(net)
                else:
                    loads[net].append((name, pin))
                    inputs[name].append(net)
        return drivers, loads, outputs, inputs


# Clock ports named by the constraints
def clock_ports(sdc):
    ports = []
    with open(need_file(sdc, "constraints")) as handle:
        for line in handle:
            match = re.match(r"\s*create_clock\s.*\[get_ports\s+\{?([^\s\]}]+)\}?\]", line)
            if match:
                ports.append(match.group(1))
    if not ports:
        raise Failure(f"{sdc} creates no clock on a port")
    return ports


def is_register(cell):
    return re.match(r"(SDF|DFF)", cell) is not None


def is_clock_gate(cell):
    return cell.startswith("ICG")


# Cells on the driver side of the clock nets, traced from the clock ports up to the sinks
# A clock gate passes the clock on only from its clock pin, since its enable is data.
def trace_clock_tree(netlist, lef, connections, ports):
    drivers, loads, outputs, inputs = connections
    tree = set()
    queue = list(ports)
    seen = set(queue)
    while queue:
        net = queue.pop()
        for name, pin in loads.get(net, []):
            if not name:
                continue
            cell = netlist.instances[name][0]
            if lef[cell]["class"] == "BLOCK" or is_register(cell) or (is_clock_gate(cell) and pin != "CLK"):
                continue
            if not is_clock_gate(cell):
                tree.add(name)
            for out in outputs.get(name, []):
                if out not in seen:
                    seen.add(out)
                    queue.append(out)
    return tree


# Class of every cell; an inserted-looking name that no rule knows is kept apart
def classify(netlist, lef, tree):
    classes = {}
    unmatched = collections.Counter()
    for name, (cell, _) in netlist.instances.items():
        kind = lef[cell]["class"]
        if kind in LEFT_OUT:
            classes[name] = LEFT_OUT[kind]
        elif kind == "BLOCK":
            classes[name] = "macros"
        elif is_register(cell):
            classes[name] = "registers"
        elif is_clock_gate(cell):
            classes[name] = "clock gates"
        elif name.startswith("clkbuf_") or name in tree:
            classes[name] = "clock tree"
        else:
            for group, pattern in NAME_RULES:
                if re.fullmatch(pattern, name):
                    classes[name] = group
                    break
            else:
                match = INSERTED_LOOKING.fullmatch(name)
                unmatched[(match.group(1) if match else name, bool(match))] += 1
                classes[name] = "logic"
    return classes, unmatched


# Hold buffer chains, each traced forward from its first buffer to the pins that it ends on
def hold_chains(netlist, lef, classes, connections):
    drivers, loads, outputs, inputs = connections
    hold = {name for name, group in classes.items() if group == "hold buffers"}
    chains = []
    for name in sorted(hold):
        if len(inputs[name]) != 1 or len(outputs[name]) != 1:
            raise Failure(f"hold buffer {name} has {len(inputs[name])} inputs and {len(outputs[name])} outputs")
        if drivers.get(inputs[name][0], ("", ""))[0] in hold:
            continue
        chain = {"first": name, "buffers": 0, "area": 0.0, "depth": 0, "ends": collections.Counter()}
        stack = [(name, 1)]
        while stack:
            current, level = stack.pop()
            chain["buffers"] += 1
            chain["area"] += lef[netlist.instances[current][0]]["size"]
            chain["depth"] = max(chain["depth"], level)
            sinks = loads.get(outputs[current][0], [])
            if not sinks:
                raise Failure(f"hold buffer {current} drives nothing")
            for sink, pin in sinks:
                cell = netlist.instances[sink][0] if sink else ""
                if sink in hold:
                    stack.append((sink, level + 1))
                elif sink and is_register(cell) and pin == "SI":
                    chain["ends"]["scan input"] += 1
                elif sink and is_register(cell) and pin == "D":
                    chain["ends"]["functional D"] += 1
                elif sink and lef[cell]["class"] == "BLOCK":
                    chain["ends"]["macro input"] += 1
                else:
                    chain["ends"]["other"] += 1
        chains.append(chain)
    counted = sum(chain["buffers"] for chain in chains)
    if counted != len(hold):
        raise Failure(f"the hold chains hold {counted} of {len(hold)} hold buffers, so some form a loop")
    return chains


# Kind of a chain: scan input only where every pin it ends on is one, else the first other kind it reaches
def chain_kind(chain):
    kinds = [kind for kind in ENDPOINT_KINDS if chain["ends"][kind]]
    if kinds == ["scan input"]:
        return "scan input", False
    kinds = [kind for kind in kinds if kind != "scan input"]
    return kinds[0], len(chain["ends"]) > 1


def flavour_of(cell):
    match = re.search(r"_(L|R|SL)$", cell)
    return FLAVOURS[match.group(1)] if match else None


# One layout session at one corner: register clock arrival and the drivers of clock nets
def clock_session(arguments, corner, liberty):
    result = os.path.join(arguments.output, f"clock_{corner}.tsv")
    log = os.path.join(arguments.output, f"clock_{corner}.log")
    if os.path.exists(result):
        os.remove(result)
    environment = dict(os.environ, FLOW_LIBERTY=liberty, BASELINE_CORNER=corner, BASELINE_DB=arguments.db,
                       BASELINE_SPEF=arguments.spef, BASELINE_SDC=arguments.sdc, BASELINE_RESULT=result)
    progress(f"{corner} corner: layout session, log {log}")
    started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(shlex.split(arguments.layout), env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            handle.write(line)
            if line.startswith("baseline: "):
                print(line, end="", flush=True)
        status = process.wait()
    if status != 0 or not os.path.isfile(result):
        raise Failure(f"the {corner} corner session ended with status {status} and no figures, see {log}")
    arrivals = {}
    clocks = set()
    drivers = set()
    with open(result) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#"):
                continue
            if fields[0] == "arrival" and len(fields) == 7:
                arrivals[(fields[1], fields[2])] = [int(fields[3])] + [float(field) for field in fields[4:]]
            elif fields[0] == "untimed" and len(fields) == 3:
                clocks.add(fields[1])
                if int(fields[2]):
                    raise Failure(f"{corner} corner: {fields[2]} register clock pins of {fields[1]} have no arrival")
            elif fields[0] == "clock_driver" and len(fields) == 2:
                drivers.add(fields[1].replace("\\", ""))
            else:
                raise Failure(f"{result} line {number} cannot be parsed: {line.strip()[:80]}")
    if not clocks:
        raise Failure(f"{result} times no clock")
    for clock in sorted(clocks):
        if (clock, "registers") not in arrivals:
            raise Failure(f"{corner} corner: no register of {clock} was timed")
    progress(f"{corner} corner: session done in {time.time() - started:.0f} s")
    return arrivals, drivers


# reStructuredText table
def rst_table(header, rows):
    text = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text[1:]]
    lines.append(rule)
    return "\n".join(lines)


def share(part, whole):
    return f"{100.0 * part / whole:.1f}%" if whole else "-"


def write_table(figures, path):
    power = figures["power_mw"]
    cell_area = figures["cell_area_um2"]
    lines = [
        "Power and area baseline",
        "=======================",
        "",
        f"Design ``{figures['design']}``, netlist ``{figures['netlist']}``, database ``{figures['database']}``.",
        f"Power is the sign-off power check's, ``{figures['power_report']}``, at its corner and workload.",
        "",
        "Cells by class",
        "--------------",
        "",
        f"The cell area leaves out fill, decap, tap cells and macros. It is {cell_area:,.1f} um2, against "
        f"{figures['signed_off_cell_area_um2']:,.1f} um2 signed off ({figures['signed_off_row']}). The macros' "
        f"power holds the {figures['macro_power_added_mw']:.3f} mW that the limits file adds beyond their Liberty view.",
        "",
    ]
    rows = []
    for group in CLASSES:
        entry = figures["classes"][group]
        rows.append([group, RULES[group], f"{entry['cells']:,}", f"{entry['area_um2']:,.1f}",
                     share(entry["area_um2"], cell_area), f"{entry['power_mw']:.3f}",
                     share(entry["power_mw"], power["power_mw"]), f"{1000 * entry['leakage_mw']:,.2f}"])
    total = {key: sum(figures["classes"][group][key] for group in CLASSES) for key in ("cells", "power_mw", "leakage_mw")}
    rows.append(["cell total", "", f"{total['cells']:,}", f"{cell_area:,.1f}", "100.0%",
                 f"{total['power_mw']:.3f}", share(total["power_mw"], power["power_mw"]),
                 f"{1000 * total['leakage_mw']:,.2f}"])
    for group, entry in [("macros", figures["classes"]["macros"])] + list(figures["left_out"].items()):
        rows.append([group, RULES[group], f"{entry['cells']:,}", f"{entry['area_um2']:,.1f}", "-",
                     f"{entry['power_mw']:.3f}", share(entry["power_mw"], power["power_mw"]),
                     f"{1000 * entry['leakage_mw']:,.2f}"])
    lines += [rst_table(["class", "rule", "cells", "area (um2)", "of cell area", "power (mW)", "of power",
                         "leakage (uW)"], rows), ""]
    if figures["unmatched_prefixes"]:
        lines += ["Names that no rule places, counted as logic: " + ", ".join(
            f"{prefix} ({count})" for prefix, count in figures["unmatched_prefixes"].items()) + ".", ""]

    hold = figures["hold"]
    lines += [
        "Hold buffers by endpoint",
        "------------------------",
        "",
        "Each chain is traced from its first hold buffer to the pins that it ends on. A chain counts as scan "
        "input only if every such pin is a scan input (SI), which times in shift alone. Any other chain takes "
        "the first kind of functional D, macro input and other (ports, logic, scan enables) that it reaches. "
        "Depth is the longest run of hold buffers in series.",
        "",
    ]
    rows = []
    for kind in ENDPOINT_KINDS + ["total"]:
        entries = [hold[kind]] if kind != "total" else list(hold.values())
        summed = {key: sum(entry[key] for entry in entries) for key in ("chains", "buffers", "area_um2", "mixed_chains")}
        depths = [sum(entry["chains_by_depth"][depth] for entry in entries) for depth in DEPTHS]
        rows.append([kind, f"{summed['chains']:,}", f"{summed['buffers']:,}", f"{summed['area_um2']:,.1f}"]
                    + [f"{count:,}" for count in depths] + [f"{summed['mixed_chains']:,}"])
    lines += [rst_table(["endpoint", "chains", "buffers", "area (um2)"] + [f"depth {depth}" for depth in DEPTHS]
                        + ["ending on two kinds"], rows), ""]

    added = figures["macro_power_added_mw"]
    lines += [
        "Power",
        "-----",
        "",
        "The report splits the total once by kind of cell and once by kind of power. Internal, switching and "
        f"leakage power leave out the {added:.3f} mW that the limits file adds for the macros beyond their "
        "Liberty view, which the macro figure and the macros' line above hold.",
        "",
    ]
    rows = [[split, name.replace("_power_mw", ""), f"{power[name]:.3f}", share(power[name], power["power_mw"])]
            for split, names in [("by cell", POWER_FIGURES[:4]), ("by power", POWER_FIGURES[4:7])] for name in names]
    rows += [["by power", "macros' own (limits)", f"{added:.3f}", share(added, power["power_mw"])],
             ["total", "", f"{power['power_mw']:.3f}", "100.0%"]]
    lines += [rst_table(["split", "figure", "power (mW)", "of total"], rows), ""]

    flavours = figures["flavours"]
    cells = sum(entry["cells"] for entry in flavours.values())
    leakage = power["leakage_power_mw"]
    lines += [
        "Leakage by threshold",
        "--------------------",
        "",
        f"Cells count the standard cells with a function. SLVT is {figures['slvt_share_pct']:.1f}% of them. "
        "Leakage counts every standard cell, fill and decap included.",
        "",
    ]
    rows = [[flavour, f"{entry['cells']:,}", share(entry["cells"], cells), f"{1000 * entry['leakage_mw']:,.2f}",
             share(entry["leakage_mw"], leakage)] for flavour, entry in flavours.items()]
    macro = figures["classes"]["macros"]
    rows.append(["macros", f"{macro['cells']:,}", "-", f"{1000 * macro['leakage_mw']:,.2f}", share(macro["leakage_mw"], leakage)])
    lines += [rst_table(["flavour", "cells", "of cells", "leakage (uW)", "of leakage"], rows), ""]

    lines += [
        "Register clock arrival",
        "----------------------",
        "",
        "Arrival is taken midway between early and late, with the derates of the constraints, on the extracted "
        "parasitics, one layout session a corner. Register files are timed at their clock pins, apart from the "
        "registers.",
        "",
    ]
    rows = []
    for corner, clocks in figures["clock_arrival_ps"].items():
        for clock, group, entry in [(clock, group, entry) for clock, groups in clocks.items() for group, entry in groups.items()]:
            rows.append([corner, clock, group, f"{entry['pins']:,}", f"{entry['min']:.1f}", f"{entry['mean']:.1f}",
                         f"{entry['max']:.1f}", f"{entry['max'] - entry['min']:.1f}"])
    lines += [rst_table(["corner", "clock", "sinks", "pins", "min (ps)", "mean (ps)", "max (ps)", "skew (ps)"], rows), ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Power and area baseline of a final netlist")
    parser.add_argument("--db", required=True, help="final database")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--spef", required=True, help="extracted parasitics")
    parser.add_argument("--power", required=True, help="folder of the sign-off power check")
    parser.add_argument("--sdc", required=True, help="functional constraints")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--def", dest="definition", required=True, help="DEF of the final database")
    parser.add_argument("--record", required=True, help="sign-off record that holds the signed-off cell area")
    parser.add_argument("--record-row", help="row of the record; the power report's name by default")
    parser.add_argument("--limits", required=True, help="limits file with the macros' own power")
    parser.add_argument("--slow-liberty", required=True)
    parser.add_argument("--fast-liberty", required=True)
    parser.add_argument("--layout", required=True, help="command that runs a Tcl script in the layout tool")
    parser.add_argument("--output", required=True, help="folder for the table and its figures")
    parser.add_argument("--hold-limit", type=int, help="most hold buffers that the layout may hold")
    arguments = parser.parse_args()
    started = time.time()

    # Check the inputs that the layout sessions read
    for path, what in [(arguments.db, "database"), (arguments.netlist, "netlist"), (arguments.spef, "parasitics")]:
        need_file(path, what)
    for corner, files in [("slow", arguments.slow_liberty), ("fast", arguments.fast_liberty)]:
        if not files.split():
            raise Failure(f"no {corner} libraries given")
        for path in files.split():
            need_file(path, f"{corner} library")
    os.makedirs(arguments.output, exist_ok=True)
    for name in ("baseline.rst", "baseline.json"):
        if os.path.exists(os.path.join(arguments.output, name)):
            os.remove(os.path.join(arguments.output, name))

    # Read the power figures and each instance's power
    progress(f"reading the power report in {arguments.power}")
    report_path, report, power = read_power_report(arguments.power)
    check_layout(report, report_path, arguments.definition)
    table_path, instance_power = read_instance_power(arguments.power)
    progress(f"{power['power_mw']:.3f} mW in all, {len(instance_power):,} instances in {table_path}")
    row, signed_area = read_signed_area(arguments.record, arguments.record_row or report.get("name", ""))

    # Read the cell sizes and the netlist
    progress(f"reading {len(arguments.lef)} LEF files")
    lef = read_lef(arguments.lef)
    progress(f"reading {arguments.netlist}")
    netlist = Netlist(arguments.netlist, lef)
    connections = netlist.connect()
    progress(f"module {netlist.module}: {len(netlist.instances):,} instances, {len(connections[0]):,} driven nets")

    # Sort the cells into classes
    tree = trace_clock_tree(netlist, lef, connections, clock_ports(arguments.sdc))
    classes, unmatched = classify(netlist, lef, tree)
    for (prefix, inserted), count in sorted(unmatched.items()):
        progress(f"unmatched name {'prefix ' if inserted else ''}{prefix}: {count} {'cell' if count == 1 else 'cells'}")
    inserted = sorted(prefix for prefix, looks_inserted in unmatched if looks_inserted)
    if inserted:
        raise Failure(f"names that look inserted match no rule: {', '.join(inserted)}")

    # Sum cells and area by class
    cells = collections.Counter()
    area = collections.Counter()
    for name, group in classes.items():
        cells[group] += 1
        area[group] += lef[netlist.instances[name][0]]["size"]
    cell_area = sum(area[group] for group in CLASSES)
    for group in CLASSES + ["macros"] + list(LEFT_OUT.values()):
        progress(f"{group}: {cells[group]:,} cells, {area[group]:,.1f} um2")
    progress(f"cell area {cell_area:,.2f} um2, {signed_area:,.2f} um2 signed off ({row})")
    if abs(cell_area - signed_area) > AREA_TOLERANCE:
        raise Failure(f"the cell area, {cell_area:.2f} um2, differs from the {signed_area:.2f} um2 signed off")

    # Trace the hold buffer chains
    chains = hold_chains(netlist, lef, classes, connections)
    hold = {kind: {"chains": 0, "buffers": 0, "area_um2": 0.0, "mixed_chains": 0,
                   "chains_by_depth": {depth: 0 for depth in DEPTHS}} for kind in ENDPOINT_KINDS}
    for chain in chains:
        kind, mixed = chain_kind(chain)
        hold[kind]["chains"] += 1
        hold[kind]["buffers"] += chain["buffers"]
        hold[kind]["area_um2"] += chain["area"]
        hold[kind]["mixed_chains"] += mixed
        hold[kind]["chains_by_depth"][DEPTHS[min(chain["depth"], 5) - 1]] += 1
    progress(f"{cells['hold buffers']:,} hold buffers in {len(chains):,} chains, up to "
             f"{max((chain['depth'] for chain in chains), default=0)} deep")
    for kind in ENDPOINT_KINDS:
        progress(f"hold chains ending on {kind}: {hold[kind]['chains']:,} chains, {hold[kind]['buffers']:,} buffers")

    # Sum instance power by class and by threshold flavour
    missing = [name for name, group in classes.items() if name not in instance_power]
    unknown = [name for name in instance_power if name not in netlist.instances]
    if missing or unknown:
        raise Failure(f"{table_path} and the netlist differ: {len(missing)} cells without power "
                      f"{missing[:3]}, {len(unknown)} instances not in the netlist {unknown[:3]}")
    by_class = collections.defaultdict(collections.Counter)
    flavours = {flavour: collections.Counter() for flavour in FLAVOURS.values()}
    for name, figures in instance_power.items():
        group = classes[name]
        by_class[group].update(figures)
        flavour = flavour_of(netlist.instances[name][0])
        if group != "macros":
            if flavour is None:
                raise Failure(f"cell {netlist.instances[name][0]} of {name} has no threshold flavour")
            flavours[flavour].update(figures)
            flavours[flavour]["cells"] += group in CLASSES
    summed = {key: sum(counter[key] for counter in by_class.values()) for key in INSTANCE_FIGURES}
    for key in ("internal", "switching", "leakage"):
        if abs(summed[key] - power[f"{key}_power_mw"]) > POWER_TOLERANCE * power["power_mw"]:
            raise Failure(f"the instances' {key} power, {summed[key]:.3f} mW, differs from the report's "
                          f"{power[f'{key}_power_mw']:.3f} mW")

    # Add the macros' own power from the limits, which the instance table leaves out
    macro_power = read_macro_power(arguments.limits)
    added = sum(macro_power.get(netlist.instances[name][0], 0.0) for name, group in classes.items() if group == "macros")
    by_class["macros"]["total"] += added
    progress(f"instance power {summed['total']:.3f} mW and {added:.3f} mW for the macros from {arguments.limits}, "
             f"{power['power_mw']:.3f} mW in the report")
    if abs(summed["total"] + added - power["power_mw"]) > POWER_TOLERANCE * power["power_mw"]:
        raise Failure(f"the instances' power and the macros' own, {summed['total'] + added:.3f} mW, differ from "
                      f"the report's {power['power_mw']:.3f} mW")
    slvt_share = 100.0 * flavours["SLVT"]["cells"] / sum(cells[group] for group in CLASSES)
    progress(f"SLVT {slvt_share:.1f}% of cells")

    # Time the register clocks, one session a corner
    arrival = {}
    for corner, liberty in [("slow", arguments.slow_liberty), ("fast", arguments.fast_liberty)]:
        arrival[corner], clock_drivers = clock_session(arguments, corner, liberty)
        outside = sorted(name for name in clock_drivers if classes.get(name) not in ("clock tree", "clock gates"))
        if outside:
            raise Failure(f"{len(outside)} cells drive clock nets but are not in the clock tree, {outside[:3]}")
        if cells["macros"] and not any(group == "register_files" for _, group in arrival[corner]):
            raise Failure(f"{corner} corner: no register file clock pin was timed")

    # Write the table and its figures
    figures = {
        "design": netlist.module,
        "netlist": arguments.netlist,
        "database": arguments.db,
        "parasitics": arguments.spef,
        "power_report": report_path,
        "cell_area_um2": round(cell_area, 2),
        "signed_off_cell_area_um2": signed_area,
        "signed_off_row": row,
        "classes": {group: {"cells": cells[group], "area_um2": round(area[group], 2),
                            "power_mw": round(by_class[group]["total"], 4),
                            "leakage_mw": round(by_class[group]["leakage"], 6)} for group in CLASSES + ["macros"]},
        "left_out": {group: {"cells": cells[group], "area_um2": round(area[group], 2),
                             "power_mw": round(by_class[group]["total"], 4),
                             "leakage_mw": round(by_class[group]["leakage"], 6)} for group in LEFT_OUT.values()},
        "unmatched_prefixes": {prefix: count for (prefix, _), count in sorted(unmatched.items())},
        "hold": {kind: dict(entry, area_um2=round(entry["area_um2"], 2)) for kind, entry in hold.items()},
        "power_mw": power,
        "instance_power_mw": round(summed["total"], 4),
        "macro_power_added_mw": round(added, 4),
        "flavours": {flavour: {"cells": entry["cells"], "leakage_mw": round(entry["leakage"], 6)}
                     for flavour, entry in flavours.items()},
        "slvt_share_pct": round(slvt_share, 2),
        "clock_arrival_ps": {corner: {clock: {CLOCK_GROUPS[group]: dict(zip(("pins", "min", "mean", "max"), groups[(clock, group)]))
                                              for group in CLOCK_GROUPS if (clock, group) in groups}
                                      for clock in sorted({clock for clock, _ in groups})}
                             for corner, groups in arrival.items()},
    }
    with open(os.path.join(arguments.output, "baseline.json"), "w") as handle:
        json.dump(figures, handle, indent=2)
        handle.write("\n")
    write_table(figures, os.path.join(arguments.output, "baseline.rst"))
    progress(f"wrote {arguments.output}/baseline.rst and baseline.json in {time.time() - started:.0f} s")

    # Judge the hold buffers against the release's limit, once the table is written
    if arguments.hold_limit is not None:
        if cells["hold buffers"] > arguments.hold_limit:
            raise Failure(f"{cells['hold buffers']:,} hold buffers, over the limit of {arguments.hold_limit:,}")
        progress(f"PASS {cells['hold buffers']:,} hold buffers, {arguments.hold_limit:,} at most")


if __name__ == "__main__":
    try:
        main()
    except Failure as failure:
        progress(f"FAIL {failure}")
        sys.exit(1)
