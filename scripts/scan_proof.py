#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_proof.py : func-mode scan port cones on gate netlists
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys
import time
import traceback
from pathlib import Path

CONSTANTS = {"1'b0": 0, "1'b1": 1}
SHOWN = 3


class ProofError(Exception):
    pass


def fail(message):
    raise ProofError(message)


# ================================================================ Boolean functions
FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|([!'*&+|^()]))")


def parse_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = FUNCTION_TOKEN.match(text, position)
        if not found:
            fail(f"cannot parse function \"{text}\"")
        position = found.end()
        if found[1]:
            tokens.append(("name", found[1]))
        elif found[2]:
            tokens.append(("const", int(found[2])))
        elif found[3]:
            tokens.append((found[3], None))
    tokens.append(("end", None))
    index = 0

    def peek():
        return tokens[index][0]

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    # Liberty precedence, from the loosest: + |, then * & and juxtaposition,
    # then ^, then ! and '.
    def disjunction():
        node = conjunction()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, conjunction())
        return node

    def conjunction():
        node = exclusive()
        while peek() in ("*", "&", "name", "const", "(", "!"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def exclusive():
        node = unary()
        while peek() == "^":
            take()
            node = ("xor", node, unary())
        return node

    def unary():
        if peek() == "!":
            take()
            return ("not", unary())
        kind, value = take()
        if kind == "name":
            node = ("name", value)
        elif kind == "const":
            node = ("const", value)
        elif kind == "(":
            node = disjunction()
            if take()[0] != ")":
                fail(f"unbalanced function \"{text}\"")
        else:
            fail(f"cannot parse function \"{text}\"")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = disjunction()
    if peek() != "end":
        fail(f"cannot parse function \"{text}\"")
    return tree


def names_of(tree, found):
    if tree[0] == "name":
        found.add(tree[1])
    for child in tree[1:]:
        if isinstance(child, tuple):
            names_of(child, found)
    return found


def evaluate(tree, values):
    kind = tree[0]
    if kind == "name":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Function:
    """A Liberty function held as a truth table over its own variables."""

    def __init__(self, text):
        self.text = text
        tree = parse_function(text)
        self.names = sorted(names_of(tree, set()))
        width = len(self.names)
        if width > 12:
            fail(f"function \"{text}\" has {width} variables")
        self.table = [evaluate(tree, {name: (row >> bit) & 1 for bit, name in enumerate(self.names)})
                      for row in range(1 << width)]
        self.memo = {}

    def analyse(self, known):
        """(value, free variables it depends on) with known variables held.
        The value is None unless the held ones fix the function."""
        key = tuple(known.get(name) for name in self.names)
        if key in self.memo:
            return self.memo[key]
        mask = value = 0
        for bit, held in enumerate(key):
            if held is not None:
                mask |= 1 << bit
                value |= held << bit
        rows = [row for row in range(len(self.table)) if row & mask == value]
        depends = frozenset(name for bit, name in enumerate(self.names) if not mask >> bit & 1
                            and any(self.table[row] != self.table[row ^ (1 << bit)] for row in rows))
        result = (None if depends else self.table[rows[0]], depends)
        self.memo[key] = result
        return result


# ================================================================ Liberty
LIBERTY_CELL = re.compile(r"^[ \t]*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", re.M)
LIBERTY_TYPE = re.compile(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}")
LIBERTY_TOKEN = re.compile(r"""
    (?P<open>(?P<group>\w+)\s*\((?P<args>[^()]*)\)\s*\{)
  | (?P<close>\})
  | (?P<attribute>(?P<key>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\[\s\S])*"|[^;{}"]*?)\s*;)
  | "(?:[^"\\]|\\[\s\S])*"
  | /\*[\s\S]*?\*/
""", re.X)


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.children = []

    def first(self, kind):
        return next((child for child in self.children if child.kind == kind), None)


def parse_groups(text, where):
    root = Group("root", "")
    stack = [root]
    for found in LIBERTY_TOKEN.finditer(text):
        if found["open"]:
            group = Group(found["group"], found["args"].strip().strip('"'))
            stack[-1].children.append(group)
            stack.append(group)
        elif found["close"]:
            if len(stack) == 1:
                fail(f"unbalanced braces in {where}")
            stack.pop()
            if len(stack) == 1:
                return root
        elif found["attribute"]:
            value = found["value"].strip()
            if value.startswith('"'):
                value = re.sub(r"\\\s*\n", " ", value[1:-1])
            stack[-1].attributes[found["key"]] = value
    fail(f"unbalanced braces in {where}")


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind             # logic, flop, latch, gate, macro
        self.inputs = set()
        self.outputs = {}            # pin -> Function, or None where state drives it
        self.buses = {}              # bus -> bit pins, most significant first
        self.supplies = set()
        self.clocks = set()
        self.enables = set()
        self.state = {}              # next_state, clocked_on, data_in, enable, clear, preset
        self.scan = False


def pin_functions(cell, group, types, where):
    cell.supplies = {pin.name for pin in group.children if pin.kind == "pg_pin"}
    for pin in group.children:
        if pin.kind not in ("pin", "bus"):
            continue
        direction = pin.attributes.get("direction")
        if direction == "internal":
            continue
        if direction not in ("input", "output"):
            fail(f"{where}: pin {pin.name} has direction {direction}")
        if "three_state" in pin.attributes:
            fail(f"{where}: pin {pin.name} is three-state")
        bits = [pin.name]
        if pin.kind == "bus":
            bus_type = types.get(pin.attributes.get("bus_type"))
            if bus_type is None:
                fail(f"{where}: bus {pin.name} has no known bus_type")
            high, low = bus_type
            step = -1 if high >= low else 1
            bits = [f"{pin.name}[{index}]" for index in range(high, low + step, step)]
            cell.buses[pin.name] = bits
        for bit in bits:
            if direction == "input":
                cell.inputs.add(bit)
                if pin.attributes.get("clock") == "true" or pin.attributes.get("clock_gate_clock_pin") == "true":
                    cell.clocks.add(bit)
                if "true" in (pin.attributes.get("clock_gate_enable_pin"), pin.attributes.get("clock_gate_test_pin")):
                    cell.enables.add(bit)
            else:
                text = pin.attributes.get("function")
                cell.outputs[bit] = Function(text) if text else None


def build_cell(group, types, macro, where):
    storage = group.first("ff") or group.first("latch")
    if group.first("ff_bank") or group.first("latch_bank"):
        fail(f"{where}: banked storage is not modelled")
    # The SRAM views carry timing only, so every input of a macro counts as
    # a state input.
    if macro:
        kind = "macro"
    elif storage is not None:
        kind = "flop" if storage.kind == "ff" else "latch"
    elif "clock_gating_integrated_cell" in group.attributes or group.first("statetable"):
        kind = "gate"
    else:
        kind = "logic"
    cell = Cell(group.name, kind)
    pin_functions(cell, group, types, where)

    if kind in ("flop", "latch"):
        for key in ("next_state", "clocked_on", "data_in", "enable", "clear", "preset"):
            if key in storage.attributes:
                cell.state[key] = Function(storage.attributes[key])
        needed = ("next_state", "clocked_on") if kind == "flop" else ("data_in", "enable")
        if any(key not in cell.state for key in needed):
            fail(f"{where}: {storage.kind} group without {' and '.join(needed)}")
        state_names = set(re.split(r"\s*,\s*", storage.name))
        for key, function in cell.state.items():
            if not set(function.names) <= cell.inputs:
                fail(f"{where}: {key} reads {', '.join(sorted(set(function.names) - cell.inputs))}")
        for pin, function in cell.outputs.items():
            if function is None or not set(function.names) <= state_names | cell.inputs:
                fail(f"{where}: output {pin} has no function of the stored state")
            cell.outputs[pin] = None
        cell.clocks |= set(cell.state.get("clocked_on", cell.state.get("enable")).names)
        cell.scan = kind == "flop" and {"SE", "SI"} <= set(cell.state["next_state"].names)
    elif kind == "gate":
        if not cell.clocks or not cell.enables:
            fail(f"{where}: clock gate without clock and enable pin attributes")
        table = group.first("statetable")
        if table is not None:
            inputs = set(table.name.split(",")[0].strip('" ').split())
            if not inputs <= cell.clocks | cell.enables:
                fail(f"{where}: statetable reads {', '.join(sorted(inputs - cell.clocks - cell.enables))}")
        cell.outputs = dict.fromkeys(cell.outputs)
    elif kind == "logic":
        if not cell.outputs:
            fail(f"{where}: no output pin")
        for pin, function in cell.outputs.items():
            if function is None:
                fail(f"{where}: output {pin} has no function")
            if not set(function.names) <= cell.inputs:
                fail(f"{where}: output {pin} reads {', '.join(sorted(set(function.names) - cell.inputs))}")
    else:
        cell.outputs = dict.fromkeys(cell.outputs)
    return cell


def read_liberty(paths, macro_paths, wanted):
    cells = {}
    for path, macro in [(path, False) for path in paths] + [(path, True) for path in macro_paths]:
        if not path.is_file():
            fail(f"missing Liberty {path}")
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rb") as handle:
            text = handle.read().decode("latin-1")
        starts = list(LIBERTY_CELL.finditer(text))
        if not starts:
            fail(f"no cell in {path}")
        types = {found[1]: (int(re.search(r"bit_from\s*:\s*(\d+)", found[2])[1]),
                            int(re.search(r"bit_to\s*:\s*(\d+)", found[2])[1]))
                 for found in LIBERTY_TYPE.finditer(text[:starts[0].start()])}
        for index, start in enumerate(starts):
            name = start[1]
            if name not in wanted or name in cells:
                continue
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            where = f"{path.name} cell {name}"
            root = parse_groups(text[start.start():end], where)
            group = root.first("cell")
            if group is None:
                fail(f"cannot read {where}")
            cells[name] = build_cell(group, types, macro, where)
    return cells


def platform_liberty(platform, corner, macros):
    """kit_libs and macro_lib of the flow's platform file, through the Tcl
    interpreter that ships with Python's tkinter."""
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the kit Liberty cannot be found")
    if not platform.is_file():
        fail(f"missing platform file {platform}")
    try:
        import tkinter
        interpreter = tkinter.Tcl()
    except Exception as error:
        fail(f"no Tcl interpreter to read {platform}: {error}")
    try:
        interpreter.eval(f"source {{{platform}}}")
        kit = interpreter.splitlist(interpreter.eval(f"kit_libs {corner}"))
        macro = [interpreter.eval(f"macro_lib {name}") for name in macros]
    except Exception as error:
        fail(f"{platform}: {error}")
    return [Path(path) for path in kit], [Path(path) for path in macro]


# ================================================================ Verilog netlists
VERILOG_TOKEN = re.compile(r"\\\S+|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*[\s\S]*?\*/|\S")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []          # (master, name, {pin: expression})
        self.assigns = []            # (left expression, right expression)

    def bits(self, expression):
        """Bit names of an expression, most significant first."""
        if expression[0] == "concat":
            return [bit for part in expression[1] for bit in self.bits(part)]
        if expression[0] == "const":
            return list(expression[1])
        _, name, select = expression
        if select is None:
            if name in self.ranges:
                high, low = self.ranges[name]
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            return [name]
        high, low = select
        if name not in self.ranges:
            fail(f"{self.name}: {name} is selected but not declared as a bus")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def port_bits(self, name):
        return self.bits(("name", name, None))

    def pin_bits(self, pin):
        """A port, or one bit of a bus port named as an escaped pin."""
        if pin in self.directions:
            return self.port_bits(pin)
        found = re.fullmatch(r"(.+)\[(\d+)\]", pin)
        if found and found[1] in self.directions and pin in self.port_bits(found[1]):
            return [pin]
        fail(f"{self.name} has no port {pin}")


def constant_bits(text):
    found = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])([0-9a-fA-F_]+)", text)
    if not found:
        fail(f"constant {text} holds x or z")
    width = int(found[1]) if found[1] else 32
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[found[2].lower()]
    value = int(found[3].replace("_", ""), base)
    return ["1'b1" if value >> bit & 1 else "1'b0" for bit in reversed(range(width))]


