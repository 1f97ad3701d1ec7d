# accentor-bnd

`bnd` is the upstream burst-noise detector with code erasure of a 24-channel
cable headend burst receiver. It sits between the S-CDMA/ATDMA demodulator and
the trellis and Reed-Solomon decoders, finds spreading intervals and minislots
hit by burst noise, and tells the decoders which symbols and bytes to erase. It
is one flat block on IHP SG13G2 at 115 MHz: two lanes of 12 channels, eight
two-port 512x32 SRAMs for the minislot maps, and 68,625 cells as routed.

## Release 1.2

Release 1.2 is the mainline. It has release 1.1's function (the counters are
cleared on a counters read and share the read queue's reset; interface
specification, Read requests), now in `rtl/`, `model/` and `tb/` themselves,
and it is laid out again from that RTL in release 1.0's outline, macro rows,
pin sides, pin layers and power grid. What changed in the layout:

- Every bus is in bit order along its edge. Bit 0 sits at the end of the edge
  nearest the die's north-west corner; the integration notes give the order and
  the place of every pin. The floorplan check fails on a bus out of order, and
  fails on release 1.0's layout on all six buses.
- The `clk_mac` root has a driver in front of its root buffer, behind the
  shift-mode delay cells (0.50 ns of slew there in release 1.0, 0.15 ns now),
  and the long feed wires of the SRAM clocks have repeaters (the worst
  `clk_core` tree slew falls from 0.36 to 0.22 ns).
- Every port other than the clocks meets one buffer within 25 um of its pin, so
  no pin carries a long wire (pins above 20 fF in the slow view: 18 in release
  1.0, one now, `clk_core`).
- The router's own commands are called through `tools/router_hooks.tcl`, and
  the routed-repair stage mends any net that the router's wiring check faults.

![Routed layout of release 1.2](doc/layout.png)

