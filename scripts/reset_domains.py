#!/usr/bin/env python3
import argparse
import fnmatch
import itertools
import os
import re
import sys
from collections import defaultdict, deque
from pathlib import Path

RESETS = {"rst_core_n": 0, "rst_mac_n": 0}     # asserted value
# A reset is held for at least 16 cycles of clk_mac (interface specification, section Resets), so a
# register that loads a known value within that many edges of its clock is cleared by it.
RESET_EDGES = 16
FUNCTIONAL_MODE = {"scan_mode": 0, "scan_en": 0}
STDCELL_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib"

# First stages whose input is asynchronous by design. A register matches by its instance name with
# the bit index and the synthesis suffix taken off.
SYNCHRONIZER_FIRST_STAGES = (
    "u_packet_fifo.u_*_pointer_sync.stage1_q",
    "u_status_fifo.u_*_pointer_sync.stage1_q",
    "u_reset_*.stage1_q",
)
# Memories whose words are not read after the reset until they are written again. Map words are not
# readable after a core reset until a new frame completes (interface specification, section Resets).
SCRATCH_MEMORIES = {
    "rst_core_n": ("u_lane*.u_map.u_bank*.u_macro",),
}


class Failure(Exception):
    pass


def where(path, text, position):
    line = text.count("\n", 0, position) + 1
    return f"{path}:{line}"


# LIBERTY READER
LIBERTY_TOKEN = re.compile(r'[ \t\r]+|\\\r?\n|/\*.*?\*/|//[^\n]*|(?P<newline>\n)|(?P<string>"(?:[^"\\]|\\.)*")'
                           r'|(?P<punct>[(){};:,])|(?P<word>[^\s(){};:,"]+)|(?P<other>.)', re.S)


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""


def liberty_tokens(path, text):
    tokens = []
    for found in LIBERTY_TOKEN.finditer(text):
        if found["other"]:
            raise Failure(f"unparsed character {found['other']!r} at {where(path, text, found.start())}")
        if found["newline"]:
            tokens.append(("newline", "\n", found.start()))
        elif found["string"]:
            tokens.append(("value", found["string"][1:-1], found.start()))
        elif found["punct"]:
            tokens.append((found["punct"], found["punct"], found.start()))
        elif found["word"]:
            tokens.append(("value", found["word"], found.start()))
    return tokens