def parse_verilog(path):
    if not path.is_file():
        fail(f"missing netlist {path}")
    tokens = [token for token in VERILOG_TOKEN.findall(path.read_text(errors="replace"))
              if not token.startswith(("//", "/*"))]
    tokens.append("")
    index = 0
    modules = {}
    context = [path.name]

    def peek():
        return tokens[index]

    def take(expected=None):
        nonlocal index
        token = tokens[index]
        if expected is not None and token != expected:
            fail(f"{' '.join(context)}: expected '{expected}', found '{token or 'end of file'}'")
        if not token:
            fail(f"{' '.join(context)}: unexpected end of file")
        index += 1
        return token

    def identifier():
        token = take()
        if token.startswith("\\"):
            return token[1:]
        if not re.fullmatch(r"[A-Za-z_][\w$]*", token):
            fail(f"{' '.join(context)}: expected a name, found '{token}'")
        return token

    def number():
        token = take()
        if not token.isdigit():
            fail(f"{' '.join(context)}: expected a number, found '{token}'")
        return int(token)

    def expression():
        token = peek()
        if token == "{":
            take()
            parts = [expression()]
            while peek() == ",":
                take()
                parts.append(expression())
            take("}")
            return ("concat", parts)
        if "'" in token:
            return ("const", constant_bits(take()))
        name = identifier()
        select = None
        if peek() == "[":
            take()
            high = low = number()
            if peek() == ":":
                take()
                low = number()
            take("]")
            select = (high, low)
        return ("name", name, select)

    while peek():
        take("module")
        module = Module(identifier())
        context[1:] = [f"module {module.name}"]
        if module.name in modules:
            fail(f"{path.name}: module {module.name} is defined twice")
        modules[module.name] = module
        if peek() == "(":
            take()
            while peek() != ")":
                module.ports.append(identifier())
                if peek() == ",":
                    take()
            take(")")
        take(";")
        while peek() != "endmodule":
            keyword = peek()
            if keyword in ("input", "output", "inout", "wire"):
                take()
                span = None
                if peek() == "[":
                    take()
                    high = number()
                    take(":")
                    span = (high, number())
                    take("]")
                while True:
                    name = identifier()
                    if span:
                        module.ranges[name] = span
                    if keyword != "wire":
                        module.directions[name] = keyword
                    if peek() != ",":
                        break
                    take()
                take(";")
            elif keyword == "assign":
                take()
                while True:
                    left = expression()
                    take("=")
                    module.assigns.append((left, expression()))
                    if peek() != ",":
                        break
                    take()
                take(";")
            elif keyword in ("", "module"):
                fail(f"{' '.join(context)}: no endmodule")
            else:
                master = identifier()
                if peek() == "#":
                    fail(f"{' '.join(context)}: parameters on {master} are not supported")
                name = identifier()
                context[2:] = [f"instance {name}"]
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = identifier()
                    take("(")
                    if peek() != ")":
                        pins[pin] = expression()
                    take(")")
                    if peek() == ",":
                        take()
                take(")")
                take(";")
                del context[2:]
                module.instances.append((master, name, pins))
        take("endmodule")
        for port in module.ports:
            if port not in module.directions:
                fail(f"{path.name}: port {port} of {module.name} has no direction")
    return modules