The routed layout of run `release-1.2`, drawn by `flow/final_image.tcl` from
the final DEF. Below, every placed cell coloured by its unit, without wires or
fill, with the eight SRAMs as grey boxes: lane 0's banks along the north edge,
lane 1's along the south, the demodulator bus entering on the west (lane 0's
word in the northern half) and the erasure stream leaving on the east. It is
drawn by `flow/unit_image.py`; cells with flat names (synthesized logic and the
flow's buffers) take the unit that holds most of the cells they share nets
with, and the 9 that reach no unit are grey.

![Placed cells by unit](doc/units.png)

The figures below are from run `release-1.2`: `make signoff` from a clean clone
of commit 0d769c4 with an empty `build/`, which gave
`SIGNOFF PASS bnd: 32 passed; not applicable: frozen, levels` with every own
check passing. The record "Release 1.2 sign-off" in `runs/` gives the report's
lines and the own checks' results; the final DEF's checksum is in
`runs/release-1.2-def.sha256`. The records "Release 1.2 layout: buses in bit
order", "Mutant draws", "Saturation run" and "Bench checks against the
specification" give the work behind it.

## Targets and results

Release 1.1 figures are from run `release-1.1`, release 1.0 figures from run
`release-1.0`, unless another run is named.

| Target | Specification | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns setup uncertainty | 115 MHz (8.695 ns), setup slack >= 0 | +1.026 ns | +0.837 ns | +0.882 ns |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.155 ns slow, +0.058 ns fast | +0.158 ns slow, +0.077 ns fast | the same as 1.1 |
| MAC clock | 62.5 MHz, asynchronous | crossings check passes | passes | passes |
| Scan shift | 25 MHz, both modes timed | shift setup +7.478 ns, hold +0.058 ns | +7.864 ns, +0.077 ns | the same as 1.1 |
| Port budgets | demod in 3.5 ns, erase out 3.9 ns, MAC and status 8.0 ns | met in `func` at both corners; worst interface slack +0.084 ns (demodulator hold, fast) | met; port arcs within 2.9 ps of 1.0's | met; worst interface slack +0.077 ns (demodulator hold, fast) |
| Throughput | >= 230 M codes/s | 230.02 (bench, `workload`) | 230.02 | 230.02 |
| Interval flag latency | <= 10 cycles | 9 (cycle-exact against the model) | 9 | 9 |
| Minislot RS latency | <= 12 cycles | 10 (cycle-exact against the model) | 10 | 10 |
| Outline | frozen: die 2,992.80 x 1,674.54 um (<= 5,011,600 um2), 53% starting utilization at 1.80:1 | die 5,011,563 um2; 53.03% at the floorplan, ratio 1.800; 56.1% routed | frozen check: outline, pins, pin order, ports unchanged | 52.98% at the floorplan, 56.1% routed |
| Pin and macro placement | demod west, erasure east, control pins mid-north, rows of four R0 north and MX south | floorplan check, 0 failed; every bus in bit order | as 1.0 | floorplan check, 0 failed then; buses out of order |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes; TopMetal2 check: no shape | the same | the same |
| Static IR drop | <= 3% per rail | 0.23% (2.7 mV) | 0.27% (3.2 mV) | 0.27% |
| Withdrawn SRAM shape | absent from netlist, DEF, GDS, every hand-off file and the macro view lists | release check: absent | absent | absent |
| Scan | six chains balanced within 10% | 2,769 to 2,770 flops; the SCANDEF agrees with the netlist and the shift simulation | as 1.0 | 2,769 to 2,770 flops |
| DRC and LVS | clean, no waiver | 0 markers; extra rules 0 markers of 862 (run `drc-extra-1.2`); stricter antenna deck 0 markers (run `antenna-strict-1.2`); LVS 10 of 10 | 0 markers, extra rules 0; LVS 10 of 10 | 0 markers, extra rules 0 (run `drc-extra-1.0`), stricter antenna deck 0 (run `antenna-strict-1.0`); LVS 10 of 10 |
| Size | about 32,000 instances (estimate, corrected in the specification) | 52,937 cells synthesized, 68,625 routed | 52,937 synthesized from the patched RTL, 68,279 routed | 52,637 synthesized, 68,224 routed |
| Coverage | 90% lines and branches | 100% lines, 99.07% branches | 100% lines, 99.07% branches | 100%, 99.1% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20; draws of seeds 2, 3 and 4: 30/30 19/20, 28/30 20/20, 26/30 18/20 (record "Mutant draws") | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 |
| Clock insertion (sign-off parasitics) | none stated; the chip balances to it | `clk_core` 1.769 ns slow, 0.786 ns fast (mean); `clk_mac` 1.708 and 0.730 ns | as 1.0 | `clk_core` 1.724 and 0.776 ns; `clk_mac` 1.649 and 0.674 ns |
| Worst clock-tree slew, any tree pin (`make clock-report`) | none stated | `clk_core` 0.221 ns slow, 0.109 fast; `clk_mac` 0.150 and 0.069 | as 1.0 | `clk_core` 0.356 and 0.253; `clk_mac` 0.502 and 0.182 |
| Power (workload, typical) | none stated | 74.5 mW | 74.2 mW | 74.2 mW |

The worst slew at register clock pins is 0.109 ns slow in release 1.2 (0.107 in
release 1.0); the shift mode gives the same clock figures as the functional
one. The re-layout record in `runs/` gives the worst demodulator input and
erasure output paths before and after the reordering at both corners: the
demodulator paths gain at both corners, and the erasure outputs gain setup and
keep at least +0.149 ns of hold.

## Releases

| Release | Commit | What | Rebuilt by | Rebuild result (runs `rebuild-1.0`, `rebuild-1.1`) |
|---|---|---|---|---|
| 1.0 | 211bd14 | first release | `make release-1.0` | `SIGNOFF PASS bnd: 30 passed`, final DEF checksum matches, every own check passes (23 min) |
| 1.1 | dcf7a32 | counters cleared on read, as an ECO on 1.0's routed block | `make release-1.1` | `SIGNOFF PASS bnd: 31 passed`, `SIGNOFF PASS bnd_eco1: 32 passed`, both final DEF checksums match, every own check passes (50 min) |
| 1.2 | the mainline | 1.1's function, laid out again with buses in bit order | `make signoff` | see above |

`make releases` rebuilds both earlier releases, each in a clone of its own
commit under `build/releases/`, with that commit's own `make signoff`, and
compares each final DEF with the checksum in `runs/release-1.0-def.sha256` and
`runs/release-1.1-def.sha256`. The records "Released layouts rebuilt", "Release
1.1 ECO" and "Release sign-off" (release 1.0) in `runs/` give the details. The committed
views of each release are in `handoff/` (`bnd.*` for 1.2, `bnd-1.1.*` and
`bnd-1.0.*` for the others), and the integration notes list per release what
changed at the ports.

## The 133 MHz grade (in progress)

A derivative chip clocks the block at 133 MHz. The grade runs `clk_core` at
7.5 ns with release 1.2's RTL, function, ports, pin positions, outline, macros
and power grid, so that either grade fits the same slot. It has a configuration
of its own, `signoff/bnd133.toml` with the specification's limits in
`signoff/bnd133.limits.toml` and the design file `design133.json`, and builds
in `build/bnd133` with `make CONFIG=bnd133`. Release 1.2 stays signed off by
`signoff/bnd.toml`, and CI runs the function checks and the saturation run of
both.

- Constraints: the core period is one variable, `core_period_ns`. Release 1.2
  rebuilt from the new constraints with its final DEF checksum (run
  `rebuild-1.2-period`), and the constraints that the timer reads at 8.695 ns
  are unchanged (run `sdc-compare`). With these constraints and the bench and
  model below, release 1.2 signed off again: `SIGNOFF PASS bnd: 32 passed`,
  every own check passing, the same final DEF (run `release-1.2-period`;
  record "Constraints by core period").
- Macro cycle check: the banks' one-cycle read access against the period,
  which no timing check shows. Slowest derated clock to `A_DOUT` 6.913 ns
  against 7.24 ns on the grade, 6.937 ns against 8.435 ns on release 1.2, and
  seen failing at 6.666 ns (record "Macro cycle check").
- Testbench and model at any core period from 6.666 to 8.695 ns (record
  "Bench runs at four core periods"): the twelve runs pass at 8.695, 8.0, 7.5
  and 6.666 ns, and at 235 periods in between; at 8.695 ns every check and the
  map-read header edges 7 and 8 are unchanged. The interface specification
  gives every timing rule over the range. A directed merge case now catches
  the one hand-planted fault that no run caught in release 1.2. At 7.5 ns:
  coverage 100% lines and 99.07% branches, mutants 29 of 30 and 20 of 20, the
  draws of seeds 2, 3 and 4 30/30 19/20, 28/30 20/20 and 28/30 18/20, every
  survivor argued in the record "Mutant draws". The bench and model are now
  held fixed for the grade.
- Layout of the release 1.2 RTL at 7.5 ns with release 1.2's flow settings (run
  `grade133-flow-1`, record "The 133 MHz grade: layout of the release 1.2
  RTL"): synthesized and scan area 3,825 um2 below release 1.2's, against a
  budget of 50,000 um2 more; setup +0.178 ns slow, hold +0.177 ns slow and
  +0.054 ns fast in both modes; shift setup +7.187 ns; demodulator input
  +2.007 ns setup, +0.076 ns hold; erasure output +2.591 ns, +0.144 ns; the
  context and map loops keep 1.252 and 1.423 ns, the bank reads 0.419 ns;
  266.67 M codes/s; 85.8 mW; IR drop 0.23%; 69,145 cells routed; DRC 0, LVS
  10 of 10, stricter antenna deck 0 markers. The abstract keeps release 1.2's
  outline and all 280 pins in place (`make slot-check`). No RTL change was
  needed.
- Sign-off: run `grade133-signoff` (`make signoff CONFIG=bnd133`, a whole run
  of `signoff run signoff/bnd133.toml`, not a release run) gave
  `SIGNOFF PASS bnd133: 31 passed; not applicable: frozen, levels, record`,
  with every own check passing. From a clean clone with an empty `build/`, run
  `grade133-clean` gave `SIGNOFF PASS bnd133: 32 passed; not applicable:
  frozen, levels` in 20 minutes, every own check passing, with the same final
  DEF (checksum in `runs/grade133-def.sha256`).
- The kit's extra DRC rules on the grade's GDS: 862 rules, 0 markers (run
  `drc-extra-bnd133`).
- Left for the grade's release: a release run (`--release`) from a clean clone
  with the grade's hand-off views committed beside release 1.2's, and the
  grade's pin table and timing arcs in the integration notes.

![Routed layout of the 133 MHz grade](doc/layout_bnd133.png)

The routed layout of run `grade133-flow-1`, the layout of run `grade133-signoff`, drawn like release 1.2's.

## Open items

- Testbench: the mutant draw of seed 4 sits at the bar at 8.695 ns (26 of
  30) and scores 28 of 30 at 7.5 ns, with its survivors argued to change no
  output rather than caught; every argument is in the record "Mutant draws".
  The 18 faults planted by hand are all caught now.
- At exactly 8.0 ns the two clocks keep one phase for a whole run, so the
  uncontended map-read header is always at edge 7 there, and the frame start of
  a minislot 63 read never falls on its take edge. Both cases are met at every
  other period of the bench's sweep.
- The bench keeps packets out of the model's guard (24 to 26 `clk_core`
  cycles), which is what the RTL needs, not out of the MAC's 64-cycle settings
  rule, and spaces interval-settings packets 4 edges apart where the RTL takes
  them 5 apart.
