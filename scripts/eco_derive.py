#!/usr/bin/env python3
import argparse
import collections
import random
import re
import sys
import time

# Only kinds with at least two spares a cluster, since a cluster keeps its last spare of every kind.
SPARE_KINDS = ("sg13g2_inv_1", "sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_a22oi_1")
HELD_LOW = ("scan_en", "scan_mode")
NET_PREFIX = "eco2_"
GENERATED = re.compile(r"^(_\d+_|net\d+|clknet_\w+|spare_\w+)$")


class DeriveError(Exception):
    pass


# LIBERTY

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # pin -> function text, None for a state output
        self.state = False
        self.gate_pin = None    # enable pin of a clock gate
        self.latch = False
        self.flop = False
        self.compiled = {}

    def points(self):
        if self.gate_pin:
            return [self.gate_pin]
        if (self.flop or self.latch) and "D" in self.inputs:
            return ["D"]
        return None             # a macro: every input pin


LIB_TOKEN = re.compile(
    r'/\*.*?\*/'
    r'|(?P<group>[A-Za-z_]\w*)\s*\((?P<arg>[^)]*)\)\s*\{'
    r'|(?P<close>\})'
    r'|(?P<key>[A-Za-z_]\w*)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;{}]*?)\s*;',
    re.S)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        stack = []
        cell = None
        pin = None
        for match in LIB_TOKEN.finditer(text):
            if match.group("group"):
                kind = match.group("group")
                arg = match.group("arg").strip().strip('"')
                stack.append(kind)
                if kind == "cell" and len(stack) == 2:
                    cell = Cell(arg)
                    cells[arg] = cell
                elif cell is not None and kind in ("pin", "bus") and stack[-2] == "cell":
                    pin = {"name": arg, "bus": kind == "bus", "direction": None, "function": None}
                elif cell is not None and kind in ("ff", "latch", "statetable", "memory"):
                    cell.state = True
                    cell.flop |= kind == "ff"
                    cell.latch |= kind == "latch"
            elif match.group("close"):
                if not stack:
                    raise DeriveError("%s: unbalanced braces" % path)
                kind = stack.pop()
                if kind in ("pin", "bus") and cell is not None and pin is not None and len(stack) == 2:
                    add_pin(cell, pin)
                    pin = None
                elif kind == "cell" and len(stack) == 1:
                    cell = None
            elif match.group("key") and cell is not None:
                key = match.group("key")
                value = match.group("value").strip().strip('"')
                if key == "clock_gating_integrated_cell":
                    cell.state = True
                elif pin is not None and len(stack) == 3:
                    if key == "direction":
                        pin["direction"] = value
                    elif key == "function":
                        pin["function"] = value
                    elif key == "clock_gate_enable_pin" and value == "true":
                        pin["gate"] = True
        if stack:
            raise DeriveError("%s: unbalanced braces at the end" % path)
    if not cells:
        raise DeriveError("no cells in the Liberty files")
    return cells


def add_pin(cell, pin):
    name = pin["name"]
    if pin["direction"] == "input":
        cell.inputs.append(name)
        if pin.get("gate"):
            cell.gate_pin = name
    elif pin["direction"] == "output":
        cell.outputs[name] = pin["function"]


# Boolean functions of the Liberty become Python expressions over big integers, one bit a pattern.
FUNC_TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


def compile_function(text, pins):
    tokens = []
    for name, constant, symbol in FUNC_TOKEN.findall(text):
        if name:
            if name not in pins:
                raise DeriveError("function %r names %s, not an input" % (text, name))
            tokens.append(("name", name))
        elif constant:
            tokens.append(("const", constant))
        elif symbol.strip():
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def parse_or():
        left = parse_xor()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            left = "(%s | %s)" % (left, parse_xor())
        return left

    def parse_xor():
        left = parse_and()
        while peek() == ("op", "^"):
            take()
            left = "(%s ^ %s)" % (left, parse_and())
        return left

    def parse_and():
        left = parse_unary()
        while True:
            kind, value = peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                take()
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                pass
            else:
                return left
            left = "(%s & %s)" % (left, parse_unary())

    def parse_unary():
        kind, value = take() if position < len(tokens) else (None, None)
        if (kind, value) == ("op", "!"):
            result = "(M ^ %s)" % parse_unary()
        elif (kind, value) == ("op", "("):
            result = parse_or()
            if take() != ("op", ")"):
                raise DeriveError("function %r: missing parenthesis" % text)
        elif kind == "name":
            result = value
        elif kind == "const":
            result = "M" if value == "1" else "0"
        else:
            raise DeriveError("function %r does not parse" % text)
        while peek() == ("op", "'"):
            take()
            result = "(M ^ %s)" % result
        return result

    expression = parse_or()
    if position != len(tokens):
        raise DeriveError("function %r does not parse" % text)
    return expression


def cell_evaluator(cell, mask):
    key = mask
    if key not in cell.compiled:
        pins = set(cell.inputs)
        outputs = []
        for pin, function in cell.outputs.items():
            if function is None:
                raise DeriveError("output %s of %s has no function" % (pin, cell.name))
            outputs.append((pin, compile_function(function, pins)))
        names = ", ".join(cell.inputs)
        body = ", ".join(expression for _, expression in outputs)
        source = "lambda %s: (%s,)" % (names, body) if names else "lambda: (%s,)" % body
        cell.compiled[key] = ([pin for pin, _ in outputs], eval(source, {"M": mask}))
    return cell.compiled[key]


# NETLIST

class Instance:
    __slots__ = ("name", "cell", "pins")

    def __init__(self, name, cell, pins):
        self.name = name
        self.cell = cell
        self.pins = pins


def unescape(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].strip()
    return name