# ================================================================ flat design
class Instance:
    __slots__ = ("cell", "path", "pins")

    def __init__(self, cell, path, pins):
        self.cell = cell
        self.path = path
        self.pins = pins


class Design:
    def __init__(self, modules, cells, top):
        self.cells = cells
        self.names = []
        self.ids = {}
        self.parent = []
        self.instances = []
        self.unknown = []
        self.physical = 0
        self.modules_used = set()
        for name in CONSTANTS:
            self.net(name)
        self.top = modules[top]
        for port in self.top.ports:
            for bit in self.top.port_bits(port):
                self.net(bit)
        self.elaborate(modules, self.top, "", 0)
        self.finish()

    def net(self, name):
        if name in self.ids:
            return self.ids[name]
        number = len(self.names)
        self.ids[name] = number
        self.names.append(name)
        self.parent.append(number)
        return number

    def find(self, number):
        root = number
        while self.parent[root] != root:
            root = self.parent[root]
        while self.parent[number] != root:
            self.parent[number], number = root, self.parent[number]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        # A constant stays the root, so its value is found by id.
        if second < len(CONSTANTS):
            first, second = second, first
        if first < len(CONSTANTS) and second < len(CONSTANTS):
            fail("1'b0 and 1'b1 are joined by the netlist")
        self.parent[second] = first

    def local(self, prefix, bit):
        return self.ids[bit] if bit in CONSTANTS else self.net(prefix + bit)

    def elaborate(self, modules, module, prefix, depth):
        if depth > 16:
            fail(f"hierarchy deeper than 16 levels at {prefix}")
        self.modules_used.add(module.name)
        for left, right in module.assigns:
            left_bits, right_bits = module.bits(left), module.bits(right)
            if len(left_bits) != len(right_bits):
                fail(f"{module.name}: assign of {len(right_bits)} bits to {len(left_bits)}")
            for target, source in zip(left_bits, right_bits):
                self.join(self.local(prefix, target), self.local(prefix, source))

        for master, name, connections in module.instances:
            path = prefix + name
            if master in modules:
                child = modules[master]
                for pin, expression in connections.items():
                    outer, inner = module.bits(expression), child.pin_bits(pin)
                    if len(outer) != len(inner):
                        fail(f"{path}: port {pin} of {len(inner)} bits joined to {len(outer)}")
                    for target, source in zip(inner, outer):
                        self.join(self.net(f"{path}/{target}"), self.local(prefix, source))
                self.elaborate(modules, child, path + "/", depth + 1)
                continue

            # Taps and fill have no Liberty and no connection. Any other cell
            # unknown to the Liberty stops the proof.
            cell = self.cells.get(master)
            if cell is None:
                if connections:
                    self.unknown.append(f"{path} ({master})")
                else:
                    self.physical += 1
                continue
            pins = {}
            for pin, expression in connections.items():
                if pin in cell.supplies:
                    continue
                outer = module.bits(expression)
                inner = cell.buses.get(pin, [pin])
                if inner == [pin] and pin not in cell.inputs and pin not in cell.outputs:
                    fail(f"{path}: {master} has no signal pin {pin}")
                if len(outer) != len(inner):
                    fail(f"{path}: pin {pin} of {len(inner)} bits joined to {len(outer)}")
                for target, source in zip(inner, outer):
                    pins[target] = self.local(prefix, source)
            self.instances.append(Instance(cell, path, pins))

    def finish(self):
        for instance in self.instances:
            instance.pins = {pin: self.find(net) for pin, net in instance.pins.items()}
        self.drivers = {}
        self.loads = {}
        self.ports = {}
        for port in self.top.ports:
            direction = self.top.directions[port]
            for bit in self.top.port_bits(port):
                net = self.find(self.ids[bit])
                self.ports[bit] = (direction, net)
                if direction in ("input", "inout"):
                    self.drivers.setdefault(net, []).append((None, bit))
                if direction in ("output", "inout"):
                    self.loads.setdefault(net, []).append((None, bit))
        for number, instance in enumerate(self.instances):
            for pin, net in instance.pins.items():
                side = self.drivers if pin in instance.cell.outputs else self.loads
                side.setdefault(net, []).append((number, pin))
        for net, drivers in self.drivers.items():
            if len(drivers) > 1 or (drivers and net < len(CONSTANTS)):
                fail(f"net {self.names[net]} has {len(drivers) + (net < len(CONSTANTS))} drivers")

    def driven(self, net):
        return net is not None and (net < len(CONSTANTS) or net in self.drivers)

    def state(self, values, net):
        if net in values:
            return str(values[net])
        return "free" if self.driven(net) else "undriven"