- Not simulated (record "Bench checks against the specification"): late
  synchronizers (the bench holds the nominal edges), `mac_ready` on a full
  packet queue (the specification gives no depth), the count of an overflow
  word at 65,535 (no input reaches it), a reset within a setup window, and a
  dropped read on a capture edge (it cannot occur). Every counter reaches
  saturation in the saturation run (`make saturation`, 9 s, run
  `saturation-1`), which `make signoff` and CI run.
- The kit's density rules are not run, since the block carries no metal fill of
  its own.
- No capture-mode simulation, test patterns or fault coverage.
- The static IR drop assumes the chip's straps land on every second TopMetal1
  strap at y = 200 and 1,500 um. The chip team must confirm the landing points.
- The SRAMs are clocked 0.66 to 0.86 ns ahead of the registers at the slow
  corner, less than release 1.0's 0.79 to 1.11 ns, since the feed repeaters add
  delay; the hold repair covers the difference, and the worst hold slack
  (+0.058 ns, fast) is at an SRAM data input.
- The erasure outputs lose 26 ps of hold slack at the fast corner against
  release 1.0 (+0.149 against +0.175 ns).
- Release 1.0's weakness stays in release 1.0: a MAC reset asserted within a
  setup window of a `clk_core` edge can leave the dropped-read and
  refused-packet counters half updated. Releases 1.1 and 1.2 put the counters
  on the queue's reset.
