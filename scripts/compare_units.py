#!/usr/bin/env python3
import argparse
import math
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
DEFAULT_PERIOD = 8.695
SIMULATION_LIMIT_S = 1800
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
WORD = re.compile(r"[A-Za-z_]\w*")
CELL = re.compile(r"\bsg13g2_\w+")
DIRECTION = re.compile(r"^(input|output|inout)\b\s*")
KIND = re.compile(r"^(logic|wire|reg|bit|var\s+logic)\b\s*")
SIGNING = re.compile(r"^(signed|unsigned)\b\s*")
DIMENSION = re.compile(r"^\[([^\[\]]*)\]\s*")
NAME = re.compile(r"^([A-Za-z_]\w*)\s*")
CLOCK = re.compile(r"(^|_)clk($|_)")
RESET = re.compile(r"(^|_)(rst|reset)(_n)?$")


class Failure(Exception):
    pass


# SOURCES
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def module_files(folder):
    modules = {}
    for path in sorted(folder.glob("*.sv")) + sorted(folder.glob("*.v")):
        for name in MODULE.findall(strip_comments(path.read_text())):
            modules[name] = path
    return modules


def closure(unit, modules):
    if unit not in modules:
        raise Failure(f"no file in {next(iter(modules.values())).parent} defines module {unit}")
    files, pending, seen = [], [unit], set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        path = modules[name]
        if path not in files:
            files.append(path)
        words = set(WORD.findall(strip_comments(path.read_text())))
        pending += sorted(word for word in words if word in modules and word not in seen)
    return files, seen


def needs_cells(files):
    return any(CELL.search(strip_comments(path.read_text())) for path in files)


def reference_tree(reference, folder):
    listing = subprocess.run(["git", "-C", str(ROOT), "ls-tree", "--name-only", reference, "rtl/"],
                             capture_output=True, text=True)
    if listing.returncode != 0:
        raise Failure(f"git cannot list rtl/ at {reference}: {listing.stderr.strip()}")
    names = [name for name in listing.stdout.split() if name.endswith((".sv", ".v"))]
    if not names:
        raise Failure(f"rtl/ at {reference} holds no source")
    folder.mkdir(parents=True)
    for name in names:
        text = subprocess.run(["git", "-C", str(ROOT), "show", f"{reference}:{name}"],
                              capture_output=True, text=True, check=True).stdout
        (folder / Path(name).name).write_text(text)


def apply_patch(patch, folder, log, side):
    if not patch.is_file():
        raise Failure(f"{patch} is missing")
    applied = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(folder), "-i", str(patch)],
                             capture_output=True, text=True)
    log.write_text(applied.stdout + applied.stderr)
    if applied.returncode != 0 or re.search(r"FAILED|rejects|fuzz", applied.stdout):
        raise Failure(f"{patch.name} does not apply cleanly to the {side} RTL, see {log}")
    patched = ", ".join(re.findall(r"patching file (\S+)", applied.stdout))
    if not patched:
        raise Failure(f"{patch.name} changes no file")
    print(f"compare_units: applied {patch.name} to the {side} RTL: {patched}")


def rename_modules(files, names, suffix):
    for path in files:
        text = path.read_text()
        for name in names:
            text = re.sub(rf"\b{name}\b", name + suffix, text)
        path.write_text(text)


# PORTS
def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise Failure("unbalanced parentheses in a module header")


def split_top_level(text):
    parts, depth, current = [], 0, ""
    for character in text:
        if character in "([{":
            depth += 1
        elif character in ")]}":
            depth -= 1
        if character == "," and depth == 0:
            parts.append(current.strip())
            current = ""
        else:
            current += character
    if current.strip():
        parts.append(current.strip())
    return parts