# ================================================================ constants
def held_inputs(instance, function, values):
    return {name: values[instance.pins[name]] for name in function.names if instance.pins.get(name) in values}


def reads(instance, function, pin, values):
    return function is not None and pin in function.analyse(held_inputs(instance, function, values))[1]


def propagate(design, holds):
    values = {0: 0, 1: 1}
    for name, value in holds.items():
        if name not in design.ports or design.ports[name][0] != "input":
            fail(f"{name} is not an input port of {design.top.name}")
        net = design.ports[name][1]
        if values.get(net, value) != value:
            fail(f"{name}={value} contradicts the netlist's constant {values[net]}")
        values[net] = value

    pending = [number for number, instance in enumerate(design.instances) if instance.cell.kind == "logic"]
    while pending:
        instance = design.instances[pending.pop()]
        for pin, function in instance.cell.outputs.items():
            net = instance.pins.get(pin)
            if net is None or net in values:
                continue
            value, _ = function.analyse(held_inputs(instance, function, values))
            if value is None:
                continue
            values[net] = value
            pending.extend(load for load, _ in design.loads.get(net, []) if load is not None
                           and design.instances[load].cell.kind == "logic")
    return values


# ================================================================ cones
ENDPOINT = "scan input"


def arrive(design, values, instance, pin):
    """Outputs that a cone arriving at an input pin goes on to, and the
    reason why it must not arrive there, or ENDPOINT."""
    cell = instance.cell
    state = cell.state
    if cell.kind == "logic":
        return [out for out, function in cell.outputs.items() if reads(instance, function, pin, values)], None
    if cell.kind == "macro":
        return [], "macro input"
    if pin in cell.clocks:
        return [], "clock pin"
    if cell.kind == "gate":
        return [], "clock-gate enable" if pin in cell.enables else "clock-gate input"
    if reads(instance, state.get("clear"), pin, values) or reads(instance, state.get("preset"), pin, values):
        return [], "asynchronous input"
    if cell.kind == "latch":
        if pin not in state["data_in"].names:
            return [], "latch input"
        return (list(cell.outputs) if reads(instance, state["data_in"], pin, values) else []), None
    if reads(instance, state["next_state"], pin, values):
        if cell.scan:
            return [], f"next state, SE {design.state(values, instance.pins.get('SE'))}"
        return [], "next state"
    # SI ends the cone only where the constants take it out of the next
    # state, which for SDFH means SE at 0.
    if cell.scan and pin == "SI":
        return [], ENDPOINT
    return [], "flop input"


