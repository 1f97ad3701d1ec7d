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
# An event simulator may update a flop's output in the same step as zero-delay clock buffers further
# down the tree, so the run-time copy of the cell models gives every flop and latch output 0.1 ns.
Q_DELAY = "buf #(0.1) (Q, int_fwire_IQ);"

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
  integer cycle, trace;
  initial begin
    $readmemb("pattern.txt", pattern);
    trace = $fopen("scan_out.txt", "w");
    for (cycle = 0; cycle <= {last}; cycle = cycle + 1) begin
      @(negedge clock);
      $fdisplay(trace, "%b", scan_out);
      scan_in = pattern[cycle];
    end
    $fclose(trace);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--def", dest="def_file", help="final DEF, for the chain order; default beside the netlist")
    parser.add_argument("--platform", required=True, help="platform folder")
    parser.add_argument("--kit", required=True, help="folder of the run-time macro view lists")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--simulator", required=True, help="command that simulates a file list and a top")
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

    # STIMULUS
    cycles = max(lengths) + EXTRA_CYCLES
    generator = random.Random(arguments.seed)
    pattern = [[generator.randint(0, 1) for _ in range(6)] for _ in range(cycles)]
    (work / "pattern.txt").write_text("".join("".join(str(bit) for bit in reversed(bits)) + "\n" for bits in pattern))
    (work / "tb.v").write_text(TESTBENCH.format(half=PERIOD_NS / 2, last=cycles - 1))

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
    failed = 0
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
            print(f"scan_shift_sim: ok chain {chain}: {len(window)} bits arrive after exactly {length} shifts")
    print(f"scan_shift_sim: {len(lengths) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
