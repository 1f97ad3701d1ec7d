#!/usr/bin/env python3
import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan  # noqa: E402

PERIOD_NS = 40.0
EXTRA_CYCLES = 64
# Every flop's state is sampled at the last reads of the shift, so that two flops swapped in the SCANDEF
# show in some sample even where the pattern happens to give them the same bit in another.
FLOP_SAMPLES = 16
# An event simulator may update a flop's output in the same step as zero-delay clock buffers further
# down the tree, so the run-time copy of the cell models gives every flop and latch output 0.1 ns.
Q_DELAY = "buf #(0.1) (Q, int_fwire_IQ);"

# The spare stage's flops carry this prefix. They are tied off and on no chain, so only the design's
# own scan flops are counted.
SPARE_PREFIX = "spare_"

TESTBENCH = """`timescale 1ns/10ps
module scan_shift_tb;
  reg clock = 0;
  always #{half} clock = ~clock;

  reg [5:0] scan_in = 0;
  wire [5:0] scan_out;
  wire erase_valid, mac_ready, stat_valid;
  wire [47:0] erase_data;
  wire [15:0] stat_data;

  bnd dut (
    .clk_core(clock), .clk_mac(clock), .rst_core_n(1'b1), .rst_mac_n(1'b1),
    .demod_valid(1'b0), .demod_data(128'b0), .erase_valid(erase_valid), .erase_data(erase_data),
    .mac_valid(1'b0), .mac_data(64'b0), .mac_ready(mac_ready),
    .stat_valid(stat_valid), .stat_data(stat_data), .stat_ready(1'b0),
    .scan_en(1'b1), .scan_mode(1'b1), .scan_in(scan_in), .scan_out(scan_out));

  reg [5:0] pattern [0:{last}];
  integer cycle, trace, states;

  task sample_flops;
    begin
{samples}
    end
  endtask

  initial begin
    $readmemb("pattern.txt", pattern);
    trace = $fopen("scan_out.txt", "w");
    states = $fopen("flop_states.txt", "w");
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      @(negedge clock);
      $fdisplay(trace, "%b", scan_out);
      if (cycle > {last} - {sampled}) sample_flops;
      scan_in = pattern[cycle];
    end
    $fclose(trace);
    $fclose(states);
    $finish;
  end
endmodule
"""


# SCANDEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_scandef(path):
    """Chains of an ordered SCANDEF as the stitching writes it; ValueError names the first line not understood."""
    header = re.compile(r'VERSION \S+ ;|DIVIDERCHAR "\S" ;|BUSBITCHARS "\S\S" ;|DESIGN (?P<design>\S+) ;')
    item = re.compile(r"(?P<name>[^\s()+\-;][^\s();]*)\s+\(\s*IN\s+(?P<input>\S+)\s*\)\s+\(\s*OUT\s+(?P<output>\S+)\s*\)")
    design, declared, chains, state = None, None, [], "header"
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line:
            continue
        if state == "header" and (match := header.fullmatch(line)):
            design = match["design"] or design
        elif state == "header" and (match := re.fullmatch(r"SCANCHAINS (\d+) ;", line)):
            declared, state = int(match[1]), "chains"
        elif state == "chains" and (match := re.fullmatch(r"- (\S+)", line)):
            chains.append({"name": match[1], "start": None, "stop": None, "flops": []})
            state = "start"
        elif state == "start" and (match := re.fullmatch(r"\+ START PIN (\S+)", line)):
            chains[-1]["start"], state = unescape(match[1]), "ordered"
        elif state == "ordered" and line == "+ ORDERED":
            state = "flops"
        elif state == "flops" and (match := item.fullmatch(line)):
            chains[-1]["flops"].append((unescape(match["name"]), match["input"], match["output"]))
        elif state == "flops" and chains[-1]["flops"] and (match := re.fullmatch(r"\+ STOP PIN (\S+) ;", line)):
            chains[-1]["stop"], state = unescape(match[1]), "chains"
        elif state == "chains" and line == "END SCANCHAINS":
            state = "footer"
        elif state == "footer" and line == "END DESIGN":
            state = "done"
        else:
            raise ValueError(f"{path}:{number}: cannot read '{line}' here")
    if state != "done":
        raise ValueError(f"{path}: ends before END DESIGN")
    if declared != len(chains):
        raise ValueError(f"{path}: SCANCHAINS {declared} but {len(chains)} chains")
    return design, chains


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[sS]?[bodhBODH][\w?]+|\d+|\S")