def forward_cone(design, values, source):
    """Cells that a port bit passes given the constants, the scan inputs
    that end its cone, and the pins where it must not arrive."""
    cone = {source}
    queue = [source]
    cells = set()
    endpoints, offenders = [], []
    while queue:
        net = queue.pop()
        for number, pin in design.loads.get(net, []):
            if number is None:
                offenders.append((pin, "output port"))
                continue
            # A floating input beside the cone would leave the answer to its
            # value, so it counts against the port.
            instance = design.instances[number]
            for other in sorted(instance.cell.inputs - {pin}):
                if not design.driven(instance.pins.get(other)):
                    offenders.append((f"{instance.path}/{other}", "undriven input beside the cone"))
            outputs, reason = arrive(design, values, instance, pin)
            if reason == ENDPOINT:
                endpoints.append(f"{instance.path}/{pin}")
            elif reason:
                offenders.append((f"{instance.path}/{pin}", reason))
            if outputs:
                cells.add(number)
            for out in outputs:
                target = instance.pins.get(out)
                if target is not None and target not in cone:
                    cone.add(target)
                    queue.append(target)
    return cells, endpoints, offenders


def chain_tap(design, values, port):
    """The scan flop that a scan output shows, through cells that the
    constants leave as buffers or inverters."""
    net = design.ports[port][1]
    stages = inversions = 0
    seen = set()
    while True:
        if net in values:
            return None, f"constant {values[net]}"
        drivers = design.drivers.get(net, [])
        if not drivers:
            return None, f"net {design.names[net]} is undriven"
        if net in seen:
            return None, f"loop at {design.names[net]}"
        seen.add(net)
        number, pin = drivers[0]
        if number is None:
            return None, f"driven by input port {pin}"
        instance = design.instances[number]
        cell = instance.cell
        if cell.kind == "flop" and cell.scan:
            return (instance, stages, inversions), None
        if cell.kind != "logic":
            return None, f"{cell.kind} {instance.path}/{pin} ({cell.name})"
        function = cell.outputs[pin]
        held = held_inputs(instance, function, values)
        _, depends = function.analyse(held)
        if len(depends) != 1:
            return None, f"logic {instance.path}/{pin} ({cell.name}) reads {len(depends)} free inputs"
        (source,) = depends
        inversions += function.analyse({**held, source: 0})[0]
        stages += 1
        net = instance.pins[source]