STATEMENT_END = re.compile(r"(\\\S+\s)|;")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.([A-Za-z_]\w*)\s*\(((?:\\\S+\s+|[^()\\])*)\)", re.S)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
CONCAT_PART = re.compile(r"\\\S+(?:\s+\[\d+(?::\d+)?\])?|[A-Za-z_][\w$]*(?:\s*\[\d+(?::\d+)?\])?|\d+'[bhd]\w+")
SELECT = re.compile(r"^(.*?)\s*\[(\d+)(?::(\d+))?\]$")


def split_statements(text):
    statements = []
    start = 0
    for match in STATEMENT_END.finditer(text):
        if match.group(1):
            continue
        statements.append(text[start:match.start()])
        start = match.end()
    return statements


class Netlist:
    def __init__(self, path, cells):
        self.path = path
        self.instances = []
        self.by_name = {}
        self.inputs = []
        self.outputs = []
        self.vectors = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        for statement in split_statements(text):
            body = statement.strip()
            if not body:
                continue
            if body.startswith("module"):
                continue
            declaration = DECLARATION.match(body)
            if declaration:
                self.declare(declaration)
                continue
            match = INSTANCE.match(body)
            if not match:
                raise DeriveError("%s: cannot read the statement %r" % (path, body[:120]))
            cell_name, name, connections = match.groups()
            if cell_name not in cells:
                raise DeriveError("%s: cell %s of %s is not in the Liberty files" % (path, cell_name, unescape(name)))
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                nets = self.expand(expression)
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    width = len(nets)
                    for index, net in enumerate(nets):
                        pins["%s[%d]" % (pin, width - 1 - index)] = net
            instance = Instance(unescape(name), cells[cell_name], pins)
            self.by_name[instance.name] = len(self.instances)
            self.instances.append(instance)
        if not self.instances:
            raise DeriveError("%s: no instances" % path)

    def declare(self, match):
        kind, msb, lsb, names = match.groups()
        for name in re.split(r",(?![^\[]*\])", names):
            name = unescape(name)
            if not name:
                continue
            if msb is None:
                bits = [name]
            else:
                msb, lsb = int(msb), int(lsb)
                step = -1 if msb >= lsb else 1
                bits = ["%s[%d]" % (name, index) for index in range(msb, lsb + step, step)]
                self.vectors[name] = bits
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)

    def expand(self, expression):
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            nets = []
            for part in CONCAT_PART.findall(expression[1:].rstrip("} \n\t")):
                nets.extend(self.expand(part))
            return nets
        if expression.startswith("\\"):
            parts = expression[1:].split()
            name = parts[0]
            if len(parts) > 1:
                name += "".join(parts[1:])
            return [name]
        if "'" in expression:
            raise DeriveError("%s: constant %s in a connection" % (self.path, expression))
        select = SELECT.match(expression)
        if select:
            name, high, low = select.groups()
            if low is None:
                return ["%s[%s]" % (name, high)]
            high, low = int(high), int(low)
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
        if expression in self.vectors:
            return list(self.vectors[expression])
        return [expression]


# MODEL

class Model:
    """Combinational view of a netlist between its cut points, with one integer a net."""

    def __init__(self, netlist, mask):
        self.netlist = netlist
        self.mask = mask
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.cut = {}           # net -> variable name
        self.points = {}        # (instance, pin) -> net
        self.gates = []         # indices of combinational instances in order
        instances = netlist.instances
        for port in netlist.inputs:
            self.cut[port] = port
        for index, instance in enumerate(instances):
            cell = instance.cell
            for pin, net in instance.pins.items():
                base = pin.split("[")[0]
                if base in cell.outputs or pin in cell.outputs:
                    if net in self.driver or net in self.cut:
                        raise DeriveError("%s: net %s has several drivers" % (netlist.path, net))
                    self.driver[net] = (index, pin)
                    if cell.state:
                        self.cut[net] = "%s/%s" % (instance.name, pin)
                else:
                    self.loads[net].append((index, pin))
            if cell.state:
                pins = cell.points()
                if pins is None:
                    pins = [pin for pin in instance.pins if pin.split("[")[0] in cell.inputs]
                for pin in pins:
                    if pin in instance.pins:
                        self.points[(instance.name, pin)] = instance.pins[pin]
        for port in netlist.outputs:
            self.points[(port, "")] = port
        self.order()

    def order(self):
        instances = self.netlist.instances
        pending = {}
        ready = []
        users = collections.defaultdict(list)
        for index, instance in enumerate(instances):
            cell = instance.cell
            if cell.state or not cell.outputs:
                continue
            count = 0
            for pin in cell.inputs:
                net = instance.pins.get(pin)
                if net is None:
                    raise DeriveError("%s: pin %s of %s is open" % (self.netlist.path, pin, instance.name))
                source = self.driver.get(net)
                if source is not None and not instances[source[0]].cell.state:
                    count += 1
                    users[source[0]].append(index)
            pending[index] = count
            if count == 0:
                ready.append(index)
        order = []
        while ready:
            index = ready.pop()
            order.append(index)
            for user in users[index]:
                pending[user] -= 1
                if pending[user] == 0:
                    ready.append(user)
        if len(order) != len(pending):
            raise DeriveError("%s: combinational loop through %d cells" % (self.netlist.path, len(pending) - len(order)))
        self.gates = order
        self.rank = {index: position for position, index in enumerate(order)}

    def evaluator(self, index):
        cell = self.netlist.instances[index].cell
        return cell_evaluator(cell, self.mask)

    def simulate(self, variables):
        values = {}
        undriven = set()
        for net, name in self.cut.items():
            values[net] = variables[name]
        instances = self.netlist.instances
        for index in self.gates:
            instance = instances[index]
            pins, function = self.evaluator(index)
            arguments = []
            for pin in instance.cell.inputs:
                net = instance.pins[pin]
                value = values.get(net)
                if value is None:
                    undriven.add(net)
                    value = variables.setdefault("undriven:" + net, 0)
                    values[net] = value
                arguments.append(value)
            for pin, value in zip(pins, function(*arguments)):
                net = instance.pins.get(pin)
                if net is not None:
                    values[net] = value
        self.undriven = undriven
        return values

    def fanin(self, nets):
        seen = set()
        cells = set()
        stack = list(nets)
        instances = self.netlist.instances
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            source = self.driver.get(net)
            if source is None or net in self.cut:
                continue
            cells.add(source[0])
            instance = instances[source[0]]
            for pin in instance.cell.inputs:
                stack.append(instance.pins[pin])
        return seen, cells

    def fanout_cells(self, nets, limit=None):
        """Combinational cells driven by the nets, directly or not, in evaluation order."""
        instances = self.netlist.instances
        seen = set()
        stack = list(nets)
        cells = set()
        while stack:
            net = stack.pop()
            for index, _ in self.loads.get(net, ()):
                if index in cells or index not in self.rank:
                    continue
                cells.add(index)
                if limit and len(cells) > limit:
                    return None
                for pin in instances[index].cell.outputs:
                    out = instances[index].pins.get(pin)
                    if out is not None and out not in seen:
                        seen.add(out)
                        stack.append(out)
        return sorted(cells, key=self.rank.get)