def parse_header(path, module):
    text = strip_comments(path.read_text())
    found = re.search(rf"\bmodule\s+{module}\b\s*", text)
    if not found:
        raise Failure(f"{path} has no module {module}")
    position = found.end()

    parameters = {}
    if text[position] == "#":
        opening = text.index("(", position)
        closing = balanced(text, opening)
        for item in split_top_level(text[opening + 1:closing]):
            matched = re.fullmatch(r"(?:parameter\s+)?(?:int\s+|integer\s+|int\s+unsigned\s+)?(\w+)\s*=\s*(.+)", item, re.S)
            if not matched:
                raise Failure(f"unparsed parameter '{item}' of {module} in {path}")
            parameters[matched[1]] = matched[2].strip()
        position = closing + 1
    opening = text.index("(", position)
    closing = balanced(text, opening)

    ports, previous = [], None
    for item in split_top_level(text[opening + 1:closing]):
        rest = " ".join(item.split())
        port = {"direction": None, "signed": "", "packed": [], "unpacked": []}
        matched = DIRECTION.match(rest)
        if matched:
            port["direction"], rest = matched[1], rest[matched.end():]
        matched = KIND.match(rest)
        if matched:
            rest = rest[matched.end():]
        matched = SIGNING.match(rest)
        if matched:
            port["signed"], rest = matched[1], rest[matched.end():]
        while (matched := DIMENSION.match(rest)):
            port["packed"].append(matched[1].strip())
            rest = rest[matched.end():]
        matched = NAME.match(rest)
        if not matched:
            raise Failure(f"unparsed port '{item}' of {module} in {path}")
        port["name"], rest = matched[1], rest[matched.end():]
        while (matched := DIMENSION.match(rest)):
            port["unpacked"].append(matched[1].strip())
            rest = rest[matched.end():]
        if rest:
            raise Failure(f"unparsed port '{item}' of {module} in {path}")
        if port["direction"] is None:
            if previous is None:
                raise Failure(f"port {port['name']} of {module} has no direction (non-ANSI header?)")
            if item.strip() == port["name"]:
                port.update({key: previous[key] for key in ("direction", "signed", "packed")})
            else:
                port["direction"] = previous["direction"]
        if port["direction"] == "inout":
            raise Failure(f"inout port {port['name']} of {module} cannot be compared")
        ports.append(port)
        previous = port
    if not ports:
        raise Failure(f"{module} in {path} has no ports")
    return parameters, ports


def evaluate(expression, values):
    python = expression.replace("$clog2", "clog2").replace("/", "//")
    for word in set(WORD.findall(python)) - {"clog2"}:
        if word not in values:
            raise Failure(f"cannot evaluate '{expression}': {word} is unknown")
    try:
        return int(eval(python, {"__builtins__": {}, "clog2": lambda value: math.ceil(math.log2(value)) if value > 1 else 0},
                        dict(values)))
    except Exception as error:
        raise Failure(f"cannot evaluate '{expression}': {error}") from None


def dimension_size(text, values):
    if ":" in text:
        left, right = text.split(":", 1)
        return abs(evaluate(left, values) - evaluate(right, values)) + 1
    return evaluate(text, values)


def shape(port, values):
    bits = 1
    for text in port["packed"]:
        bits *= dimension_size(text, values)
    return bits, [dimension_size(text, values) for text in port["unpacked"]]


# TESTBENCH
def declaration(port, name):
    packed = "".join(f"[{text}]" for text in port["packed"])
    unpacked = "".join(f" [{text}]" for text in port["unpacked"])
    return " ".join(part for part in ("logic", port["signed"], packed, name) if part) + unpacked + ";"


def random_word(bits, state):
    words = [f"$random({state})"] * math.ceil(bits / 32)
    return words[0] if len(words) == 1 else "{" + ", ".join(words) + "}"


def element_loop(port, body, array=None):
    if not port["unpacked"]:
        return [body("")]
    indices = ", ".join(f"index{level}" for level in range(len(port["unpacked"])))
    return [f"foreach ({array or port['name']}[{indices}]) begin", "  " + body(f"[{indices}]".replace(", ", "][")), "end"]


