#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
from pathlib import Path

RESET_MAC_CYCLES = 16
CHECK_MAC_CYCLES = 32
# Zero-delay clock buffers and flops race in an event simulator, so the run-time copy of the cell
# models gives every flop and latch output 0.1 ns.
Q_DELAY = "buf #(0.1) (Q, int_fwire_IQ);"

TESTBENCH = """`timescale 1ns/10ps
module fourstate_tb;
  reg clk_core = 0;
  reg clk_mac = 0;
  always #4.3475 clk_core = ~clk_core;
  always #8.0 clk_mac = ~clk_mac;

  reg rst_core_n = 0;
  reg rst_mac_n = 0;
  wire erase_valid, mac_ready, stat_valid;
  wire [47:0] erase_data;
  wire [15:0] stat_data;
  wire [5:0] scan_out;

  bnd dut (
    .clk_core(clk_core), .clk_mac(clk_mac), .rst_core_n(rst_core_n), .rst_mac_n(rst_mac_n),
    .demod_valid(1'b0), .demod_data(128'b0), .erase_valid(erase_valid), .erase_data(erase_data),
    .mac_valid(1'b0), .mac_data(64'b0), .mac_ready(mac_ready),
    .stat_valid(stat_valid), .stat_data(stat_data), .stat_ready(1'b1),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(6'b0), .scan_out(scan_out));

  integer unknown = 0;
  integer checks = 0;
  reg checking = 0;

  task check(input [127:0] edge_name);
    if (checking) begin
      checks = checks + 1;
      if ($isunknown({{erase_valid, mac_ready, stat_valid, scan_out}})) begin
        unknown = unknown + 1;
        if (unknown <= 10)
          $display("fourstate_sim: X at %0t ns after %0s: erase_valid %b mac_ready %b stat_valid %b scan_out %b",
                   $time, edge_name, erase_valid, mac_ready, stat_valid, scan_out);
      end
    end
  endtask

  always @(negedge clk_core) check("clk_core");
  always @(negedge clk_mac) check("clk_mac");

  // Both resets are held for their minimum length with the clocks running, then released together.
  initial begin
    repeat ({reset}) @(posedge clk_mac);
    checking = 1;
    #1;
    rst_core_n = 1;
    rst_mac_n = 1;
    repeat ({check_cycles}) @(posedge clk_mac);
    if (unknown) $error("fourstate_sim: FAIL %0d of %0d samples have an X on a control output", unknown, checks);
    else $display("fourstate_sim: ok no X on erase_valid, mac_ready, stat_valid or scan_out in %0d samples", checks);
    $finish;
  end
endmodule
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--platform", required=True, help="platform folder")
    parser.add_argument("--kit", required=True, help="folder of the run-time macro view lists")
    parser.add_argument("--work", required=True, help="scratch folder")
    parser.add_argument("--simulator", required=True, help="command that simulates a file list and a top")
    arguments = parser.parse_args()

    netlist = Path(arguments.netlist).resolve()
    if not netlist.is_file():
        print(f"fourstate_sim: FAIL {netlist} is missing")
        return 1
    simulator = shlex.split(arguments.simulator)
    if not shutil.which(simulator[0]):
        print(f"fourstate_sim: FAIL the simulator {simulator[0]} is not installed")
        return 1
    work = Path(arguments.work).resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # MODELS
    kit_cells = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"
    text = re.sub(r"buf \(Q, int_fwire_IQ\);", Q_DELAY, (kit_cells / "sg13g2_stdcell.v").read_text())
    (work / "cells.v").write_text(text)
    macros = [line for line in Path(arguments.kit, "sram_verilog.txt").read_text().split()
              if "2P_512x32" in line or "_core_" in line]
    (work / "tb.v").write_text(TESTBENCH.format(reset=RESET_MAC_CYCLES, check_cycles=CHECK_MAC_CYCLES))
    sources = [work / "tb.v", netlist, work / "cells.v", kit_cells / "sg13g2_udp.v"] + [Path(one) for one in macros]
    (work / "files.f").write_text("".join(f"{path}\n" for path in sources))

    # RUN
    run = subprocess.run(simulator + [str(work / "files.f"), "fourstate_tb"], cwd=work, capture_output=True, text=True)
    (work / "run.log").write_text(run.stdout + run.stderr)
    for line in (run.stdout + run.stderr).splitlines():
        if line.startswith("fourstate_sim:") or "fourstate_sim: " in line:
            print(line.strip())
    passed = run.returncode == 0 and "fourstate_sim: ok" in run.stdout
    if not passed:
        print(f"fourstate_sim: FAIL (exit {run.returncode}), see {work / 'run.log'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