# RANDOM PATTERNS

def variables_for(models, width, seed):
    names = set()
    for model in models:
        names.update(model.cut.values())
    generator = random.Random(seed)
    values = {}
    for name in sorted(names):
        values[name] = generator.getrandbits(width)
    for name in HELD_LOW:
        if name in values:
            values[name] = 0
    return values


# POINTS OF THE EQUIVALENCE RUN

def read_points(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DeriveError("cannot read the points file: %s" % error)
    points = []
    for number, line in enumerate(lines, 1):
        if not line.strip():
            continue
        fields = line.split("\t")
        if len(fields) != 2 or not fields[0] or not re.fullmatch(r"data|enable|output|pin [A-Za-z_][\w\[\]]*", fields[1]):
            raise DeriveError("%s:%d: does not parse: %r" % (path, number, line))
        points.append((fields[0], fields[1]))
    if not points:
        raise DeriveError("%s lists no points" % path)
    return points


def clock_gate_of(model, instance):
    """The clock gate whose output clocks a flop, through buffers and inverters."""
    instances = model.netlist.instances
    net = instance.pins.get("CLK")
    for _ in range(64):
        if net is None:
            return None
        source = model.driver.get(net)
        if source is None:
            return None
        driver = instances[source[0]]
        if driver.cell.gate_pin:
            return driver.name
        if driver.cell.state or len(driver.cell.inputs) != 1:
            return None
        net = driver.pins[driver.cell.inputs[0]]
    return None


def point_keys(model, name, what):
    """Points of the simulation that stand for one point of the equivalence run."""
    netlist = model.netlist
    if what == "output":
        return [(name, "")]
    if what.startswith("pin "):
        return [(name, what[4:])]
    index = netlist.by_name.get(name)
    if index is None:
        raise DeriveError("point %s names no instance" % name)
    instance = netlist.instances[index]
    keys = [key for key in model.points if key[0] == name]
    if what == "data" and instance.cell.flop:
        gate = clock_gate_of(model, instance)
        if gate is not None:
            keys.append((gate, netlist.instances[netlist.by_name[gate]].cell.gate_pin))
    return keys


# NAMES FOR THE NOTES

def plain(name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def describe_point(key):
    instance, pin = key
    if not pin:
        return instance
    name = plain(instance)
    gate = re.match(r"(.*)\.u_gate\.u_cell$", name)
    if gate:
        return "%s clock gate" % gate.group(1)
    return "%s %s" % (name, pin) if pin != "D" else name


def index_range(values):
    values = sorted(values)
    if len(values) > 2 and values == list(range(values[0], values[-1] + 1)):
        return "%d..%d" % (values[0], values[-1])
    return ",".join(str(value) for value in values)


def summarize_points(keys):
    return fold_names(describe_point(key) for key in keys)


def fold_names(names):
    """Names with the indices of like names folded, such as dropped_q[0..6]."""
    groups = collections.OrderedDict()
    for text in sorted(set(names), key=lambda item: (re.sub(r"\d+", "#", item), item)):
        pattern = re.sub(r"\[\d+\]", "[#]", text)
        groups.setdefault(pattern, []).append([int(value) for value in re.findall(r"\[(\d+)\]", text)])
    parts = []
    for pattern, indices in groups.items():
        pieces = pattern.split("[#]")
        text = pieces[0]
        for position, piece in enumerate(pieces[1:]):
            text += "[%s]%s" % (index_range({item[position] for item in indices}), piece)
        parts.append(text)
    common = None
    for part in parts:
        unit = part.split(".")[0]
        common = unit if common in (None, unit) else ""
    if common and len(parts) > 1:
        parts = [parts[0]] + [part[len(common) + 1:] for part in parts[1:]]
    return ", ".join(parts)


# FIXES

class Source:
    """A way to make a required value: an existing net, or spare gates over existing nets."""

    def __init__(self, cost, net=None, gate=None, inputs=(), inverted=(), invert_output=False, constant=None):
        self.cost = cost
        self.net = net
        self.constant = constant
        self.gate = gate
        self.inputs = tuple(inputs)
        self.inverted = tuple(inverted)
        self.invert_output = invert_output

    def text(self):
        if self.net:
            return self.net
        arguments = ["!" + net if flip else net for net, flip in zip(self.inputs, self.inverted)]
        body = "%s(%s)" % (short(self.gate), ", ".join(arguments))
        return "!" + body if self.invert_output else body


class Fix:
    def __init__(self, location, pins, covered, must0, must1, depth):
        self.location = location    # ("net", NET) or ("pin", INSTANCE, PIN)
        self.pins = pins            # load pins that move: [(instance, pin, net)]
        self.covered = covered
        self.must0 = must0
        self.must1 = must1
        self.depth = depth
        self.sources = []

    @property
    def cost(self):
        return self.sources[0].cost


class Deriver:
    def __init__(self, model_a, model_b, cells, width, seed, log, places=None):
        self.places = places or {}
        self.a = model_a
        self.b = model_b
        self.cells = cells
        self.width = width
        self.mask = (1 << width) - 1
        self.seed = seed
        self.log = log

    def run_patterns(self, seed):
        variables = variables_for([self.a, self.b], self.width, seed)
        values_a = self.a.simulate(variables)
        values_b = self.b.simulate(variables)
        return values_a, values_b

    def differing(self, values_a, values_b):
        common = set(self.a.points) & set(self.b.points)
        result = {}
        for key in common:
            delta = values_a[self.a.points[key]] ^ values_b[self.b.points[key]]
            if delta:
                result[key] = delta
        return result, common

    def name(self, net):
        """A net of the netlist with the name of a named net of the synthesis that carries the same value."""
        if not GENERATED.match(net):
            return net
        if self.named is None:
            self.named = {}
            for other, value in self.values_b.items():
                if GENERATED.match(other) or value in (0, self.mask):
                    continue
                self.named.setdefault(value, other)
        value = self.values_a.get(net)
        if value in self.named:
            return "%s (%s)" % (net, self.named[value])
        if value is not None and self.mask ^ value in self.named:
            return "%s (!%s)" % (net, self.named[self.mask ^ value])
        leaves = self.named_fanin(net)
        return "%s (from %s)" % (net, fold_names(leaves)) if leaves else net

    def nearest_tie(self, value, fix):
        """The tie of that value closest to the moved pin, by the placement if there is one."""
        ties = self.ties[value]
        if not self.places:
            return ties[0]
        instances = self.a.netlist.instances
        where = self.places.get(fix.pins[0][0])
        if where is None:
            return ties[0]

        def distance(net):
            driver = instances[self.a.driver[net][0]].name
            place = self.places.get(driver)
            return abs(place[0] - where[0]) + abs(place[1] - where[1]) if place else float("inf")

        return min(ties, key=lambda net: (distance(net), net))

    def named_fanin(self, net, levels=4, most=48):
        """Named registers and ports a few gates behind a net; buffers and inverters count no level."""
        a = self.a
        instances = a.netlist.instances
        found = set()
        stack = [(net, 0)]
        seen = {net}
        while stack:
            item, level = stack.pop()
            source = a.driver.get(item)
            if item in a.cut or source is None:
                if not GENERATED.match(item) and item not in HELD_LOW:
                    found.add(plain(a.cut.get(item, item).split("/")[0]))
                    if len(found) > most:
                        return []
                continue
            instance = instances[source[0]]
            if len(instance.cell.inputs) > 1:
                level += 1
            if level > levels:
                continue
            for pin in instance.cell.inputs:
                upstream = instance.pins[pin]
                if upstream not in seen:
                    seen.add(upstream)
                    stack.append((upstream, level))
        return sorted(found)

    def prepare(self):
        self.named = None
        self.values_a, self.values_b = self.run_patterns(self.seed)
        self.diff, self.common = self.differing(self.values_a, self.values_b)
        self.target = {key: self.values_b[self.b.points[key]] for key in self.common}
        self.point_at = collections.defaultdict(list)
        for key in self.common:
            instance, pin = key
            if pin:
                index = self.a.netlist.by_name[instance]
                self.point_at[(index, pin)].append(key)
            else:
                self.point_at[("port", instance)].append(key)

    # Values that a location must take, per pattern.
    def requirement(self, location, limit):
        a = self.a
        instances = a.netlist.instances
        if location[0] == "net":
            net = location[1]
            cells = a.fanout_cells([net], limit)
            loads = a.loads.get(net, [])
            direct = [(index, pin) for index, pin in loads]
            if net in a.netlist.outputs:
                direct.append(("port", net))
        else:
            _, index, pin = location
            instance = instances[index]
            direct = [(index, pin)]
            if instance.cell.state or index not in a.rank:
                cells = []
            else:
                outs = [instance.pins[out] for out in instance.cell.outputs if out in instance.pins]
                cells = a.fanout_cells(outs, limit)
                if cells is not None:
                    cells = [index] + cells
        if cells is None:
            return None
        points = set()
        for item in direct:
            points.update(self.point_at.get(item, ()))
        cell_set = set(cells)
        for index in cells:
            instance = instances[index]
            for out in instance.cell.outputs:
                net = instance.pins.get(out)
                if net is None:
                    continue
                for load in a.loads.get(net, ()):
                    if load[0] not in cell_set:
                        points.update(self.point_at.get(load, ()))
                if net in a.netlist.outputs:
                    points.update(self.point_at.get(("port", net), ()))
        if not points or not any(key in self.diff for key in points):
            return None
        ok = []
        for forced in (0, self.mask):
            values = self.forced_values(location, forced, cells)
            good = self.mask
            for key in points:
                if location[0] == "pin" and key in self.point_at.get((location[1], location[2]), ()):
                    value = forced
                else:
                    value = values.get(a.points[key], self.values_a[a.points[key]])
                good &= ~(value ^ self.target[key])
            ok.append(good & self.mask)
        ok0, ok1 = ok
        if (ok0 | ok1) != self.mask:
            return "unfixable"
        covered = frozenset(key for key in points if key in self.diff)
        return covered, ok0 & ~ok1 & self.mask, ok1 & ~ok0 & self.mask, cells

    def forced_values(self, location, forced, cells):
        a = self.a
        instances = a.netlist.instances
        base = self.values_a
        over = {}
        if location[0] == "net":
            over[location[1]] = forced
        for index in cells:
            instance = instances[index]
            pins, function = a.evaluator(index)
            arguments = []
            for pin in instance.cell.inputs:
                if location[0] == "pin" and index == location[1] and pin == location[2]:
                    arguments.append(forced)
                    continue
                net = instance.pins[pin]
                value = over.get(net)
                arguments.append(base[net] if value is None else value)
            for pin, value in zip(pins, function(*arguments)):
                net = instance.pins.get(pin)
                if net is not None:
                    over[net] = value
        return over

    def candidates(self, limit):
        a = self.a
        nets = {a.points[key] for key in self.diff}
        cone_nets, cone_cells = a.fanin(nets)
        self.cone_nets = cone_nets
        locations = []
        depth = self.depths(nets)
        # A net with one load is the same location as that pin.
        for net in cone_nets:
            if len(a.loads.get(net, ())) > 1:
                locations.append(("net", net))
        instances = a.netlist.instances
        pin_owners = set(cone_cells)
        for key in self.diff:
            instance, pin = key
            if pin:
                pin_owners.add(a.netlist.by_name[instance])
        for index in pin_owners:
            instance = instances[index]
            if instance.cell.state:
                pins = [pin for pin in instance.pins if (instance.name, pin) in self.diff]
            else:
                pins = list(instance.cell.inputs)
            for pin in pins:
                locations.append(("pin", index, pin))
        self.log("candidate locations: %d nets and %d pins in a cone of %d nets and %d cells"
                 % (sum(1 for item in locations if item[0] == "net"),
                    sum(1 for item in locations if item[0] == "pin"), len(cone_nets), len(cone_cells)))
        fixes = []
        skipped = collections.Counter()
        for location in locations:
            result = self.requirement(location, limit)
            if result is None:
                skipped["no point or too wide"] += 1
                continue
            if result == "unfixable":
                skipped["some pattern cannot be fixed"] += 1
                continue
            covered, must0, must1, cells = result
            if location[0] == "net":
                net = location[1]
                pins = [(instances[index].name, pin, net) for index, pin in a.loads[net]]
                level = depth.get(net, 0)
            else:
                _, index, pin = location
                net = instances[index].pins[pin]
                pins = [(instances[index].name, pin, net)]
                level = depth.get(net, 0)
            fix = Fix(location, pins, covered, must0, must1, level)
            fix.blocked = self.blocked(location, cells)
            fixes.append(fix)
        self.log("locations that can fix points: %d (%s)" % (
            len(fixes), ", ".join("%s %d" % item for item in sorted(skipped.items()))))
        return fixes

    def blocked(self, location, cells):
        """Nets that the source of a location must not read, as they depend on it."""
        instances = self.a.netlist.instances
        nets = set()
        for index in cells:
            instance = instances[index]
            for pin in instance.cell.outputs:
                net = instance.pins.get(pin)
                if net is not None:
                    nets.add(net)
        return nets

    def depths(self, nets):
        """Levels of logic between each net of the cone and the points."""
        a = self.a
        instances = a.netlist.instances
        depth = {net: 0 for net in nets}
        frontier = list(nets)
        while frontier:
            following = []
            for net in frontier:
                source = a.driver.get(net)
                if source is None or net in a.cut:
                    continue
                instance = instances[source[0]]
                for pin in instance.cell.inputs:
                    upstream = instance.pins[pin]
                    if upstream not in depth:
                        depth[upstream] = depth[net] + 1
                        following.append(upstream)
            frontier = following
        return depth

    # Nets that sources may read.
    def pool(self):
        a, b = self.a, self.b
        nets_b = {b.points[key] for key in self.diff}
        cone_b, _ = b.fanin(nets_b)
        wanted = set()
        for net in cone_b:
            value = self.values_b.get(net)
            if value is not None:
                wanted.add(value)
        clocks = {self.values_a[net] for net, name in a.cut.items()
                  if name in ("clk_core", "clk_mac") or name.endswith("/GCLK")}
        ranked = {}
        instances = a.netlist.instances
        self.ties = {0: [], self.mask: []}
        for net, value in self.values_a.items():
            if net.startswith("spare_") or net.startswith(NET_PREFIX):
                continue
            if value in (0, self.mask):
                source = a.driver.get(net)
                if source is not None and not instances[source[0]].cell.inputs:
                    self.ties[value].append(net)
                continue
            if value in clocks:
                continue
            in_cone = net in self.cone_nets
            if not in_cone and value not in wanted:
                continue
            source = a.driver.get(net)
            buffered = source is not None and instances[source[0]].cell.outputs.get(source[1]) in ("A", "(A)")
            rank = (0 if in_cone else 1, 1 if buffered else 0, net)
            if value not in ranked or rank < ranked[value][0]:
                ranked[value] = (rank, net)
        self.pool_nets = [net for _, net in sorted(ranked.values())]
        for value in self.ties:
            self.ties[value].sort()
        self.log("source nets: %d distinct values (%d from the new synthesis's cone), ties: %d low, %d high"
                 % (len(self.pool_nets), sum(1 for rank, _ in ranked.values() if rank[0] == 1),
                    len(self.ties[0]), len(self.ties[self.mask])))

    def sources(self, fix, keep=3, width_limit=300):
        mask = self.mask
        must0, must1 = fix.must0, fix.must1
        values = self.values_a
        usable = [net for net in self.pool_nets if net not in fix.blocked]
        own = fix.pins[0][2]
        if own not in usable and own not in fix.blocked:
            usable.append(own)
        found = []

        def fits(value):
            return not (value & must0) and (value & must1) == must1

        # existing net, then a tie of the design
        for net in usable:
            if fits(values[net]):
                found.append(Source(0, net=net))
                if len(found) >= keep:
                    return found
        for value, ties in self.ties.items():
            if ties and fits(value):
                found.append(Source(0, net=self.nearest_tie(value, fix), constant=value))
        if found:
            return found[:keep]

        literals = []
        for net in usable:
            literals.append((net, False, values[net]))
            literals.append((net, True, mask ^ values[net]))

        def two_input(gate, cost_left):
            results = []
            for invert_output in (False, True):
                extra = 1 if invert_output else 0
                if extra > cost_left:
                    continue
                zero, one = (must1, must0) if invert_output else (must0, must1)
                if gate == "sg13g2_nand2_1":
                    # output 0 needs both inputs 1; output 1 needs one input 0
                    pick = [item for item in literals if (item[2] & zero) == zero]
                    need = one
                    check = lambda x, y: (~(x & y)) & need == need
                else:
                    pick = [item for item in literals if not (item[2] & one)]
                    need = zero
                    check = lambda x, y: (x | y) & need == need
                pick = [item for item in pick if int(item[1]) + extra <= cost_left]
                pick = pick[:width_limit]
                for first in range(len(pick)):
                    net_x, flip_x, value_x = pick[first]
                    for second in range(first + 1, len(pick)):
                        net_y, flip_y, value_y = pick[second]
                        if net_x == net_y or int(flip_x) + int(flip_y) + extra > cost_left:
                            continue
                        if check(value_x, value_y):
                            results.append(Source(1 + extra + int(flip_x) + int(flip_y), gate=gate,
                                                  inputs=(net_x, net_y), inverted=(flip_x, flip_y),
                                                  invert_output=invert_output))
                            if len(results) >= keep:
                                return results
            return results

        def four_input(cost_left):
            results = []
            for invert_output in (False, True):
                extra = 1 if invert_output else 0
                if extra > cost_left:
                    continue
                zero, one = (must1, must0) if invert_output else (must0, must1)
                # a22oi: output 1 needs both products 0, output 0 needs one product 1
                products = []
                items = [item for item in literals if int(item[1]) + extra <= cost_left][:width_limit // 3]
                # A product may take one net on both pins, which makes the gate an a21oi.
                for first in range(len(items)):
                    for second in range(first, len(items)):
                        x, y = items[first], items[second]
                        if (x[0] == y[0] and x[1] != y[1]) or int(x[1]) + int(y[1]) * (second != first) + extra > cost_left:
                            continue
                        product = x[2] & y[2]
                        if product & one or not product & zero:
                            continue
                        products.append((x, y, product))
                products.sort(key=lambda item: -bin(item[2] & zero).count("1"))
                products = products[:width_limit]
                for first in range(len(products)):
                    for second in range(first + 1, len(products)):
                        p, q = products[first], products[second]
                        flips = len({literal[0] for literal in (p[0], p[1], q[0], q[1]) if literal[1]})
                        if flips + extra > cost_left:
                            continue
                        if (p[2] | q[2]) & zero == zero:
                            inputs = (p[0][0], p[1][0], q[0][0], q[1][0])
                            inverted = (p[0][1], p[1][1], q[0][1], q[1][1])
                            results.append(Source(1 + extra + flips, gate="sg13g2_a22oi_1", inputs=inputs,
                                                  inverted=inverted, invert_output=invert_output))
                            if len(results) >= keep:
                                return results
            return results

        for cost in (1, 2):
            # a single inverter
            if cost == 1:
                for net in usable:
                    if fits(mask ^ values[net]):
                        found.append(Source(1, gate="sg13g2_inv_1", inputs=(net,), inverted=(False,)))
                        if len(found) >= keep:
                            return found
            for gate in ("sg13g2_nand2_1", "sg13g2_nor2_1"):
                found += [item for item in two_input(gate, cost - 1) if item.cost == cost]
                if len(found) >= keep:
                    return found[:keep]
            found += [item for item in four_input(cost - 1) if item.cost == cost]
            if found:
                return found[:keep]
        return found

    # Least total cost that covers every point, each point by exactly one fix.
    def choose(self, fixes):
        best_by_cover = {}
        for fix in fixes:
            if not fix.sources:
                continue
            rank = (fix.cost, len(fix.pins), fix.sources[0].constant is not None, -fix.depth, str(fix.location))
            current = best_by_cover.get(fix.covered)
            if current is None or rank < current[0]:
                best_by_cover[fix.covered] = (rank, fix)
        options = [fix for _, fix in sorted(best_by_cover.values(), key=lambda item: item[0])]
        points = set(self.diff)
        by_point = collections.defaultdict(list)
        for fix in options:
            for key in fix.covered:
                by_point[key].append(fix)
        missing = [key for key in points if not by_point.get(key)]
        if missing:
            return None, missing
        best = [None, None]

        def search(left, chosen, cost, moved):
            score = (cost, moved, sum(fix.sources[0].constant is not None for fix in chosen))
            if best[0] is not None and score >= best[0]:
                return
            if not left:
                best[0] = score
                best[1] = list(chosen)
                return
            point = min(left, key=lambda key: (len(by_point[key]), key))
            for fix in by_point[point]:
                if fix.covered <= left:
                    chosen.append(fix)
                    search(left - fix.covered, chosen, cost + fix.cost, moved + len(fix.pins))
                    chosen.pop()

        search(frozenset(points), [], 0, 0)
        return best[1], []


# PLAN

def group_name(fix, taken):
    names = sorted({re.sub(r"_entry_q|_q$", "", plain(key[0]).split(".")[-1]) for key in fix.covered})
    units = sorted({re.sub(r"^u_", "", plain(key[0]).split(".")[0]) for key in fix.covered})
    if len(names) == 1:
        stem = re.sub(r"\W", "", names[0])
    else:
        stem = re.sub(r"\W", "", units[0]) if len(units) == 1 else "change"
    stem = stem or "change"
    name = stem
    count = 1
    while name in taken:
        count += 1
        name = "%s_%d" % (stem, count)
    taken.add(name)
    return name


def short(cell_name):
    return re.sub(r"^sg13g2_|_\d+$", "", cell_name)


def plan_lines(chosen, deriver):
    lines = []
    taken = set()
    for fix in chosen:
        source = fix.sources[0]
        covered = summarize_points(fix.covered)
        where = describe_location(fix, deriver.a)
        old = fix.pins[0][2]
        if source.net:
            target = source.net
            note = "%s takes %s instead of %s, for %s" % (where, deriver.name(target), deriver.name(old), covered)
        else:
            group = group_name(fix, taken)
            target = NET_PREFIX + group
            inputs = []
            inverters = {}
            for net, flip in zip(source.inputs, source.inverted):
                if flip and net not in inverters:
                    inverters[net] = target + "_n" + ("%d" % len(inverters) if inverters else "")
                    lines.append(("cell", group, inverters[net], "sg13g2_inv_1", "A=%s" % net,
                                  "%s inverted" % deriver.name(net)))
                inputs.append(inverters[net] if flip else net)
            pins = deriver.cells[source.gate].inputs
            gate_net = target + "_n" if source.invert_output else target
            connections = " ".join("%s=%s" % (pin, net) for pin, net in zip(pins, inputs))
            terms = ", ".join(("!" if flip else "") + deriver.name(net)
                              for net, flip in zip(source.inputs, source.inverted))
            lines.append(("cell", group, gate_net, source.gate, connections,
                          "%s of %s%s" % (short(source.gate), terms,
                                          ", inverted next" if source.invert_output else ", new value of " + where)))
            if source.invert_output:
                lines.append(("cell", group, target, "sg13g2_inv_1", "A=%s" % gate_net,
                              "new value of %s" % where))
            note = "%s takes the spares of %s, for %s" % (where, group, covered)
        for instance, pin, net in fix.pins:
            lines.append(("pin", instance, pin, net, target, note))
    return lines


def describe_location(fix, model):
    if fix.location[0] == "net":
        return "every load of %s" % fix.location[1]
    instance = model.netlist.instances[fix.location[1]]
    return "pin %s of %s %s" % (fix.location[2], short(instance.cell.name), instance.name)


def apply_lines(netlist_model, cells, lines, mask):
    """The model of a netlist with a plan applied, for a check by simulation."""
    netlist = netlist_model.netlist
    clone = Netlist.__new__(Netlist)
    clone.path = netlist.path + " (changed)"
    clone.inputs = list(netlist.inputs)
    clone.outputs = list(netlist.outputs)
    clone.vectors = netlist.vectors
    clone.instances = [Instance(item.name, item.cell, dict(item.pins)) for item in netlist.instances]
    clone.by_name = dict(netlist.by_name)
    for line in lines:
        if line[0] == "cell":
            _, group, net, kind, connections, _ = line
            cell = cells[kind]
            pins = dict(item.split("=", 1) for item in connections.split())
            for pin in cell.inputs:
                pins.setdefault(pin, NET_PREFIX + "low")
            pins[list(cell.outputs)[0]] = net
            name = "%s%s_%d" % (NET_PREFIX, group, len(clone.instances))
            clone.by_name[name] = len(clone.instances)
            clone.instances.append(Instance(name, cell, pins))
    low = Instance(NET_PREFIX + "tie", cells["sg13g2_tielo"], {"L_LO": NET_PREFIX + "low"})
    clone.by_name[low.name] = len(clone.instances)
    clone.instances.append(low)
    for line in lines:
        if line[0] == "pin":
            _, instance, pin, old, new, _ = line
            item = clone.instances[clone.by_name[instance]]
            if item.pins.get(pin) != old:
                raise DeriveError("plan: pin %s of %s is on %s, not %s" % (pin, instance, item.pins.get(pin), old))
            item.pins[pin] = new
    return Model(clone, mask)


def write_plan(path, lines, grade):
    with open(path, "w") as handle:
        handle.write("# Change of release 1.5's final netlist for release 1.6, %s grade, written by scripts/eco_derive.py\n" % grade)
        handle.write("# lines: pin INSTANCE PIN FROM_NET TO_NET NOTE | cell GROUP NEW_NET CELL PIN=NET... NOTE\n")
        for line in lines:
            handle.write("\t".join(line) + "\n")


def read_places(path):
    """Origins of the placed components of a DEF, by instance name."""
    places = {}
    component = re.compile(r"^\s*-\s+(\S+)\s+\S+.*?\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = component.match(line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    if not places:
        raise DeriveError("%s has no placed components" % path)
    return places


# MAIN

def kind_of(model, key):
    instance, pin = key
    if not pin:
        return "output"
    cell = model.netlist.instances[model.netlist.by_name[instance]].cell
    if cell.gate_pin == pin:
        return "clock gate enable"
    if cell.flop:
        return "flop data"
    return "macro pin"



def main():
    parser = argparse.ArgumentParser(description="Derive the smallest spare-cell change of a routed netlist "
                                     "that makes the points that differ from a new synthesis equal.")
    parser.add_argument("--netlist", required=True, help="release 1.5's final netlist")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--lib", action="append", required=True, help="Liberty file, once a file")
    parser.add_argument("--points", required=True, help="points.txt of the equivalence run")
    parser.add_argument("--plan", required=True, help="plan to write")
    parser.add_argument("--grade", required=True, help="grade named in the plan's title, such as 115 MHz")
    parser.add_argument("--def", dest="def_file", help="placed DEF of the netlist, to pick the closest tie")
    parser.add_argument("--patterns", type=int, default=4096)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--estimate", default="6-12", help="spares a grade that the architecture estimated")
    parser.add_argument("--fanout-limit", type=int, default=20000, help="widest fan-out of a location, in cells")
    args = parser.parse_args()
    started = time.time()
    estimate = re.fullmatch(r"(\d+)(?:-(\d+))?", args.estimate)
    if not estimate:
        parser.error("--estimate takes LOW-HIGH, such as 6-12")
    low, high = int(estimate.group(1)), int(estimate.group(2) or estimate.group(1))

    def log(text):
        print("eco_derive: %s" % text, flush=True)

    try:
        points = read_points(args.points)
        cells = read_liberty(args.lib)
        for kind in SPARE_KINDS + ("sg13g2_tielo",):
            if kind not in cells:
                raise DeriveError("the Liberty files have no %s" % kind)
        mask = (1 << args.patterns) - 1
        netlist_a = Netlist(args.netlist, cells)
        netlist_b = Netlist(args.synth, cells)
        model_a = Model(netlist_a, mask)
        model_b = Model(netlist_b, mask)
        log("read %d and %d instances, %d and %d points (%.0f s)" % (
            len(netlist_a.instances), len(netlist_b.instances), len(model_a.points), len(model_b.points),
            time.time() - started))

        places = read_places(args.def_file) if args.def_file else None
        deriver = Deriver(model_a, model_b, cells, args.patterns, args.seed, log, places)
        deriver.prepare()
        if model_a.undriven or model_b.undriven:
            log("undriven nets read as 0: %d and %d" % (len(model_a.undriven), len(model_b.undriven)))
        one_sided = (len(model_a.points) - len(deriver.common), len(model_b.points) - len(deriver.common))
        log("points compared: %d (%d only in the netlist, %d only in the synthesis)"
            % (len(deriver.common), one_sided[0], one_sided[1]))
        by_kind = collections.Counter(kind_of(model_a, key) for key in deriver.diff)
        log("points that differ in simulation: %d (%s)" % (
            len(deriver.diff), ", ".join("%s %d" % item for item in sorted(by_kind.items()))))

        # The listed points against the simulation.
        unconfirmed = []
        explained = set()
        for name, what in points:
            keys = [key for key in point_keys(model_a, name, what) if key in deriver.common]
            hits = [key for key in keys if key in deriver.diff]
            if not hits:
                unconfirmed.append("%s %s" % (name, what))
            explained.update(hits)
        unexplained = sorted(set(deriver.diff) - explained)
        log("listed points: %d, confirmed by simulation: %d" % (len(points), len(points) - len(unconfirmed)))
        if unexplained:
            log("points that differ in simulation and are not listed: %d, such as %s"
                % (len(unexplained), ", ".join(describe_point(key) for key in unexplained[:3])))
        if unconfirmed:
            raise DeriveError("%d listed points do not differ in simulation, such as %s"
                              % (len(unconfirmed), ", ".join(unconfirmed[:3])))
        if not deriver.diff:
            raise DeriveError("no point differs in simulation")

        fixes = deriver.candidates(args.fanout_limit)
        deriver.pool()
        for fix in fixes:
            fix.sources = deriver.sources(fix)
        usable = [fix for fix in fixes if fix.sources]
        log("locations with a source of at most 2 spares: %d" % len(usable))
        chosen, missing = deriver.choose(usable)
        if chosen is None:
            raise DeriveError("%d points have no fix, such as %s"
                              % (len(missing), ", ".join(describe_point(key) for key in missing[:3])))

        # Fresh patterns check the change as a whole; a source that only fitted the first patterns is dropped.
        for attempt in range(8):
            lines = plan_lines(chosen, deriver)
            changed = apply_lines(model_a, cells, lines, mask)
            variables = variables_for([changed, model_b], args.patterns, args.seed + 1000 + attempt)
            values_a = changed.simulate(variables)
            values_b = model_b.simulate(variables)
            left = [key for key in deriver.common if values_a[changed.points[key]] != values_b[model_b.points[key]]]
            if not left:
                break
            log("check with fresh patterns: %d points still differ, such as %s"
                % (len(left), ", ".join(describe_point(key) for key in sorted(left)[:3])))
            blamed = [fix for fix in chosen if fix.covered & set(left)]
            if not blamed:
                raise DeriveError("points that the first patterns did not show differ with fresh ones; "
                                  "give more --patterns")
            for fix in blamed:
                fix.sources.pop(0)
            usable = [fix for fix in usable if fix.sources]
            chosen, missing = deriver.choose(usable)
            if chosen is None:
                raise DeriveError("no change passes the check with fresh patterns")
        else:
            raise DeriveError("no change passes the check with fresh patterns")

        write_plan(args.plan, lines, args.grade)
        spares = collections.Counter(line[3] for line in lines if line[0] == "cell")
        moved = sum(1 for line in lines if line[0] == "pin")
        total = sum(spares.values())
        log("fixes: %d" % len(chosen))
        for fix in chosen:
            log("  %s: %s, cost %d, %d pins, covers %s" % (
                describe_location(fix, model_a), fix.sources[0].text(), fix.cost, len(fix.pins),
                summarize_points(fix.covered)))
        log("spares: %d (%s)" % (total, ", ".join("%s %d" % item for item in sorted(spares.items())) or "none"))
        log("pins moved: %d" % moved)
        verdict = "within" if low <= total <= high else ("below" if total < low else "above")
        log("spares against the estimate of %d to %d a grade: %d, %s it" % (low, high, total, verdict))
        log("wrote %s (%.0f s)" % (args.plan, time.time() - started))
    except DeriveError as error:
        print("eco_derive: FAIL %s" % error, file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