- The lock check is not applicable in the release rebuilds, whose clones lie
  inside the build folder, away from the lock.

## Building and testing

Required tools, all on the `chip` machine: the sign-off command `signoff`,
which is the project's sign-off; the synthesis, place-and-route, simulation and
equivalence tools listed with their versions, and the steps each runs, in
[tools/README.rst](tools/README.rst); OpenROAD (pictures, clock and path
reports, view read-back), KLayout (GDS merge, the stricter antenna deck),
Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a
folder with room (about 6 GB, and 20 GB more for `make releases`), or let the
build create it.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 15 minutes): sign-off function checks (lock, design, bench, coverage, mutants) and the saturation run of release 1.2 and of the 133 MHz grade, synthesis through global placement with the floorplan, scan and release checks, equivalence of the placed netlist with the RTL, early sign-off of the placed DEF |
| `make gds handoff` | the whole flow to a filled GDS and the hand-off in `build/handoff/` (GDS, LEF, Liberty at slow and fast, netlist, SPEF at both corners, SDC of both modes, SCANDEF, and a README that lists them with the commit and run) |
| `make signoff` | rebuilds what changed and signs off release 1.2: `signoff run --release` on `signoff/bnd.toml`, then the project's own checks (release files, floorplan and bus order, TopMetal2, scan shift, four-state, clock trees, worst paths, cell origin, hand-off read-back, the saturation run, the macro cycle check and its failing case, and the slot check) |
| `make signoff CONFIG=bnd133` | the same for the 133 MHz grade in `build/bnd133`, with `signoff run` on `signoff/bnd133.toml` (not yet `--release`) |
| `make releases` | rebuilds releases 1.0 and 1.1 from their commits and signs each off (about 75 minutes) |
| `make drc-extra` | the kit's extra DRC rules on the GDS, a run of its own (about an hour) |
| `make antenna-strict` | the kit's antenna deck made stricter, on the GDS (about 20 minutes) |
| `make signoff-group ONLY=timing` | some groups of the sign-off, into a folder of their own |
| `make pin-table RUN=name` | the pin table of the integration notes, from the final DEF |

Stages redo only when the content of their inputs changes. From an empty
`build/`, `make signoff` took 22 minutes at 8 threads (run
`release-1.2`).

The LEF and both Liberty files of the hand-off are also committed in
`handoff/`, and the sign-off checks that they equal the views just built.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own, with the clocks and the core period in their own file and the 133 MHz grade's period in `bnd133_grade.sdc` |
| `flow/` | technology set-up, floorplan, power grid, placement, scan stitching, clock tree, routing, routed repair, fill, GDS and hand-off stages, with their settings by stage, and the pictures |
| `tools/` | everything that names the tools: make include, synthesis script, router hooks, equivalence and simulation scripts |
| `scripts/` | the project's own checks and reports: release files, floorplan and bus order, TopMetal2, scan shift and four-state simulations, clock trees, worst paths, cell origin, hand-off read-back, pin table, view comparison, release rebuilds, the stricter antenna deck |
| `handoff/` | the committed abstract and timing views of each release |
| `signoff/` | the sign-off configuration and its shared part (macros, modes, scan, crossings, port budgets), the generated IR landing points, the specification's locked limits of both configurations |
| `doc/` | specification, interface, design review, integration notes with the generated pin table, bank note, pictures |
| `runs/` | run table and records |
| `tests/cases/`, `tests/faults/` | inputs that the project's checks are shown failing on, and the faults that the sign-off plants |

## RTL freeze

The RTL of release 1.0 was frozen at commit 762d9fe. A later RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`. Release
1.1's change is the functional change of the counters, reviewed as ER-1 to ER-4
in the design review; it was made as patches at release 1.1 and is part of the
mainline RTL from release 1.2. Release 1.2 changes no RTL.