def read_liberty(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = path.read_text(errors="replace")
    tokens = liberty_tokens(path, text)
    index = 0

    def skip_newlines():
        nonlocal index
        while index < len(tokens) and tokens[index][0] == "newline":
            index += 1

    def expect(kind):
        nonlocal index
        skip_newlines()
        if index >= len(tokens) or tokens[index][0] != kind:
            position = tokens[index][2] if index < len(tokens) else len(text)
            raise Failure(f"expected '{kind}' at {where(path, text, position)}")
        index += 1

    def arguments():
        nonlocal index
        expect("(")
        items, current = [], ""
        while True:
            if index >= len(tokens):
                raise Failure(f"unclosed parenthesis in {path}")
            kind, value, _ = tokens[index]
            index += 1
            if kind == ")":
                break
            if kind == ",":
                items.append(current)
                current = ""
            elif kind != "newline":
                current += value
        if current or items:
            items.append(current)
        return items

    def body(group):
        nonlocal index
        while True:
            skip_newlines()
            if index >= len(tokens):
                raise Failure(f"unclosed group {group.kind} in {path}")
            kind, value, position = tokens[index]
            if kind == "}":
                index += 1
                return
            if kind == ";":
                index += 1
                continue
            if kind != "value":
                raise Failure(f"unexpected '{value}' at {where(path, text, position)}")
            index += 1
            skip_newlines()
            following = tokens[index][0] if index < len(tokens) else None
            if following == ":":
                # The SRAM views leave out some semicolons, so a value also ends at the line's end.
                index += 1
                words = []
                while index < len(tokens) and tokens[index][0] not in (";", "newline", "}"):
                    words.append(tokens[index][1])
                    index += 1
                group.attributes[value] = " ".join(words)
            elif following == "(":
                items = arguments()
                skip_newlines()
                if index < len(tokens) and tokens[index][0] == "{":
                    index += 1
                    child = Group(value, items)
                    body(child)
                    group.groups.append(child)
                else:
                    group.attributes.setdefault(value, items)
            else:
                raise Failure(f"unparsed statement '{value}' at {where(path, text, position)}")

    skip_newlines()
    if index >= len(tokens) or tokens[index][1] != "library":
        raise Failure(f"{path} does not begin with a library group")
    index += 1
    top = Group("library", arguments())
    expect("{")
    body(top)
    return top


# BOOLEAN FUNCTIONS
FUNCTION_TOKEN = re.compile(r"\s*(?:(?P<name>[A-Za-z_][A-Za-z0-9_\[\]]*)|(?P<constant>[01])|(?P<op>[!'()*&+|^]))")


def compile_function(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = FUNCTION_TOKEN.match(text, position)
        if not found or found.end() == position:
            raise Failure(f"unparsed function '{text}'")
        tokens.append(found["name"] or found["constant"] or found["op"])
        position = found.end()
    names = []
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def primary():
        nonlocal index
        token = peek()
        if token is None:
            raise Failure(f"unparsed function '{text}'")
        index += 1
        if token == "!":
            return f"(1^{primary()})"
        if token == "(":
            inner = either()
            if peek() != ")":
                raise Failure(f"unparsed function '{text}'")
            index += 1
            result = inner
        elif token in ("0", "1"):
            result = token
        elif token[0].isalpha() or token[0] == "_":
            if token not in names:
                names.append(token)
            result = f"v[{names.index(token)}]"
        else:
            raise Failure(f"unparsed function '{text}'")
        while peek() == "'":
            index += 1
            result = f"(1^{result})"
        return result

    def exclusive():
        result = primary()
        while peek() == "^":
            nonlocal index
            index += 1
            result = f"({result}^{primary()})"
        return result

    def both():
        nonlocal index
        result = exclusive()
        # Juxtaposed terms are a product as well.
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                index += 1
            result = f"({result}&{exclusive()})"
        return result

    def either():
        nonlocal index
        result = both()
        while peek() in ("+", "|"):
            index += 1
            result = f"({result}|{both()})"
        return result

    code = either()
    if index != len(tokens):
        raise Failure(f"unparsed function '{text}'")
    return names, eval(f"lambda v: {code}")


# CELL MODELS
DEPENDENCE = {}


class Cell:
    def __init__(self, name):
        self.name = name
        self.kind = None                 # combinational, flop, latch, clock_gate, macro
        self.pins = {}                   # pin bit: direction
        self.buses = {}                  # bus: pin bits from first to last
        self.functions = {}              # output or state term: (inputs, evaluate)
        self.roles = {}                  # register input: clock, async, data, enable, test
        self.register_outputs = []
        self.state_variables = []
        self.state_outputs = {}          # register output: (state variables, evaluate)
        self.clear_states = ("X", "X")   # state variables when clear and preset meet
        self.problem = None

    def dependence(self, term, known):
        inputs, evaluate = self.functions[term]
        key = (self.name, term, tuple(known.get(pin) for pin in inputs))
        if key not in DEPENDENCE:
            free = [pin for pin in inputs if known.get(pin) is None]
            values = {}
            for bits in itertools.product((0, 1), repeat=len(free)):
                assignment = dict(zip(free, bits))
                values[bits] = evaluate([known[pin] if pin in known else assignment[pin] for pin in inputs]) & 1
            depends = set()
            for position, pin in enumerate(free):
                if any(values[bits] != values[bits[:position] + (1,) + bits[position + 1:]]
                       for bits in values if bits[position] == 0):
                    depends.add(pin)
            seen = set(values.values())
            DEPENDENCE[key] = (depends, seen.pop() if len(seen) == 1 else None)
        return DEPENDENCE[key]


def pin_names(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", text or ""))


def bus_bits(library, bus_group):
    type_name = bus_group.attributes.get("bus_type")
    for group in library.children("type"):
        if group.name == type_name:
            first = int(group.attributes.get("bit_from", "0"))
            last = int(group.attributes.get("bit_to", "0"))
            step = -1 if first > last else 1
            return [f"{bus_group.name}[{bit}]" for bit in range(first, last + step, step)]
    raise Failure(f"bus {bus_group.name} has unknown type {type_name}")


def cell_model(library, group):
    cell = Cell(group.name)
    pin_groups = {}
    for pin in group.children("pin"):
        pin_groups[pin.name] = [pin]
    for bus in group.children("bus"):
        bits = bus_bits(library, bus)
        cell.buses[bus.name] = bits
        for bit in bits:
            pin_groups[bit] = [bus] + bus.children("pin")

    attributes = {}
    edges = []
    for pin, groups in pin_groups.items():
        merged = {}
        for entry in groups:
            merged.update(entry.attributes)
            edges += [(pin, arc.attributes.get("timing_type", "combinational")) for arc in entry.children("timing")]
        direction = merged.get("direction")
        if direction not in ("input", "output", "inout", "internal"):
            cell.problem = f"pin {pin} has no direction"
            return cell
        if direction != "internal":
            cell.pins[pin] = direction
        attributes[pin] = merged

    inputs = [pin for pin, direction in cell.pins.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.pins.items() if direction != "input"]
    states = group.children("ff") + group.children("latch")

    def compiled(text, allowed):
        names, evaluate = compile_function(text)
        unknown = [name for name in names if name not in allowed]
        if unknown:
            cell.problem = f"'{text}' uses {', '.join(unknown)}"
        return names, evaluate

    # FLOPS AND LATCHES
    if states:
        state = states[0]
        cell.kind = "flop" if state.kind == "ff" else "latch"
        variables = state.arguments
        cell.state_variables = variables
        terms = state.attributes
        clocks = pin_names(terms.get("clocked_on")) | pin_names(terms.get("enable"))
        clears = pin_names(terms.get("clear")) | pin_names(terms.get("preset"))
        for pin in inputs:
            cell.roles[pin] = "clock" if pin in clocks else "async" if pin in clears else "data"
        for term in ("clear", "preset"):
            if term in terms:
                cell.functions[term] = compiled(terms[term], inputs)
        loaded = terms.get("next_state") or terms.get("data_in")
        if not loaded:
            cell.problem = "no next state"
            return cell
        cell.functions["next"] = compiled(loaded, inputs)
        cell.clear_states = (terms.get("clear_preset_var1", "X"), terms.get("clear_preset_var2", "X"))
        for pin in outputs:
            used = pin_names(attributes[pin].get("function"))
            if used and used <= set(variables):
                cell.register_outputs.append(pin)
                cell.state_outputs[pin] = compiled(attributes[pin]["function"], variables)
            elif used and not used & set(variables):
                cell.functions[pin] = compiled(attributes[pin]["function"], inputs)
            else:
                cell.problem = f"output {pin} has no usable function"
        return cell

    # CLOCK GATES
    if "clock_gating_integrated_cell" in group.attributes:
        cell.kind = "clock_gate"
        for pin in inputs:
            flags = attributes[pin]
            if flags.get("clock_gate_clock_pin") == "true":
                cell.roles[pin] = "clock"
            elif flags.get("clock_gate_enable_pin") == "true":
                cell.roles[pin] = "enable"
            elif flags.get("clock_gate_test_pin") == "true":
                cell.roles[pin] = "test"
            else:
                cell.problem = f"input {pin} of a clock gate has no role"
        cell.register_outputs = [pin for pin in outputs if attributes[pin].get("clock_gate_out_pin") == "true"]
        if len(cell.register_outputs) != len(outputs) or list(cell.roles.values()).count("clock") != 1:
            cell.problem = "a clock gate with other than one clock in and one gated clock out"
        return cell

    # COMBINATIONAL CELLS
    stateful = any(child.kind == "statetable" for child in group.groups)
    if all("function" in attributes[pin] for pin in outputs) and not stateful:
        cell.kind = "combinational"
        for pin in outputs:
            cell.functions[pin] = compiled(attributes[pin]["function"], inputs)
        return cell

    # MACROS
    launched = [kind for pin, kind in edges if pin in outputs]
    if outputs and launched and all(kind in ("rising_edge", "falling_edge") for kind in launched):
        cell.kind = "macro"
        for pin in inputs:
            cell.roles[pin] = "clock" if attributes[pin].get("clock") == "true" else "data"
        cell.register_outputs = outputs
        return cell

    cell.problem = "neither combinational nor a known kind of register"
    return cell


def read_cells(paths):
    cells = {}
    for path in paths:
        library = read_liberty(path)
        for group in library.children("cell"):
            cells[group.name] = cell_model(library, group)
    return cells


# NETLIST READER
VERILOG_TOKEN = re.compile(r"(?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))|(?P<escaped>\\\S+)"
                           r"|(?P<name>[A-Za-z_][A-Za-z0-9_$]*)|(?P<constant>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)"
                           r"|(?P<number>\d+)|(?P<punct>[()\[\]{}.,;:=#])|(?P<other>.)", re.S)
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "supply0", "supply1", "tri"}


def constant_bits(text):
    width, _, value = text.partition("'")
    base, digits = value.lstrip("sS")[0].lower(), value.lstrip("sS")[1:].replace("_", "").lower()
    if base == "d":
        bits = bin(int(digits))[2:] if digits.isdigit() else None
        if bits is None:
            raise Failure(f"unparsed constant {text}")
    else:
        size = {"b": 1, "o": 3, "h": 4}[base]
        bits = "".join(digit * size if digit in "xz?" else format(int(digit, 16), f"0{size}b") for digit in digits)
    width = int(width) if width else len(bits)
    bits = bits.rjust(width, "0")[-width:]
    return [None if bit in "xz?" else int(bit) for bit in bits]


class Netlist:
    def __init__(self):
        self.name = None
        self.ports = {}                  # port bit: direction
        self.vectors = {}                # vector name: bits from first to last
        self.instances = {}              # instance: (cell, {pin: bits}, position)
        self.assigns = []                # (target net, source net or constant)


def net_key(token):
    if token.startswith("\\"):
        name = token[1:]
        return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else token
    return token


def display(net):
    return net[1:] if net.startswith("\\") else net


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise Failure(f"{path} is missing")
    text = path.read_text(errors="replace")
    tokens = []
    for found in VERILOG_TOKEN.finditer(text):
        if found["space"]:
            continue
        if found["other"]:
            raise Failure(f"cannot parse {where(path, text, found.start())}: {found['other']!r}")
        kind = next(key for key in ("escaped", "name", "constant", "number", "punct") if found[key])
        tokens.append((kind, found[0], found.start()))
    netlist = Netlist()
    index = 0

    def fail(message, position=None):
        if position is None:
            position = tokens[min(index, len(tokens) - 1)][2] if tokens else 0
        raise Failure(f"cannot parse {where(path, text, position)}: {message}")

    def take(value=None, kind=None):
        nonlocal index
        if index >= len(tokens):
            fail("unexpected end of file")
        token = tokens[index]
        if (value is not None and token[1] != value) or (kind is not None and token[0] not in kind):
            fail(f"expected {value or ' or '.join(kind)}, found '{token[1]}'")
        index += 1
        return token

    def peek():
        return tokens[index][1] if index < len(tokens) else None

    def identifier():
        kind, value, _ = take(kind=("escaped", "name"))
        if kind == "name" and value in KEYWORDS:
            fail(f"unexpected keyword '{value}'")
        return net_key(value)

    def range_bits():
        take("[")
        first = int(take(kind=("number",))[1])
        take(":")
        last = int(take(kind=("number",))[1])
        take("]")
        step = -1 if first > last else 1
        return list(range(first, last + step, step))

    def declare(name, bits):
        if bits is None:
            netlist.vectors.setdefault(name, [name])
        else:
            netlist.vectors[name] = [f"{name}[{bit}]" for bit in bits]
        return netlist.vectors[name]

    def expression():
        if peek() == "{":
            take("{")
            bits = []
            while True:
                bits += expression()
                if peek() == ",":
                    take(",")
                    continue
                take("}")
                return bits
        if index >= len(tokens):
            fail("unexpected end of file")
        kind, value, position = tokens[index]
        if kind == "constant":
            take()
            return constant_bits(value)
        if kind == "number":
            fail("unsized number")
        name = identifier()
        if peek() == "[":
            take("[")
            first = int(take(kind=("number",))[1])
            if peek() == ":":
                take(":")
                last = int(take(kind=("number",))[1])
                take("]")
                step = -1 if first > last else 1
                bits = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
            else:
                take("]")
                bits = [f"{name}[{first}]"]
            declared = netlist.vectors.get(name)
            if declared is None or any(bit not in declared for bit in bits):
                fail(f"{display(name)} has no bits {bits[0]} to {bits[-1]}", position)
            return bits
        if name not in netlist.vectors:
            fail(f"undeclared net {display(name)}", position)
        return list(netlist.vectors[name])

    take("module")
    netlist.name = identifier()
    header = []
    take("(")
    while peek() != ")":
        header.append(identifier())
        if peek() == ",":
            take(",")
    take(")")
    take(";")

    while True:
        kind, value, position = tokens[index] if index < len(tokens) else (None, None, len(text))
        if value is None:
            fail("no endmodule", position)
        if value == "endmodule":
            take()
            break
        if kind == "name" and value in ("input", "output", "inout", "wire"):
            take()
            if peek() == "wire":
                take()
            bits = range_bits() if peek() == "[" else None
            while True:
                name = identifier()
                declared = declare(name, bits)
                if value != "wire":
                    if name not in header:
                        fail(f"port {display(name)} is not in the module header", position)
                    for bit in declared:
                        netlist.ports[bit] = value
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
        elif value == "assign":
            take()
            while True:
                target = expression()
                take("=")
                source = expression()
                if len(target) != len(source):
                    fail(f"assign of {len(source)} bits to {len(target)}", position)
                netlist.assigns += list(zip(target, source))
                if peek() == ",":
                    take(",")
                    continue
                take(";")
                break
        elif kind in ("name", "escaped") and value not in KEYWORDS:
            cell = take()[1]
            if peek() == "#":
                fail("parameters on an instance", position)
            instance = identifier()
            if instance in netlist.instances:
                fail(f"instance {display(instance)} given twice", position)
            connections = {}
            take("(")
            while peek() != ")":
                take(".")
                pin = take(kind=("name", "escaped"))[1]
                take("(")
                connections[pin] = expression() if peek() != ")" else []
                take(")")
                if peek() == ",":
                    take(",")
            take(")")
            take(";")
            netlist.instances[instance] = (cell, connections, position)
        else:
            fail(f"unexpected '{value}'", position)

    if index != len(tokens):
        fail("text after endmodule")
    missing = [name for name in header if name not in netlist.vectors]
    if missing:
        raise Failure(f"{path}: ports without a direction: {', '.join(map(display, missing))}")
    return netlist, text


# CONNECTIVITY
class Graph:
    def __init__(self, netlist, text, path, cells):
        self.netlist = netlist
        self.cells = {}
        self.sinks = defaultdict(list)   # net: [(instance, pin)]
        self.driver = {}                 # net: (instance, pin) or ("assign", source)
        self.inputs = {}                 # instance: {pin: net or constant}
        self.outputs = {}                # instance: {pin: net}
        self.assigned = defaultdict(list)
        problems = []
        for instance, (cell_name, connections, position) in netlist.instances.items():
            cell = cells.get(cell_name)
            if cell is None:
                problems.append(f"unknown cell type {cell_name} ({display(instance)}, {where(path, text, position)})")
                continue
            if cell.problem:
                problems.append(f"cell type {cell_name} is not understood: {cell.problem}")
                continue
            self.cells[instance] = cell
            self.inputs[instance], self.outputs[instance] = {}, {}
            for pin, bits in connections.items():
                pins = cell.buses.get(pin, [pin] if pin in cell.pins else None)
                if pins is None:
                    problems.append(f"{display(instance)} ({cell_name}) has no pin {pin}")
                    continue
                if bits and len(bits) != len(pins):
                    problems.append(f"{display(instance)}.{pin} takes {len(pins)} bits, given {len(bits)}")
                    continue
                for pin_bit, net in zip(pins, bits):
                    if cell.pins[pin_bit] == "input":
                        self.inputs[instance][pin_bit] = net
                        if isinstance(net, str):
                            self.sinks[net].append((instance, pin_bit))
                    elif not isinstance(net, str):
                        problems.append(f"{display(instance)}.{pin_bit} drives a constant")
                    elif net in self.driver or netlist.ports.get(net) == "input":
                        problems.append(f"net {display(net)} has more than one driver")
                    else:
                        self.outputs[instance][pin_bit] = net
                        self.driver[net] = (instance, pin_bit)
        for target, source in netlist.assigns:
            if not isinstance(target, str):
                problems.append("assign to a constant")
            elif target in self.driver or netlist.ports.get(target) == "input":
                problems.append(f"net {display(target)} has more than one driver")
            else:
                self.driver[target] = ("assign", source)
                if isinstance(source, str):
                    self.assigned[source].append(target)
        if problems:
            more = f"; and {len(problems) - 10} more" if len(problems) > 10 else ""
            raise Failure("; ".join(problems[:10]) + more)

    def known_pins(self, instance, constants):
        known = {}
        for pin, net in self.inputs[instance].items():
            if isinstance(net, str):
                if net in constants:
                    known[pin] = constants[net]
            elif net is not None:
                known[pin] = net
        return known

    def registers(self):
        return [instance for instance, cell in self.cells.items() if cell.kind != "combinational"]

    # CONSTANTS
    def propagate(self, constants, seeds):
        queue = deque()

        def settle(net, value):
            if value is not None and net not in constants:
                constants[net] = value
                queue.append(net)

        for net, value in seeds.items():
            settle(net, value)
        while queue:
            net = queue.popleft()
            for target in self.assigned.get(net, []):
                settle(target, constants[net])
            for instance, _ in self.sinks.get(net, []):
                cell = self.cells[instance]
                if cell.kind == "combinational" or any(output in cell.functions for output in self.outputs[instance]):
                    self.evaluate(instance, constants, settle)
        return constants

    def evaluate(self, instance, constants, settle):
        cell = self.cells[instance]
        known = self.known_pins(instance, constants)
        for pin, net in self.outputs[instance].items():
            if pin in cell.functions and net not in constants:
                settle(net, cell.dependence(pin, known)[1])

    def functional_constants(self):
        seeds = {}
        for port, value in FUNCTIONAL_MODE.items():
            for bit in self.netlist.vectors.get(port, []):
                if self.netlist.ports.get(bit) == "input":
                    seeds[bit] = value
        for target, source in self.netlist.assigns:
            if source in (0, 1):
                seeds[target] = source

        # Ties and cells with a constant on a pin
        constants = {}
        for instance in self.cells:
            if not self.inputs[instance] or not all(isinstance(net, str) for net in self.inputs[instance].values()):
                self.evaluate(instance, constants, lambda net, value: value is None or seeds.setdefault(net, value))
        return self.propagate(constants, seeds)

    # CLOCKS
    def clock_state(self, net, constants, depth=0):
        if net in constants or depth > 50:
            return STOPPED if net in constants else UNKNOWN
        if self.netlist.ports.get(net) == "input":
            return RUNNING
        driver = self.driver.get(net)
        if driver is None:
            return STOPPED
        instance, pin = driver
        if instance == "assign":
            return self.clock_state(pin, constants, depth + 1) if isinstance(pin, str) else STOPPED
        cell = self.cells[instance]
        known = self.known_pins(instance, constants)
        if cell.kind == "clock_gate":
            opens = [known.get(gate) for gate, role in cell.roles.items() if role in ("enable", "test")]
            clock = self.inputs[instance].get(next(gate for gate, role in cell.roles.items() if role == "clock"))
            if 1 in opens:
                return self.clock_state(clock, constants, depth + 1) if isinstance(clock, str) else STOPPED
            return STOPPED if all(value == 0 for value in opens) else UNKNOWN
        if cell.kind == "combinational" and pin in cell.functions:
            depends, _ = cell.dependence(pin, known)
            if len(depends) == 1:
                return self.clock_state(self.inputs[instance][next(iter(depends))], constants, depth + 1)
        return UNKNOWN

    def clocked_by(self, instance):
        found, queue, seen = [], deque(self.outputs[instance].values()), set()
        while queue:
            net = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            queue.extend(self.assigned.get(net, []))
            for sink, pin in self.sinks.get(net, []):
                if self.cells[sink].kind == "combinational":
                    queue.extend(self.outputs[sink].values())
                elif self.cells[sink].kind == "clock_gate" and self.cells[sink].roles.get(pin) == "clock":
                    queue.extend(self.outputs[sink].values())
                else:
                    found.append((sink, pin))
        return found

    def spread(self, marks, constants):
        """Marks (bit masks) carried from nets to the register inputs that they reach through logic
        that is not held constant."""
        marks = dict(marks)
        found = defaultdict(int)
        queue = deque(marks)
        while queue:
            net = queue.popleft()
            mark = marks[net]
            targets = list(self.assigned.get(net, []))
            for instance, pin in self.sinks.get(net, []):
                cell = self.cells[instance]
                if cell.kind == "combinational":
                    known = self.known_pins(instance, constants)
                    targets += [out for output, out in self.outputs[instance].items()
                                if pin in cell.dependence(output, known)[0]]
                else:
                    found[(instance, pin)] |= mark
            for target in targets:
                if target not in constants and marks.get(target, 0) | mark != marks.get(target, 0):
                    marks[target] = marks.get(target, 0) | mark
                    queue.append(target)
        return found


# RESET DOMAINS
RUNNING, STOPPED, UNKNOWN = "running", "stopped", "unknown"


def base_name(instance):
    return re.sub(r"(\[\d+\])?(\$.*)?$", "", display(instance))


def exempt_pattern(instance):
    name = base_name(instance)
    return next((pattern for pattern in SYNCHRONIZER_FIRST_STAGES if fnmatch.fnmatchcase(name, pattern)), None)


def reach(graph, constants, reset):
    cleared = {}                         # register: source of its clear
    source_of = {reset: reset}
    previous = {}                        # net: (instance, net before it)
    hits = []
    queue = deque([reset])

    def visit(net, source, instance, before):
        if net not in source_of and net not in constants:
            source_of[net] = source
            previous[net] = (instance, before)
            queue.append(net)

    while queue:
        net = queue.popleft()
        source = source_of[net]
        for target in graph.assigned.get(net, []):
            visit(target, source, "assign", net)
        for instance, pin in graph.sinks.get(net, []):
            cell = graph.cells[instance]
            if cell.kind == "combinational":
                known = graph.known_pins(instance, constants)
                for output, out_net in graph.outputs[instance].items():
                    if pin in cell.dependence(output, known)[0]:
                        visit(out_net, source, instance, net)
            elif cell.roles.get(pin) == "async":
                if instance not in cleared:
                    cleared[instance] = source
                    for output in cell.register_outputs:
                        if output in graph.outputs[instance]:
                            visit(graph.outputs[instance][output], display(instance), instance, net)
            else:
                hits.append((instance, pin, net, source))
    return cleared, hits, previous


def cleared_state(cell, known):
    clear = "clear" in cell.functions and cell.dependence("clear", known)[1] == 1
    preset = "preset" in cell.functions and cell.dependence("preset", known)[1] == 1
    if clear and preset:
        return [{"H": 1, "L": 0}.get(value) for value in cell.clear_states]
    return [0, 1] if clear else [1, 0] if preset else None


def settle_outputs(graph, instance, state, seeds):
    cell = graph.cells[instance]
    for output in cell.register_outputs:
        if output in graph.outputs[instance]:
            names, evaluate = cell.state_outputs[output]
            seeds[graph.outputs[instance][output]] = evaluate([state[cell.state_variables.index(name)]
                                                               for name in names]) & 1


def held_constants(graph, functional, reset, cleared):
    """Constant nets after each clock edge while the reset is held, the registers that it clears at
    those edges, and the registers that it reaches at a clear or set pin without holding them."""
    constants = dict(functional)
    graph.propagate(constants, {reset: RESETS[reset]})
    # Clears pass through reset synchronizers, so they settle in rounds.
    waiting = set(cleared)
    while waiting:
        seeds = {}
        for instance in list(waiting):
            state = cleared_state(graph.cells[instance], graph.known_pins(instance, constants))
            if state and None not in state:
                settle_outputs(graph, instance, state, seeds)
                waiting.discard(instance)
        if not seeds:
            break
        graph.propagate(constants, seeds)
    snapshots = [dict(constants)]
    levels = {}
    for edge in range(1, RESET_EDGES + 1):
        seeds = {}
        for instance in graph.registers():
            cell = graph.cells[instance]
            if instance in cleared or instance in levels or cell.kind not in ("flop", "latch"):
                continue
            known = graph.known_pins(instance, constants)
            state = cleared_state(cell, known)
            if state is None and clock_of(graph, instance, constants) == RUNNING:
                value = cell.dependence("next", known)[1]
                state = None if value is None else [value, 1 - value]
            if state and None not in state:
                levels[instance] = edge
                settle_outputs(graph, instance, state, seeds)
        if not seeds:
            break
        graph.propagate(constants, seeds)
        snapshots.append(dict(constants))
    return snapshots, levels, waiting


def clock_of(graph, instance, constants):
    states = {graph.clock_state(net, constants) if isinstance(net, str) else STOPPED
              for pin, net in graph.inputs[instance].items() if graph.cells[instance].roles.get(pin) == "clock"}
    return RUNNING if RUNNING in states else UNKNOWN if UNKNOWN in states else STOPPED


def hold_reset(graph, snapshots, levels, cleared, start, scratch):
    """Registers that still hold a value taken at the assertion after the reset has been held for
    RESET_EDGES edges, each with a mask of the hits that it came from.

    At each edge a register whose clock runs takes its inputs afresh, so it keeps a bad value only
    if an input depends on a register that holds one. A register whose clock may be stopped keeps
    what it has."""
    tainted = {instance: mark for instance, mark in start.items() if instance not in scratch}
    for edge in range(1, RESET_EDGES + 1):
        constants = snapshots[min(edge - 1, len(snapshots) - 1)]
        marks = defaultdict(int)
        for instance, mark in tainted.items():
            for output in graph.cells[instance].register_outputs:
                if output in graph.outputs[instance]:
                    marks[graph.outputs[instance][output]] |= mark
        reached = defaultdict(int)
        for (instance, pin), mark in graph.spread(marks, constants).items():
            if graph.cells[instance].roles.get(pin) != "clock":
                reached[instance] |= mark
        following = {}
        clocks = {}
        for instance in set(tainted) | set(reached):
            cell = graph.cells[instance]
            if instance in cleared or instance in scratch or cell.kind == "clock_gate":
                continue
            if instance not in clocks:
                clocks[instance] = clock_of(graph, instance, constants)
            kept, taken = tainted.get(instance, 0), reached.get(instance, 0)
            if levels.get(instance, edge + 1) <= edge:
                mark = 0
            elif cell.kind == "macro":
                mark = kept | (taken if clocks[instance] != STOPPED else 0)
            elif clocks[instance] == RUNNING:
                mark = taken
            elif clocks[instance] == UNKNOWN:
                mark = kept | taken
            else:
                mark = kept
            if mark:
                following[instance] = mark
        settled = following == tainted and edge >= len(snapshots)
        tainted = following
        if not tainted or settled:
            break
    return tainted


def describe_path(graph, previous, net):
    chain = [display(net)]
    while net in previous:
        instance, before = previous[net]
        step = "assign" if instance == "assign" else f"{display(instance)} ({graph.cells[instance].name})"
        chain += [step, display(before)]
        net = before
    return " > ".join(reversed(chain))


# REPORT
KINDS = {"flop": "flop", "latch": "latch", "clock_gate": "clock gate", "macro": "macro"}


def check_reset(graph, functional, reset, show_paths):
    cleared, hits, previous = reach(graph, functional, reset)
    snapshots, levels, unsettled = held_constants(graph, functional, reset, cleared)
    held = set(cleared) - unsettled
    first = {}
    exempt = set()
    for instance, pin, net, source in hits:
        if instance in held:
            continue
        if exempt_pattern(instance) and graph.cells[instance].roles.get(pin) == "data":
            exempt.add(instance)
            continue
        first.setdefault((instance, pin), (net, source))
    for instance in sorted(unsettled):
        for pin, role in graph.cells[instance].roles.items():
            if role == "async" and graph.inputs[instance].get(pin) in previous:
                first.setdefault((instance, pin), (graph.inputs[instance][pin], cleared[instance]))
    scratch = {instance for instance in graph.registers()
               if any(fnmatch.fnmatchcase(base_name(instance), pattern) for pattern in SCRATCH_MEMORIES.get(reset, ()))}

    # A clock gate that takes the assertion can pulse its gated clock once.
    hit_list = sorted(first)
    start = defaultdict(int)
    for number, (instance, pin) in enumerate(hit_list):
        if graph.cells[instance].kind == "clock_gate":
            for target, _ in graph.clocked_by(instance):
                if target not in held and graph.cells[target].kind != "clock_gate":
                    start[target] |= 1 << number
        else:
            start[instance] |= 1 << number
    tainted = hold_reset(graph, snapshots, levels, held, start, scratch)

    survivors = 0
    for mark in tainted.values():
        survivors |= mark
    violations = [hit for number, hit in enumerate(hit_list) if survivors >> number & 1]
    for instance, pin in violations:
        net, source = first[(instance, pin)]
        cell = graph.cells[instance]
        print(f"{reset}: {display(instance)} ({KINDS[cell.kind]}) takes {pin} ({cell.roles.get(pin)}) from logic "
              f"that {reset} clears asynchronously (via {source})")
        if show_paths:
            print(f"    path: {describe_path(graph, previous, net)}")
    print(f"{reset}: clears {len(held)} registers at once and brings {len(levels)} more to a known value within "
          f"{len(snapshots) - 1} edges; {len(unsettled)} reached at a clear or set pin are not held")
    print(f"{reset}: {len(violations)} violations of {len(first)} register inputs that take its assertion "
          f"({len(exempt)} synchronizer first stages exempt, {len(scratch)} scratch memories), "
          f"{len(tainted)} registers keep a value from it")
    return len(violations)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", type=Path,
                        help="Liberty view to read in place of the kit's standard cells and two-port SRAM")
    parser.add_argument("--paths", action="store_true", help="print the path of each violation")
    args = parser.parse_args()

    try:
        paths = args.liberty
        if not paths:
            root = os.environ.get("PDK_ROOT")
            if not root:
                raise Failure("PDK_ROOT is not set")
            paths = [Path(root) / STDCELL_LIBERTY, Path(root) / SRAM_LIBERTY]
        cells = read_cells(paths)
        netlist, text = read_netlist(args.netlist)
        graph = Graph(netlist, text, Path(args.netlist), cells)
        functional = graph.functional_constants()
    except Failure as error:
        print(f"reset-domains: FAIL {error}")
        return 1

    registers = graph.registers()
    print(f"reset-domains: {args.netlist}, module {netlist.name}, {len(graph.cells)} cells, {len(registers)} registers")
    print(f"functional mode: {', '.join(f'{port} = {value}' for port, value in FUNCTIONAL_MODE.items())}, "
          f"{len(functional)} constant nets")
    print("synchronizer first stages exempt on their data input:")
    for pattern in SYNCHRONIZER_FIRST_STAGES:
        print(f"  {pattern:45s} {sum(exempt_pattern(instance) == pattern for instance in registers)} registers")
    print("memories not read after the reset until written:")
    for reset, patterns in SCRATCH_MEMORIES.items():
        for pattern in patterns:
            count = sum(fnmatch.fnmatchcase(base_name(instance), pattern) for instance in registers)
            print(f"  {reset:12s} {pattern:32s} {count} macros")

    total = 0
    missing = [reset for reset in RESETS if netlist.ports.get(reset) != "input"]
    for reset in RESETS:
        if reset not in missing:
            total += check_reset(graph, functional, reset, args.paths)

    if missing:
        print(f"reset-domains: FAIL no input port {', '.join(missing)}, {total} violations on the others")
        return 1
    if total:
        print(f"reset-domains: FAIL {total} violations")
        return 1
    print(f"reset-domains: PASS {len(RESETS)} resets, 0 violations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