# ================================================================ proof
def bit_index(bit):
    found = re.search(r"\[(\d+)\]$", bit)
    return int(found[1]) if found else -1


def count(number, noun):
    return f"{number} {noun}" + ("" if number == 1 else "s")


def describe(items, limit):
    shown = ", ".join(items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


def prove(args, report):
    started = time.monotonic()
    holds = {}
    for hold in args.hold:
        name, _, value = hold.partition("=")
        if value not in ("0", "1"):
            fail(f"hold {hold} is not NAME=0 or NAME=1")
        holds[name] = int(value)
    for name in args.free:
        if name not in holds:
            fail(f"{name} is not held, so it cannot be freed")
        del holds[name]

    modules = {}
    paths = [args.top_netlist] + ([args.block_netlist] if args.block else [])
    if args.block and args.block_netlist is None:
        fail(f"--block {args.block} needs --block-netlist")
    for path in paths:
        for name, module in parse_verilog(path).items():
            if name in modules:
                fail(f"module {name} is defined in two netlists")
            modules[name] = module
    if args.top not in modules:
        fail(f"no module {args.top} in {args.top_netlist}")
    if args.block and args.block not in modules:
        fail(f"no module {args.block} in {args.block_netlist}")

    masters = {master for module in modules.values() for master, _, _ in module.instances} - set(modules)
    kit, macros = platform_liberty(args.platform, args.corner, args.macros)
    library = read_liberty(kit, macros, masters)
    design = Design(modules, library, args.top)
    if args.block and args.block not in design.modules_used:
        fail(f"{args.top} holds no instance of {args.block}")
    if design.unknown:
        fail(f"no Liberty cell for {describe(design.unknown, SHOWN)}")
    values = propagate(design, holds)

    if design.top.directions.get(args.scan_in) != "input" or design.top.directions.get(args.scan_out) != "output":
        fail(f"{args.top} has no input {args.scan_in} and output {args.scan_out}")
    scan_in, scan_out = (sorted(design.top.port_bits(name), key=bit_index) for name in (args.scan_in, args.scan_out))

    kinds = {}
    for instance in design.instances:
        kinds[instance.cell.kind] = kinds.get(instance.cell.kind, 0) + 1
    kind_text = ", ".join(f"{number} {kind}" for kind, number in sorted(kinds.items()))
    scan_flops = [instance for instance in design.instances if instance.cell.scan]
    held_low = sum(values.get(instance.pins.get("SE")) == 0 for instance in scan_flops)
    report.append(f"top          {args.top}")
    report.append(f"netlists     {' '.join(str(path) for path in paths)}")
    report.append(f"liberty      {len(kit)} kit and {len(macros)} macro files, corner {args.corner}")
    report.append(f"holds        {' '.join(f'{name}={value}' for name, value in holds.items()) or 'none'}")
    report.append(f"cells        {len(design.instances)} ({kind_text}), {design.physical} physical only")
    report.append(f"constants    {len(values) - 2} nets")
    report.append(f"scan flops   {len(scan_flops)}, SE held at 0 on {held_low}")
    report.append("")

    failures = []
    results = []
    for bit in scan_in:
        cells, endpoints, offenders = forward_cone(design, values, design.ports[bit][1])
        report.append(f"{bit}: {count(len(cells), 'cell')}, {count(len(endpoints), 'scan input')}, "
                      f"{count(len(offenders), 'offender')}")
        report.extend(f"    through   {design.instances[number].path} ({design.instances[number].cell.name})"
                      for number in sorted(cells))
        report.extend(f"    ends at   {name}" for name in endpoints)
        report.extend(f"    reaches   {name} ({reason})" for name, reason in offenders)
        if offenders:
            text = f"reaches {describe([f'{name} ({reason})' for name, reason in offenders], SHOWN)}"
            failures.append(f"{bit} {text}")
            results.append(f"{bit:<14} FAIL  {text}")
        elif not endpoints:
            failures.append(f"{bit} reaches no scan input")
            results.append(f"{bit:<14} FAIL  reaches no scan input")
        else:
            results.append(f"{bit:<14} PASS  {count(len(cells), 'cell')} to {describe(endpoints, 1)}")

    for bit in scan_out:
        tap, problem = chain_tap(design, values, bit)
        if tap is None:
            failures.append(f"{bit} is no chain tap: {problem}")
            results.append(f"{bit:<14} FAIL  no chain tap: {problem}")
            report.append(f"{bit}: no chain tap, {problem}")
            continue
        instance, stages, inversions = tap
        text = f"{instance.path} ({instance.cell.name}) through {count(stages, 'cell')}, {inversions} inverting"
        results.append(f"{bit:<14} PASS  tap {text}")
        report.append(f"{bit}: tap {text}")

    report.append("")
    report.append(f"time         {time.monotonic() - started:.1f} s")
    return results, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--block-netlist", type=Path)
    parser.add_argument("--top", default="agate_rdx")
    parser.add_argument("--block")
    parser.add_argument("--hold", action="append", help="NAME=0 or NAME=1, scan_en=0 and test_mode=0 if none")
    parser.add_argument("--free", action="append", default=[], help="a held port left free")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--platform", type=Path, default=Path("flow/lib/platform.tcl"))
    parser.add_argument("--corner", default="SS")
    parser.add_argument("--macros", nargs="*", default=["fakeram_256x64", "fakeram7_256x256"])
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    if args.hold is None:
        args.hold = ["scan_en=0", "test_mode=0"]

    args.out.mkdir(parents=True, exist_ok=True)
    report = []
    try:
        results, failures = prove(args, report)
    except ProofError as error:
        results, failures = [], [str(error)]
    except Exception as error:
        traceback.print_exc()
        results, failures = [], [f"crashed, {type(error).__name__}: {error}"]

    for line in results:
        print(line)
    verdict = f"scan_proof {args.top}: " + ("PASS" if not failures else f"FAIL {failures[0]}")
    if len(failures) > 1:
        verdict += f" (and {len(failures) - 1} more)"
    print(verdict)
    (args.out / "scan_proof.rpt").write_text("\n".join(report + [""] + results + [verdict]) + "\n")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