def read_cell_pins(text):
    cells = {}
    for match in re.finditer(r"^module (\w+)\s*\(.*?\);(.*?)^endmodule", text, re.M | re.S):
        pins = {"input": set(), "output": set()}
        for kind, names in re.findall(r"^\s*(input|output)\s+([\w\s,]+);", match[2], re.M):
            pins[kind].update(name.strip() for name in names.split(","))
        cells[match[1]] = pins
    return cells


def net_name(tokens):
    if len(tokens) == 1 and tokens[0].startswith("\\"):
        return tokens[0][1:]
    if len(tokens) == 1 and re.fullmatch(r"[A-Za-z_][\w$]*", tokens[0]):
        return tokens[0]
    if len(tokens) == 4 and tokens[1] == "[" and tokens[2].isdigit() and tokens[3] == "]":
        return net_name(tokens[:1]) + f"[{tokens[2]}]"
    if len(tokens) == 1 and "'" in tokens[0]:
        return None
    raise ValueError(f"cannot read the connection '{' '.join(tokens)}'")


def split_commas(tokens):
    parts, depth, start = [], 0, 0
    for index, token in enumerate(tokens):
        depth += token in "({[" and len(token) == 1
        depth -= token in ")}]" and len(token) == 1
        if token == "," and depth == 0:
            parts.append(tokens[start:index])
            start = index + 1
    return parts + [tokens[start:]]


def read_netlist(path):
    """Ports, instances and assignments of a flat netlist of one module."""
    text = re.sub(r"(?m)(^|\s)//.*$", r"\1", path.read_text())
    tokens = TOKEN.findall(text)
    statements, start = [], 0
    for index, token in enumerate(tokens):
        if token == ";":
            statements.append(tokens[start:index])
            start = index + 1
    if tokens[start:] != ["endmodule"]:
        raise ValueError(f"{path}: expected one module closed by endmodule")
    if not statements or statements[0][0] != "module":
        raise ValueError(f"{path}: no module statement")
    module, ports, instances, assigns = statements[0][1], {}, {}, {}
    for statement in statements[1:]:
        keyword = statement[0]
        if keyword in ("input", "output", "inout"):
            names = statement[1:]
            bits = [None]
            if names[0] == "[":
                high, low = int(names[1]), int(names[3])
                bits, names = list(range(min(high, low), max(high, low) + 1)), names[5:]
            for name in split_commas(names):
                base = net_name(name)
                for bit in bits:
                    ports[base if bit is None else f"{base}[{bit}]"] = keyword
        elif keyword in ("wire", "reg", "tri", "supply0", "supply1"):
            continue
        elif keyword == "assign":
            equal = statement.index("=")
            assigns[net_name(statement[1:equal])] = net_name(statement[equal + 1:])
        else:
            body = statement[1:]
            if body[0] == "#":
                depth, index = 0, 1
                while True:
                    depth += body[index] == "("
                    depth -= body[index] == ")"
                    index += 1
                    if depth == 0:
                        break
                body = body[index:]
            name = net_name(body[:1])
            if body[1] != "(" or body[-1] != ")":
                raise ValueError(f"{path}: cannot read the instance {name}")
            connections = {}
            for connection in split_commas(body[2:-1]):
                if len(connection) < 4 or connection[0] != "." or connection[2] != "(" or connection[-1] != ")":
                    raise ValueError(f"{path}: cannot read a connection of {name}")
                expression = connection[3:-1]
                if not expression:
                    continue
                if expression[0] == "{":
                    connections[connection[1]] = [net_name(part) for part in split_commas(expression[1:-1])]
                else:
                    connections[connection[1]] = net_name(expression)
            instances[name] = (keyword, connections)
    return module, ports, instances, assigns