def testbench(unit, parameters, common, extra, outputs, clocks, resets, domains, arguments):
    top = f"compare_{unit}"
    lines = ["`timescale 1ns/1fs", f"module {top};", ""]
    for name, value in parameters.items():
        lines.append(f"  localparam int {name} = {value};")
    lines += [f"  localparam int CYCLES = {arguments.cycles};", f"  localparam int SEED = {arguments.seed};",
              f"  localparam int GAP_MIN = {arguments.reset_gap[0]};", f"  localparam int GAP_MAX = {arguments.reset_gap[1]};", ""]

    # SIGNALS
    lines.append("  // CLOCKS AND RESETS")
    for clock in clocks:
        lines.append(f"  logic {clock['name']} = 0;")
    for reset in resets:
        lines.append(f"  logic {reset['name']} = {1 if reset['low'] else 0};")
    lines += ["", "  // INPUTS"]
    for port in common:
        if port.get("role") in ("data", "strobe"):
            lines.append("  " + declaration(port, port["name"]))
            if port["role"] == "strobe":
                size = f" [{port['bits']}]" if port["bits"] > 1 else ""
                lines.append(f"  int {port['name']}_level{size};   // out of 1024")
            if port["name"] in arguments.mask:
                lines.append(f"  bit {port['name']}_masked = 0;")
    lines += ["", "  // OUTPUTS"]
    for port in outputs:
        for prefix in ("new", "reference", "last"):
            lines.append("  " + declaration(port, f"{prefix}_{port['name']}"))
        lines.append(f"  int toggles_{port['name']} = 0;")
    lines += ["", "  int cycles = 0;", "  int resets = 0;", "  int samples = 0;", "  int mismatches = 0;"]
    lines += [f"  int covered_{number} = 0;" for number in range(len(arguments.cover))] + [""]

    # UNITS
    parameter_list = ", ".join(f".{name}({name})" for name in parameters)
    override = f" #({parameter_list})" if parameter_list else ""
    for instance, module, ports in (("u_new", unit, common + extra), ("u_reference", f"{unit}_reference", common)):
        connections = []
        for port in ports:
            if port["direction"] == "output":
                connections.append(f".{port['name']}({instance[2:]}_{port['name']})")
            elif port.get("role") == "extra":
                connections.append(f".{port['name']}('0)")
            else:
                connections.append(f".{port['name']}({port['name']})")
        lines.append(f"  {module}{override} {instance} (")
        lines.append(",\n".join(f"    {connection}" for connection in connections))
        lines += ["  );", ""]

    # COMPARISON
    lines += ["  // COMPARISON", "  task automatic compare(input string moment, input string clock_name);",
              "    samples++;"]
    for port in outputs:
        name = port["name"]
        where = name + "[%0d]" * len(port["unpacked"])
        indices = "".join(f", index{level}" for level in range(len(port["unpacked"])))
        lines += ["    " + line for line in element_loop(port, lambda index, name=name, where=where, indices=indices: (
            f"if (new_{name}{index} !== reference_{name}{index}) begin mismatches++; "
            f"$display(\"COMPARE MISMATCH at %0.3f ns %0s the %0s edge: {where} new %h reference %h\", "
            f"$realtime, moment, clock_name{indices}, new_{name}{index}, reference_{name}{index}); end"), f"new_{name}")]
    lines += ["    if (mismatches > 0) begin",
              f"      $fatal(1, \"COMPARE FAIL {unit} %0d mismatches in sample %0d, cycle %0d\", mismatches, samples, cycles);",
              "    end",
              "    if (moment == \"after\") begin"]
    for port in outputs:
        name = port["name"]
        lines += ["      " + line for line in element_loop(port, lambda index, name=name: (
            f"if (new_{name}{index} !== last_{name}{index}) begin "
            f"if (!$isunknown(last_{name}{index})) toggles_{name}++; last_{name}{index} = new_{name}{index}; end"), f"new_{name}")]
    lines += ["    end", "  endtask", ""]

    # REPORT
    lines += ["  task automatic report;", "    int silent = 0;"]
    for port in outputs:
        name = port["name"]
        lines.append(f"    $display(\"toggles {name} %0d\", toggles_{name});")
        if name not in arguments.constant:
            lines.append(f"    if (toggles_{name} == 0) begin silent++; $display(\"COMPARE SILENT {name} never toggled\"); end")
    for number, cover in enumerate(arguments.cover):
        text = cover["expression"].replace("\\", "\\\\").replace('"', '\\"').replace("%", "%%")
        lines += [f"    $display(\"cover %0d {cover['clock']}: {text}\", covered_{number});",
                  f"    if (covered_{number} == 0) begin silent++; $display(\"COMPARE UNCOVERED {cover['clock']}: {text}\"); end"]
    lines += ["    if (silent > 0) begin",
              f"      $fatal(1, \"COMPARE FAIL {unit} %0d outputs never toggled or conditions never held\", silent);",
              "    end",
              f"    $display(\"COMPARE PASS {unit} cycles=%0d resets=%0d\", cycles, resets);",
              "    $finish;", "  endtask", ""]

    # CLOCK DOMAINS
    # A one-bit input, or each bit of a --strobe input, is set at a level redrawn every 256 to 4351
    # cycles, a power of two out of 1024 or its complement, so that both rare and back-to-back writes
    # occur. A masked input keeps only its mask's bits in about half of these phases, so that fields
    # which must match, such as keys, match often. Inputs change 1 ns after the edge, once the settled
    # outputs have been compared.
    fastest = min(clocks, key=lambda clock: clock["period"])
    for number, clock in enumerate(clocks):
        name = clock["name"]
        members = [port for port in common if domains.get(port["name"]) == name and port.get("role") in ("data", "strobe")]
        state = f"{name}_state"
        lines += [f"  // {name.upper()} DOMAIN", f"  int {state} = SEED * 7919 + {number + 1};", f"  int {name}_phase = 0;", "",
                  f"  task automatic drive_{name};"]
        lines += [f"    if ({name}_phase == 0) begin",
                  f"      {name}_phase = 256 + $unsigned($random({state})) % 4096;"]
        for port in members:
            if port["role"] == "strobe" and port["bits"] == 1:
                level = f"{port['name']}_level"
                lines += [f"      {level} = 1 << ($unsigned($random({state})) % 11);",
                          f"      if ($random({state}) & 1) {level} = 1024 - {level};"]
            elif port["role"] == "strobe":
                level = f"{port['name']}_level[bit_index]"
                lines += [f"      for (int bit_index = 0; bit_index < {port['bits']}; bit_index++) begin",
                          f"        {level} = 1 << ($unsigned($random({state})) % 11);",
                          f"        if ($random({state}) & 1) {level} = 1024 - {level};", "      end"]
            if port["name"] in arguments.mask:
                lines.append(f"      {port['name']}_masked = $random({state}) & 1;")
        lines += ["    end", f"    {name}_phase--;"]
        for port in members:
            if port["role"] == "strobe" and port["bits"] > 1:
                lines += [f"    for (int bit_index = 0; bit_index < {port['bits']}; bit_index++) begin",
                          f"      {port['name']}[bit_index] = ($unsigned($random({state})) % 1024) < {port['name']}_level[bit_index];",
                          "    end"]
                continue
            if port["role"] == "strobe":
                value = f"($unsigned($random({state})) % 1024) < {port['name']}_level"
            else:
                value = random_word(port["bits"], state)
                if port["name"] in arguments.mask:
                    value = f"{value} & ({port['name']}_masked ? {port['bits']}'h{arguments.mask[port['name']]:x} : '1)"
            lines += ["    " + line for line in element_loop(port, lambda index, port=port, value=value: f"{port['name']}{index} = {value};")]
        lines += ["  endtask", ""]
        half = clock["period"] / 2
        counts = [f"      if ({cover['expression']}) covered_{number}++;"
                  for number, cover in enumerate(arguments.cover) if cover["clock"] == name]
        lines += ["  initial begin", f"    drive_{name}();", "    forever begin", f"      #({half:.6f});"] + counts
        lines += [f"      compare(\"before\", \"{name}\");", f"      {name} = 1;", "      #1;",
                  f"      compare(\"after\", \"{name}\");", f"      drive_{name}();"]
        if clock is fastest:
            lines += ["      cycles++;", "      if (cycles == CYCLES) report();"]
        lines += [f"      #({half - 1:.6f});", f"      {name} = 0;", "    end", "  end", ""]

    # RESETS
    for number, reset in enumerate(resets):
        name, clock = reset["name"], reset["clock"]
        period = next(item["period"] for item in clocks if item["name"] == clock)
        asserted, released = ("0", "1") if reset["low"] else ("1", "0")
        state = f"{name}_state"
        offset = f"1.5 + ($unsigned($random({state})) % 1000) * {(period - 2.0) / 1000:.6f}"
        lines += [f"  // {name.upper()}",
                  f"  // Assertion and release fall at least 1.5 ns after a {clock} edge, so clear of the edge and its checks.",
                  f"  int {state} = SEED * 104729 + {number + 1};", "",
                  "  // The first assertion is an edge of its own, since a gated flop may see no clock edge during reset.",
                  "  initial begin", f"    #0.5 {name} = {asserted};",
                  f"    repeat (3 + $unsigned($random({state})) % 3) @(posedge {clock});",
                  f"    #({offset}) {name} = {released};", "    forever begin",
                  f"      repeat (GAP_MIN + $unsigned($random({state})) % (GAP_MAX - GAP_MIN + 1)) @(posedge {clock});",
                  f"      #({offset}) {name} = {asserted};", "      resets++;",
                  f"      repeat (1 + $unsigned($random({state})) % 4) @(posedge {clock});",
                  f"      #({offset}) {name} = {released};", "    end", "  end", ""]

    lines += ["endmodule", ""]
    return top, "\n".join(lines)


# ROLES
def clock_prefix(name):
    return CLOCK.sub("_", name).strip("_")


def reset_prefix(name):
    return RESET.sub("_", name).strip("_")


def domain_of(name, clocks):
    if len(clocks) == 1:
        return clocks[0]["name"]
    owners = [clock["name"] for clock in clocks if clock_prefix(clock["name"]) and
              (name + "_").startswith(clock_prefix(clock["name"]) + "_")]
    if len(owners) != 1:
        raise Failure(f"cannot tell the clock domain of input {name} among {', '.join(c['name'] for c in clocks)}")
    return owners[0]


def roles(ports, values, periods):
    clocks, resets, domains = [], [], {}
    for port in ports:
        port["bits"], port["elements"] = shape(port, values)
        if port["direction"] != "input":
            continue
        if CLOCK.search(port["name"]) and port["bits"] == 1 and not port["unpacked"]:
            port["role"] = "clock"
            clocks.append({"name": port["name"], "period": periods.pop(port["name"], DEFAULT_PERIOD)})
        elif RESET.search(port["name"]) and port["bits"] == 1 and not port["unpacked"]:
            port["role"] = "reset"
        elif port["bits"] == 1:
            port["role"] = "strobe"
        else:
            port["role"] = "data"
    if not clocks:
        raise Failure("the unit has no clock input")
    if periods:
        raise Failure(f"--clock names no clock input of the unit: {', '.join(periods)}")
    for port in ports:
        if port.get("role") == "reset":
            prefix = reset_prefix(port["name"])
            owners = [clock["name"] for clock in clocks if clock_prefix(clock["name"]) == prefix]
            clock = owners[0] if len(owners) == 1 else domain_of(port["name"], clocks)
            resets.append({"name": port["name"], "clock": clock, "low": port["name"].endswith("_n")})
        elif port.get("role") in ("data", "strobe"):
            domains[port["name"]] = domain_of(port["name"], clocks)
    if not resets:
        raise Failure("the unit has no reset input")
    return clocks, resets, domains