class ChainTracer:
    """Follows a scan chain back from its output port through the cells that pass a scan bit on."""

    def __init__(self, ports, instances, assigns, cells):
        self.ports, self.instances, self.assigns = ports, instances, assigns
        self.drivers, self.unknown = {}, {}
        for name, (master, connections) in instances.items():
            outputs = cells[master]["output"] if master in cells else None
            for pin, net in connections.items():
                if outputs is None:
                    for one in net if isinstance(net, list) else [net]:
                        self.unknown[one] = name
                elif pin in outputs and isinstance(net, str):
                    self.drivers.setdefault(net, []).append((name, pin))
        scan_flops = {name for name, (master, _) in instances.items()
                      if master in cells and "SCD" in cells[master]["input"] and "Q" in cells[master]["output"]}
        self.spare_flops = {name for name in scan_flops if name.startswith(SPARE_PREFIX)}
        self.scan_flops = scan_flops - self.spare_flops

    def driver(self, net):
        if self.ports.get(net) == "input":
            return None
        found = self.drivers.get(net, [])
        if len(found) != 1:
            where = f" (also on {self.unknown[net]})" if net in self.unknown else ""
            raise ValueError(f"net {net} has {len(found)} drivers{where}")
        return found[0]

    def port_behind(self, net):
        """The input port behind a net through buffers and inverters, or None; an odd number of
        inverters gives None, since the net then carries the port's complement."""
        seen, inverted = set(), 0
        while net is not None and net not in seen and self.ports.get(net) != "input":
            seen.add(net)
            if net in self.assigns:
                net = self.assigns[net]
                continue
            net, flip = self.buffer_input(net)
            inverted ^= flip
        return None if inverted else net

    def buffer_input(self, net):
        found = self.driver(net)
        if found and re.match(r"sg13g2_buf_", self.instances[found[0]][0]):
            return self.instances[found[0]][1].get("A"), 0
        if found and re.match(r"sg13g2_inv_", self.instances[found[0]][0]):
            return self.instances[found[0]][1].get("A"), 1
        return None, 0

    def trace(self, chain):
        """Flops from scan_in to scan_out with the inversion from scan_in to each Q, and the latches passed."""
        net, inverted, flops, latches, seen = f"scan_out[{chain}]", 0, [], [], set()
        if self.ports.get(net) != "output":
            raise ValueError(f"no output port {net}")
        while self.ports.get(net) != "input":
            if net in seen:
                raise ValueError(f"chain {chain} loops at net {net}")
            seen.add(net)
            if net in self.assigns:
                net = self.assigns[net]
                continue
            name, pin = self.driver(net)
            master, connections = self.instances[name]
            if name in self.scan_flops and pin == "Q":
                flops.append((name, inverted))
                net = connections.get("SCD")
            elif re.match(r"sg13g2_(buf|dlygate)", master):
                net = connections.get("A")
            elif re.match(r"sg13g2_inv_", master):
                inverted ^= 1
                net = connections.get("A")
            elif re.match(r"sg13g2_dllrq_", master) and pin == "Q":
                latches.append((name, len(flops)))
                net = connections.get("D")
            elif re.match(r"sg13g2_and2_", master):
                sides = {side: self.port_behind(connections.get(side)) for side in ("A", "B")}
                gated = [side for side, port in sides.items() if port != "scan_mode"]
                if len(gated) != 1:
                    raise ValueError(f"chain {chain} passes {name}, an AND not gated by scan_mode")
                net = connections.get(gated[0])
            else:
                raise ValueError(f"chain {chain} passes {name} ({master}), which does not carry a scan bit")
            if net is None:
                raise ValueError(f"chain {chain} stops at an open or tied input of {name}")
        if net != f"scan_in[{chain}]":
            raise ValueError(f"chain {chain} starts at {net}")
        count = len(flops)
        latches = [(latch, count - position) for latch, position in latches]
        return [(name, inverted ^ own) for name, own in reversed(flops)], latches


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the chain order; default beside the netlist")
    parser.add_argument("--platform", required=True, help="platform folder")
    parser.add_argument("--kit", required=True, help="folder of the run-time macro view lists")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", required=True, help="command that simulates a file list and a top")
    parser.add_argument("--scandef", help="scan-chain description to check against the netlist and the simulation")
    arguments = parser.parse_args()

    simulator = shlex.split(arguments.simulator)
    if not shutil.which(simulator[0]):
        print(f"scan_shift_sim: FAIL the simulator {simulator[0]} is not installed")
        return 1
    netlist = Path(arguments.netlist)
    def_file = Path(arguments.def_file) if arguments.def_file else netlist.with_suffix(".def")
    for path in (netlist, def_file):
        if not path.is_file():
            print(f"scan_shift_sim: FAIL {path} is missing")
            return 1
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # CHAINS
    design = check_floorplan.read_def(def_file)
    flops = {one["name"] for one in design["components"] if one["master"] in check_floorplan.FLOP_CELLS}
    chains = check_floorplan.trace_chains(design, flops) or []
    lengths = [len(chain) for chain in chains]
    print(f"scan_shift_sim: {len(chains)} chains of {', '.join(map(str, lengths))} flops in {def_file}")
    if len(chains) != check_floorplan.SCAN_CHAINS:
        print(f"scan_shift_sim: FAIL {len(chains)} chains traced, want {check_floorplan.SCAN_CHAINS}")
        return 1

    # MODELS
    kit_cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    text = (kit_cells / "sg13g2_stdcell.v").read_text()
    text, count = re.subn(r"buf \(Q, int_fwire_IQ\);", Q_DELAY, text)
    (work / "cells.v").write_text(text)
    macros = [line for line in Path(arguments.kit, "sram_verilog.txt").read_text().split()
              if "2P_512x32" in line or "_core_" in line]

    # SCANDEF AGAINST THE NETLIST
    # The lock-up latch is no scan position: it is passed like a buffer and counted, since it holds the
    # previous flop's bit through the high phase and adds no shift cycle.
    passed, failed, described, parity = 0, 0, {}, {}
    if arguments.scandef:
        try:
            design_name, scandef_chains = read_scandef(Path(arguments.scandef))
            module, ports, instances, assigns = read_netlist(netlist)
            tracer = ChainTracer(ports, instances, assigns, read_cell_pins(text))
        except (OSError, ValueError) as error:
            print(f"scan_shift_sim: FAIL {error}")
            return 1
        print(f"scan_shift_sim: {len(scandef_chains)} chains in {arguments.scandef}, "
              f"{len(tracer.scan_flops)} scan flops in {netlist}, {len(tracer.spare_flops)} spare flops "
              f"({SPARE_PREFIX}*) left out")

        traced = []
        for chain in range(check_floorplan.SCAN_CHAINS):
            try:
                traced.append(tracer.trace(chain))
            except ValueError as error:
                failed += 1
                traced.append(None)
                print(f"scan_shift_sim: FAIL chain {chain} order: {error}")

        on_chains = [name for one in traced if one for name, _ in one[0]]
        loose = len(tracer.scan_flops - set(on_chains))
        repeated = len(on_chains) - len(set(on_chains))
        spares = len(tracer.spare_flops & set(on_chains))
        starts = {f"scan_in[{chain}]" for chain in range(check_floorplan.SCAN_CHAINS)}
        strangers = [one["name"] for one in scandef_chains if one["start"] not in starts]
        if design_name != module or loose or repeated or spares or strangers:
            failed += 1
            print(f"scan_shift_sim: FAIL SCANDEF design {design_name}, netlist module {module}, "
                  f"{loose} scan flops on no chain, {repeated} on two, {spares} spare flops on a chain, "
                  f"SCANDEF chains on no scan input: {' '.join(strangers) or 'none'}")
        else:
            passed += 1
            print(f"scan_shift_sim: ok design {module}: every scan flop on exactly one traced chain")

        parity = {name: inverted for one in traced if one for name, inverted in one[0]}
        for chain, one in enumerate(traced):
            found = [listed for listed in scandef_chains if listed["start"] == f"scan_in[{chain}]"]
            if len(found) != 1:
                failed += 1
                print(f"scan_shift_sim: FAIL chain {chain} order: {len(found)} SCANDEF chains start at scan_in[{chain}]")
                continue
            described[chain] = found[0]
            if not one:
                continue
            flops, latches = one
            listed = [name for name, _, _ in found[0]["flops"]]
            order = [name for name, _ in flops]
            problems = []
            if found[0]["stop"] != f"scan_out[{chain}]":
                problems.append(f"stops at {found[0]['stop']}")
            pins = {(into, out) for _, into, out in found[0]["flops"]} - {("SCD", "Q")}
            if pins:
                problems.append(f"pins {sorted(pins)} (want IN SCD, OUT Q)")
            differ = [position for position in range(max(len(listed), len(order)))
                      if listed[position:position + 1] != order[position:position + 1]]
            if differ:
                shown = ", ".join(f"{position} SCANDEF {(listed[position:] or ['none'])[0]} netlist "
                                  f"{(order[position:] or ['none'])[0]}" for position in differ[:4])
                problems.append(f"{len(listed)} listed, {len(order)} traced, {len(differ)} positions differ: {shown}")
            latch_text = ", ".join(f"lock-up latch {name} passed ahead of position {position}"
                                   for name, position in latches) or "no lock-up latch"
            if problems:
                failed += 1
                print(f"scan_shift_sim: FAIL chain {chain} order ({found[0]['name']}): {'; '.join(problems)}")
            else:
                passed += 1
                print(f"scan_shift_sim: ok chain {chain} order ({found[0]['name']}): {len(order)} flops as traced "
                      f"from scan_in[{chain}] to scan_out[{chain}], {latch_text}")

    # STIMULUS
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in range(6)] for _ in range(cycles)]
    (work / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(bits)) + "\n" for bits in pattern))

    # Each sample is one line per chain with the Q pins in SCANDEF order, and an X for a name the netlist lacks.
    samples = []
    for chain, one in sorted(described.items()):
        references = [f"dut.\\{name} .Q" if name in tracer.scan_flops else "1'bx" for name, _, _ in one["flops"]]
        rows = [", ".join(references[start:start + 4]) for start in range(0, len(references), 4)]
        samples.append(f'      $fdisplay(states, "%0d {chain} %b", cycle, {{\n        ' + ",\n        ".join(rows) + "});")
    (work / "tb.v").write_text(TESTBENCH.format(half=PERIOD_NS / 2, last=cycles - 1, samples="\n".join(samples),
                                                sampled=FLOP_SAMPLES if described else 0))

    sources = [str(work / "tb.v"), str(netlist.resolve()), str(work / "cells.v"), str(kit_cells / "sg13g2_udp.v")] + macros
    (work / "files.f").write_text("".join(f"{path}\n" for path in sources))
    trace = work / "scan_out.txt"
    trace.unlink(missing_ok=True)
    run = subprocess.run(simulator + [str(work / "files.f"), "scan_shift_tb"], cwd=work, capture_output=True,
                         text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    trace = work / "scan_out.txt"
    if run.returncode or not trace.is_file():
        print(f"scan_shift_sim: FAIL the simulation did not finish, see {work / 'run.log'}")
        return 1

    # CHECK
    # scan_out is read before each falling edge and scan_in changes after it, so the bit put on scan_in
    # at read k must show at read k+L, L the chain's length, and not one read earlier.
    observed = trace.read_text().split()
    for chain, length in enumerate(lengths):
        outputs = [line[5 - chain] for line in observed]
        window = range(length, len(outputs))
        wrong = [cycle for cycle in window if outputs[cycle] != str(pattern[cycle - length][chain])]
        unknown = sum(1 for cycle in window if outputs[cycle] not in "01")
        early = all(outputs[cycle] == str(pattern[cycle - length + 1][chain]) for cycle in window)
        if wrong or early:
            failed += 1
            print(f"scan_shift_sim: FAIL chain {chain} ({length} flops): {len(wrong)} of {len(window)} bits "
                  f"wrong after {length} shifts, {unknown} unknown")
        else:
            passed += 1
            print(f"scan_shift_sim: ok chain {chain}: {len(window)} bits arrive after exactly {length} shifts")

    # FLOP STATES AGAINST THE SCANDEF
    # At read k the flop at position p holds the bit put on scan_in at read k-p-1, inverted where the
    # path from scan_in to its Q passes an odd number of inverters.
    states = {}
    if described:
        lines = (work / "flop_states.txt").read_text().splitlines() if (work / "flop_states.txt").is_file() else []
        for line in lines:
            cycle, chain, bits = line.split()
            states.setdefault(int(chain), {})[int(cycle)] = bits
    reads = list(range(cycles - FLOP_SAMPLES, cycles))
    for chain, one in sorted(described.items()):
        names = [name for name, _, _ in one["flops"]]
        sampled = states.get(chain, {})
        if sorted(sampled) != reads or any(len(bits) != len(names) for bits in sampled.values()):
            failed += 1
            print(f"scan_shift_sim: FAIL chain {chain} states: {len(sampled)} samples of the flops, want {len(reads)} "
                  f"of {len(names)} bits")
            continue
        wrong, unknown = set(), set()
        for cycle, bits in sampled.items():
            for position, bit in enumerate(bits):
                shifted = cycle - position - 1
                want = str(pattern[shifted][chain] ^ parity.get(names[position], 0)) if shifted >= 0 else "-"
                if bit != want:
                    wrong.add(position)
                if bit not in "01":
                    unknown.add(position)
        if wrong:
            failed += 1
            shown = ", ".join(f"{position} {names[position]}" for position in sorted(wrong)[:4])
            print(f"scan_shift_sim: FAIL chain {chain} states: {len(wrong)} of {len(names)} flops differ from their "
                  f"SCANDEF position in {len(reads)} samples, {len(unknown)} unknown, at {shown}")
        else:
            passed += 1
            print(f"scan_shift_sim: ok chain {chain} states: all {len(names)} flops hold the bit of their SCANDEF "
                  f"position in {len(reads)} samples")
    print(f"scan_shift_sim: {passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