def masks(items, ports):
    data = {port["name"]: port for port in ports if port.get("role") == "data"}
    parsed = {}
    for item in items:
        name, _, text = item.partition("=")
        if name not in data:
            raise Failure(f"--mask {item} names no data input of the reference ({', '.join(data) or 'none'})")
        try:
            value = int(text, 16)
        except ValueError:
            raise Failure(f"--mask {item} is not NAME=HEX") from None
        if value == 0 or value >> data[name]["bits"]:
            raise Failure(f"--mask {item} must be nonzero and fit {name}'s {data[name]['bits']} bits")
        parsed[name] = value
    return parsed


def covers(items, clocks):
    names = [clock["name"] for clock in clocks]
    parsed = []
    for item in items:
        clock, _, expression = item.partition(":")
        if clock not in names or not expression.strip():
            raise Failure(f"--cover {item} is not CLOCK:EXPRESSION with a clock among {', '.join(names)}")
        parsed.append({"clock": clock, "expression": expression.strip()})
    return parsed


# RUN
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", required=True, help="module name, defined in rtl/")
    parser.add_argument("--param", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--ref", default="0d769c4", help="commit of the reference RTL")
    parser.add_argument("--cycles", type=int, default=100000, help="cycles of the fastest clock")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--clock", action="append", default=[], metavar="NAME=PERIOD_NS")
    parser.add_argument("--reset-gap", default="100:5000", help="cycles between mid-run resets, MIN:MAX")
    parser.add_argument("--constant", action="append", default=[], help="output allowed never to toggle")
    parser.add_argument("--work", required=True, help="scratch folder, emptied first")
    parser.add_argument("--rtl", default=str(ROOT / "rtl"), help="folder of the new RTL")
    parser.add_argument("--patch", help="patch applied with -p1 to a copy of rtl/ before simulation")
    parser.add_argument("--ref-patch", action="append", default=[], metavar="FILE",
                        help="patch applied with -p1 to the copy of the reference RTL, in the order given")
    parser.add_argument("--strobe", action="append", default=[], metavar="NAME",
                        help="multi-bit input driven as one-bit inputs, each at a level of its own")
    parser.add_argument("--mask", action="append", default=[], metavar="NAME=HEX",
                        help="bits of a data input that are drawn at random, the others held at 0")
    parser.add_argument("--cover", action="append", default=[], metavar="CLOCK:EXPRESSION",
                        help="condition counted before every edge of CLOCK, which must hold at least once")
    parser.add_argument("--expect-fail", action="store_true", help="pass only if a mismatch is seen")
    parser.add_argument("--simulator", required=True, help="command that simulates a file list and a top")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    arguments = parser.parse_args()

    label = " ".join([arguments.unit] + arguments.param + [f"seed {arguments.seed}"])
    try:
        started = time.monotonic()
        passed, message = compare(arguments)
        message += f" ({time.monotonic() - started:.0f} s)"
    except Failure as error:
        passed, message = False, f"FAIL {error}"
    print(f"compare_units: {message} [{label}]")
    return 0 if passed else 1


def compare(arguments):
    gap = arguments.reset_gap.split(":")
    if len(gap) != 2 or not all(part.isdigit() for part in gap) or not 0 < int(gap[0]) <= int(gap[1]):
        raise Failure(f"--reset-gap {arguments.reset_gap} is not MIN:MAX")
    arguments.reset_gap = [int(part) for part in gap]
    if arguments.cycles < 1:
        raise Failure("--cycles must be positive")
    simulator = shlex.split(arguments.simulator)
    if not simulator or not shutil.which(simulator[0]):
        raise Failure(f"the simulator '{arguments.simulator}' is not found")
    simulator[0] = str(Path(shutil.which(simulator[0])).resolve())
    cells = Path(arguments.cells).resolve()
    cell_files = [cells / "sg13g2_stdcell.v", cells / "sg13g2_udp.v"]
    for path in cell_files:
        if not path.is_file():
            raise Failure(f"{path} is missing")
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # NEW RTL
    new_rtl = work / "new" / "rtl"
    source = Path(arguments.rtl).resolve()
    if not any(source.glob("*.sv")):
        raise Failure(f"{source} holds no SystemVerilog source")
    shutil.copytree(source, new_rtl)
    if arguments.patch:
        apply_patch(Path(arguments.patch).resolve(), work / "new", work / "patch.log", "new")
    new_files, _ = closure(arguments.unit, module_files(new_rtl))

    # REFERENCE RTL
    # Patches bring the reference up to the new unit's function before its modules are renamed.
    reference_rtl = work / "reference" / "rtl"
    reference_tree(arguments.ref, reference_rtl)
    for number, name in enumerate(arguments.ref_patch, 1):
        apply_patch(Path(name).resolve(), work / "reference", work / f"reference_patch_{number}.log", "reference")
    reference_files, reference_modules = closure(arguments.unit, module_files(reference_rtl))
    rename_modules(reference_files, sorted(reference_modules, key=len, reverse=True), "_reference")

    # PORTS
    new_parameters, new_ports = parse_header(new_files[0], arguments.unit)
    reference_parameters, reference_ports = parse_header(reference_files[0], f"{arguments.unit}_reference")
    if set(new_parameters) != set(reference_parameters):
        raise Failure(f"parameters differ: new {sorted(new_parameters)}, reference {sorted(reference_parameters)}")
    values = {}
    for name, text in reference_parameters.items():
        values[name] = evaluate(text, values)
    for item in arguments.param:
        name, _, text = item.partition("=")
        if name not in values or not text:
            raise Failure(f"--param {item} names no parameter of {arguments.unit} ({', '.join(values) or 'none'})")
        values[name] = evaluate(text, values)
    periods = {}
    for item in arguments.clock:
        name, _, text = item.partition("=")
        try:
            periods[name] = float(text)
        except ValueError:
            raise Failure(f"--clock {item} is not NAME=PERIOD_NS") from None
        if periods[name] < 4.0:
            raise Failure(f"--clock {item}: the bench needs periods of 4 ns or more")

    clocks, resets, domains = roles(reference_ports, values, periods)
    for name in arguments.strobe:
        port = next((port for port in reference_ports if port["name"] == name and port.get("role") == "data"), None)
        if port is None or port["unpacked"]:
            raise Failure(f"--strobe {name} names no packed data input of the reference")
        port["role"] = "strobe"
    arguments.mask = masks(arguments.mask, reference_ports)
    arguments.cover = covers(arguments.cover, clocks)
    by_name = {port["name"]: port for port in new_ports}
    for port in new_ports:
        port["bits"], port["elements"] = shape(port, values)
    for port in reference_ports:
        other = by_name.get(port["name"])
        if other is None:
            raise Failure(f"the new {arguments.unit} has lost port {port['name']}")
        if (other["direction"], other["bits"], other["elements"], other["signed"]) != \
                (port["direction"], port["bits"], port["elements"], port["signed"]):
            raise Failure(f"port {port['name']} differs: new {other['direction']} {other['signed']} {other['bits']} bits "
                          f"{other['elements']}, reference {port['direction']} {port['signed']} {port['bits']} bits {port['elements']}")
    common_names = {port["name"] for port in reference_ports}
    extra = [dict(port, role="extra") for port in new_ports if port["name"] not in common_names]
    if any(port["direction"] == "output" for port in extra):
        print(f"compare_units: new outputs not compared: "
              f"{', '.join(port['name'] for port in extra if port['direction'] == 'output')}")
    extra_inputs = [port for port in extra if port["direction"] == "input"]
    outputs = [port for port in reference_ports if port["direction"] == "output"]
    if not outputs:
        raise Failure(f"{arguments.unit} has no outputs to compare")
    unknown = set(arguments.constant) - {port["name"] for port in outputs}
    if unknown:
        raise Failure(f"--constant names no output: {', '.join(sorted(unknown))}")
    if not any(port.get("role") in ("data", "strobe") for port in reference_ports):
        raise Failure(f"{arguments.unit} has no data inputs to drive")

    # TESTBENCH
    top, text = testbench(arguments.unit, values, reference_ports, extra_inputs, outputs, clocks, resets, domains,
                          arguments)
    bench = work / f"{top}.sv"
    bench.write_text(text)
    sources = [bench] + new_files + reference_files
    if needs_cells(new_files + reference_files):
        sources += cell_files
    (work / "files.f").write_text("".join(f"{path}\n" for path in sources))
    tied = ", ".join(port["name"] for port in extra_inputs) or "none"
    clock_list = ", ".join(f"{clock['name']} {clock['period']} ns" for clock in clocks)
    reset_list = ", ".join(reset["name"] for reset in resets)
    print(f"compare_units: {top}: {len(outputs)} outputs compared, {len(reference_ports) - len(outputs)} inputs, "
          f"new inputs tied to 0: {tied}; clocks {clock_list}; resets {reset_list}")

    # SIMULATION
    log = work / "simulation.log"
    try:
        run = subprocess.run(simulator + [str(work / "files.f"), top], cwd=work, capture_output=True, text=True,
                             timeout=SIMULATION_LIMIT_S)
        output, code = run.stdout + run.stderr, run.returncode
    except subprocess.TimeoutExpired as error:
        output, code = (error.stdout or b"").decode() + (error.stderr or b"").decode(), None
    log.write_text(output)
    mismatch = [line.strip() for line in output.splitlines() if "COMPARE MISMATCH" in line]
    passing = [line.strip() for line in output.splitlines() if line.startswith("COMPARE PASS")]
    for line in output.splitlines():
        if line.startswith(("toggles ", "cover ")) or "COMPARE " in line:
            print(line.strip())

    if code is None:
        return False, f"FAIL the simulation ran past {SIMULATION_LIMIT_S} s, see {log}"
    if arguments.expect_fail:
        if mismatch and code != 0:
            return True, f"PASS expected mismatch seen: {mismatch[0]}"
        if code == 0 and passing:
            return False, f"FAIL no mismatch with {Path(arguments.patch or 'no patch').name}: {passing[0]}"
        return False, f"FAIL the simulation ended without a mismatch (exit {code}), see {log}"
    if code == 0 and len(passing) == 1 and not mismatch:
        return True, "PASS " + passing[0].removeprefix("COMPARE PASS ")
    return False, f"FAIL (exit {code}), see {log}"


if __name__ == "__main__":
    sys.exit(main())
