# accentor-bnd

`bnd` is the upstream burst-noise detector with code erasure of a 24-channel
cable headend burst receiver. It sits between the S-CDMA/ATDMA demodulator and
the trellis and Reed-Solomon decoders, finds spreading intervals and minislots
hit by burst noise, and tells the decoders which symbols and bytes to erase. It
is one flat block on IHP SG13G2: two lanes of 12 channels and eight two-port
512x32 SRAMs for the minislot maps, about 67,000 cells as routed. It ships in
two grades from the same RTL, in the same slot of the chip, with `clk_core` at
115 MHz (8.695 ns) and at 133 MHz (7.5 ns). Release 1.4 is the current release
of both: clock gates take 15% off the power of releases 1.2 (115 MHz) and 1.3
(133 MHz) with the same function, slot and targets.

![Routed layout of release 1.4 at 115 MHz](doc/layout_1.4.png)

The routed layout of release 1.4 at 115 MHz, drawn by `flow/final_image.tcl`
from the final DEF of run `gated-2`, which run `release-1.4` rebuilt with the
same checksum. The 133 MHz grade's is `doc/layout_1.4_bnd133.png`; releases
1.2 and 1.3 are `doc/layout.png` and `doc/layout_bnd133.png`.

## Targets and results

Both columns are from run `release-1.4`: `make signoff THREADS=8` in a clean
clone of commit 5487ed6 with an empty `build/`, which built and signed off
both grades, each with `signoff run --release` and every own check (record
"Release 1.4 sign-off"). Other runs are named where they gave a figure. The
133 MHz grade is held to the same specification with `clk_core` at 7.5 ns and a
throughput of at least 266.6 M codes/s, in `signoff/bnd133.limits.toml`.

| Target | Specification | Release 1.4, 115 MHz | Release 1.4, 133 MHz |
|---|---|---|---|
| Verdict | `SIGNOFF PASS` with `--release` | `SIGNOFF PASS bnd: 32 passed` | `SIGNOFF PASS bnd133: 32 passed` |
| Power at the sign-off workload, typical corner | at most 63.3 mW at 115 MHz and 72.9 mW at 133 MHz (15% below the last release of the grade) | 62.94 mW (release 1.2: 74.46 mW, run `release-1.3`) | 72.80 mW (release 1.3: 85.78 mW, run `release-1.3`) |
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns setup uncertainty | 8.695 ns or 7.5 ns; setup slack >= 0 | +1.412 ns | +0.316 ns |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.174 ns slow, +0.076 ns fast | +0.114 ns slow, +0.061 ns fast (a bank's `B_DIN`) |
| Clock gate enables, setup and hold at each gate (`make gate-slack`) | >= 0 | 508 gates, worst +1.594 ns setup, +0.220 ns hold | worst +0.841 ns setup, +0.232 ns hold |
| SRAM one-cycle read: slowest derated clock to `A_DOUT` against the period less setup uncertainty (`make macro-cycle`) | must fit | 6.924 against 8.435 ns | 6.921 against 7.240 ns |
| MAC clock | 62.5 MHz, asynchronous | crossings check passes | passes |
| Scan shift | 25 MHz, both modes timed | shift hold +0.076 ns; 19 shift simulations pass | +0.061 ns; 19 pass |
| Port budgets | demod in 3.5 ns, erase out 3.9 ns, MAC and status 8.0 ns | met at both corners | met at both corners |
| Throughput | >= 230 M codes/s at 115 MHz, >= 266.6 at 133 MHz | 230.02 (bench, `workload`) | 266.67 |
| Interval flag latency | <= 10 cycles | 9 (cycle-exact against the model) | 9 |
| Minislot RS latency | <= 12 cycles | 10 (cycle-exact against the model) | 10 |
| Outline | frozen: die 2,992.80 x 1,674.54 um (<= 5,011,600 um2), 53% starting utilization at 1.80:1 | die 5,011,563 um2; 52.8% at the floorplan, ratio 1.800 | the same die; 52.8% at the floorplan |
| Slot | the slot of release 1.2 | outline and all 280 pins equal to release 1.2's abstract (`make slot-check`) | the same |
| Pin and macro placement | demod west, erasure east, control pins mid-north, rows of four R0 north and MX south | floorplan check, 0 failed; every bus in bit order | the same |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes; TopMetal2 check: no shape | the same |
| Static IR drop | <= 3% per rail | 0.21% (2.49 mV) | 0.17% (2.03 mV) |
| Withdrawn SRAM shape | absent from netlist, DEF, GDS, every hand-off file and the macro view lists | release check: absent | absent |
| Scan | six chains balanced within 10% | 2,769 to 2,770 flops; the SCANDEF agrees with the netlist and the shift simulation | the same lengths, another order (`make compare-grades`) |
| DRC and LVS | clean, no waiver | 0 markers; extra rules 0 markers of 862 (run `drc-extra-1.4`); stricter antenna deck 0 markers (run `antenna-strict-1.4`); LVS 10 of 10 | 0 markers; extra rules 0 markers of 862 (run `drc-extra-1.4-bnd133`); stricter antenna deck 0 markers (run `antenna-strict-1.4-bnd133`); LVS 10 of 10 |
| Cells and area | may only fall against the last release of the grade | 50,827 synthesized, 67,235 routed, 1,538,003 um2 (1.2: 52,937, 68,625, 1,551,615) | 51,000, 67,275, 1,535,897 um2 (1.3: 52,677, 69,145, 1,557,804) |
| Coverage | 90% lines and branches | 100% lines, 97.79% branches | 100% lines, 97.79% branches |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Clock insertion (sign-off parasitics, mean) | none stated; the chip balances to it | `clk_core` 1.848 ns slow, 0.806 ns fast; `clk_mac` 1.831 and 0.759 ns | `clk_core` 1.818 and 0.793 ns; `clk_mac` 1.783 and 0.742 ns |
| Worst clock-tree slew, any tree pin (`make clock-report`) | clock pins at most 150 ps at typical (sign-off) | `clk_core` 0.297 ns slow, 0.111 fast; clock pins 116 ps at typical | `clk_core` 0.300 and 0.113; clock pins 113 ps at typical |

Release 1.0 to 1.3 figures are in the records "Release sign-off", "Release
1.1 ECO", "Release 1.2 sign-off" and "Release 1.3 sign-off", and the
integration notes compare the ports of every release.

## Releases

| Release | Commit | Final DEF (SHA-256) | What changed | Signed off or rebuilt by |
|---|---|---|---|---|
| 1.0 | 211bd14 | `92cfba42...` (`runs/release-1.0-def.sha256`) | first release | `make release-1.0` (run `releases-1.4`) |
| 1.1 | dcf7a32 | `738a9814...` (`runs/release-1.1-def.sha256`) | counters cleared on read, as an ECO on 1.0's routed block | `make release-1.1` (run `releases-1.4`) |
| 1.2 | 0d769c4 | `6ec757f9...` (`runs/release-1.2-def.sha256`) | 1.1's function laid out again with buses in bit order | `make release-1.2` (run `releases-1.4`) |
| 1.3 | b612013 | `2a644d58...` (`runs/release-1.3-def.sha256`) | the 133 MHz grade: 1.2's RTL laid out again for `clk_core` at 7.5 ns in 1.2's slot | `make release-1.3` (run `releases-1.4`) |
| 1.4 | 5487ed6 | `68b80a1c...` (115 MHz) and `f441d8e9...` (133 MHz) (`runs/release-1.4-def.sha256`) | clock gates on the register groups that hold between writes, both grades laid out again in 1.2's slot | `make signoff` (run `release-1.4`) |

The mainline builds both grades of release 1.4: `make signoff` signs off the
115 MHz grade and then the 133 MHz grade, each in its own build and run folder
(`build/` and `build/bnd133/`). `make releases` rebuilds releases 1.0 to 1.3,
each in a clone of its own commit under `build/releases/`, with that commit's
own `make signoff`, and compares each final DEF with its checksum file (record
"Released layouts rebuilt"). The committed views of each release are in
`handoff/`: `bnd.*` and `bnd133.*` (with `bnd133_*`) for release 1.4,
`bnd-1.2.*`, `bnd133-1.3.*`, `bnd-1.1.*` and `bnd-1.0.*` for the others.

## Release 1.4: power recovery

About four fifths of the block's power was its clock, and 7,932 flops saw
every edge. Release 1.4 gates the groups among them that hold between writes,
as the power breakdown and the enable activity of the released design showed
(record "Power before release 1.4", `make power-report`, `make
enable-activity`, `make power-estimate`).

- RTL: 196 gates (`bnd_clock_gate`, test enable on `scan_en`), each open
  while its flops' reset is asserted: seven per channel in each lane context
  (code position, unused and active margin, chip position, window sum,
  envelope, stored results), one per entry of both clock-crossing queues and
  one per entry of the reader's request queue. The margin, window and queue
  entries keep their hold multiplexers behind the gate, because their data
  changes on four edges in ten and would otherwise toggle the flops' D pins;
  the others lose them. The reader's answer registers, the output queue and
  the counters stay on their hold multiplexers (design review, PR-2).
- Each changed unit is compared cycle for cycle with its release 1.2 RTL on
  random inputs with resets in mid-run (`make compare-units`, 8 runs of
  400,000 cycles), and the comparison was seen failing on a planted enable
  fault (`make compare-units-case`). The locked bench and model pass at both
  periods, as do coverage, the mutant draws and the four-state simulation.
- Layout: the bank clock-tap search walks through the gates and taps only
  ungated branches; the buffers behind each gate are sized down to
  `sg13g2_buf_4`; the routed repair mends a Metal1 ring through a driver's pin
  by a larger driver (record "Release 1.4: layouts of both grades").
- Result: 62.94 and 72.80 mW against goals of 63.3 and 72.9 mW; the estimate
  was 60.65 and 70.17 mW, and the clock trees saved about half of what it gave
  them (record "Power after release 1.4"). The share of flops behind a gate
  rose from 52.3% to 68.8%.
- Margins (`make margins`): the bank read at 7.5 ns keeps +0.549 ns (1.3:
  +0.419), of which 0.491 ns is the bank's clock lead; the worst `B_DIN` hold
  is +0.061 ns at 133 MHz and +0.095 ns at 115 MHz (1.3: +0.054, 1.2:
  +0.058).
- The integration notes, section "Release 1.4", say what a chip team changes
  to take it (timing views, power) and what stays, with the port arcs of both
  grades against releases 1.2 and 1.3 (`make arc-table`).

## Release 1.3: the 133 MHz grade

A derivative chip clocks the block at 133 MHz. Release 1.3 ran `clk_core` at
7.5 ns with release 1.2's RTL, function, ports, pin positions, outline, macros
and power grid, so that the chip takes either grade in the same slot. It has a
configuration of its own, `signoff/bnd133.toml` with the specification's
limits in `signoff/bnd133.limits.toml` and the design file `design133.json`,
and builds in `build/bnd133` with `CONFIG=bnd133`.

- Constraints: the core period is one variable, `core_period_ns`, which sets
  `clk_core` and the crossing and reset bounds derived from it (record
  "Constraints by core period"). Release 1.2's constraints at 8.695 ns are
  unchanged (run `sdc-compare`).
- Testbench and model work at any core period from 6.666 to 8.695 ns (record
  "Bench runs at four core periods"), and are locked as they were before any
  layout of the grade. The interface specification gives every timing rule
  over that range.
- Macro cycle check: the banks' one-cycle read access against the period,
  which no timing check shows, and seen failing at 6.666 ns (record "Macro
  cycle check").
- Layout: release 1.2's flow settings unchanged at 7.5 ns, no RTL change
  (record "The 133 MHz grade: layout of the release 1.2 RTL").
- Hand-off views with the LEF and both Liberty files committed, since
  release 1.4 as `handoff/bnd133-1.3.lef` and
  `handoff/bnd133-1.3_{slow,fast}.lib`. The Liberty libraries are named
  `bnd133_slow` and `bnd133_fast`; the cell is `bnd` in both grades.
- Integration notes, section "The 133 MHz grade": what the chip changes (the
  clock, the timing views, power), what stays (slot, pins, IR landing points,
  scan ports and lengths, banks, latencies), the arcs of both grades side by
  side (`make arc-table`, checked for staleness by `make signoff`) and the
  power of both.
- Margins (record "Timing margins of the 133 MHz grade", `make margins-grades`,
  runs `margins-1.2` and `margins-bnd133`):
  - Fast hold: worst +0.054 ns at lane 0 bank 3's `B_DIN[24]`, the same pin
    as in release 1.2 (+0.058 ns). That bank's lead is 0.03 ns smaller at
    the fast corner, because the register tree below the tap that it shares
    is half a level shallower in the grade.
  - The 20 worst setup endpoints (slow): 12 bank reads (+0.419 to +0.444 ns),
    5 in lane 0's burst lookup (+0.178 to +0.401 ns) and 3 in the reader
    (+0.390 to +0.406 ns). The one-cycle loops keep at least 0.88 ns.
  - Bank read: the Liberty's clock to `A_DOUT` is 6.581 ns (6.910 derated)
    against the datasheet's 6.62 ns, and the read keeps 0.419 ns. Of that,
    0.330 ns comes from the bank's clock lead, so with balanced clocks it
    would keep 7 ps.

## Release 1.2

Release 1.2 has release 1.1's function (the counters are cleared on a
counters read and share the read queue's reset; interface specification, Read
requests), in `rtl/`, `model/` and `tb/` themselves, laid out again from that
RTL in release 1.0's outline, macro rows, pin sides, pin layers and power grid.
Release 1.3 keeps all of it. What changed in the layout:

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

Release 1.2 was first signed off in run `release-1.2`: `make signoff` from a
clean clone of commit 0d769c4 with an empty `build/` (record "Release 1.2
sign-off"). The records "Release 1.2 layout: buses in bit order", "Mutant
draws", "Saturation run" and "Bench checks against the specification" give the
work behind it. Below, every placed cell of release 1.2 coloured by its unit,
without wires or fill, with the eight SRAMs as grey boxes: lane 0's banks
along the north edge, lane 1's along the south, the demodulator bus entering
on the west (lane 0's word in the northern half) and the erasure stream
leaving on the east. It is drawn by `flow/unit_image.py`; cells with flat names
(synthesized logic and the flow's buffers) take the unit that holds most of the
cells they share nets with, and the 9 that reach no unit are grey.

![Placed cells by unit](doc/units.png)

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
- The SRAMs are clocked 0.66 to 0.96 ns ahead of the registers at the slow
  corner in release 1.4 at 115 MHz and 0.72 to 0.91 ns at 133 MHz (releases 1.2
  and 1.3: 0.66 to 0.86 and 0.58 to 0.91 ns), less than release 1.0's 0.79 to
  1.11 ns, since the feed repeaters add delay; the hold repair covers the
  difference, and the worst hold slack at the fast corner (+0.061 ns at
  133 MHz) is at an SRAM data input.
- At 133 MHz the bank reads keep +0.549 ns in release 1.4 (+0.419 ns in 1.3),
  but 0.491 ns of it is the banks' clock lead: with balanced clocks the read
  would keep 15 ps against the Liberty's access time, and would miss by 28 ps
  against the datasheet's 6.62 ns (record "Release 1.4: layouts of both
  grades"). The design review's statement that the read closes with balanced
  clocks (SR-2) holds by that little, and the lead must stay.
- Release 1.4 meets its power goals by 0.36 mW at 115 MHz and 0.10 mW at
  133 MHz. The runs repeat exactly at 8 threads, but any later change of the
  layout must be judged against that margin. The estimate gave the clock trees
  twice what they saved (record "Power after release 1.4").
- The branches behind the new gates spread the register clock arrivals to
  0.43 ns at the slow corner (0.21 ns before), since they are built of
  `sg13g2_buf_4` and smaller; every timing and clock check passes with it.
- Branch coverage is 97.79% (99.07% before): four new branches are the hold
  side of the hold multiplexers kept behind a gate, which the gate makes
  unreachable in simulation.
- `make margins` does not fail on a layout read with another layout's
  parasitics: OpenSTA then warns that nets are not found and times on. The
  gate slack report fails on exactly that case, and margins still has the gap.
- The design review's loop budget (SR-3) assumes 0.44 ns of clock to Q and
  0.32 ns of setup; the grade's loops have up to 0.562 and 0.364 ns, and their
  capture clocks arrive 0.15 to 0.23 ns early. Every loop keeps at least
  0.88 ns of slack, but the budget is that much looser than it reads.
- The grades' scan chains have the same ports and lengths but another order of
  flops, so any test patterns must be made from each grade's own SCANDEF.
- The erasure outputs lose 26 ps of hold slack at the fast corner against
  release 1.0 (+0.149 against +0.175 ns).
- Release 1.0's weakness stays in release 1.0: a MAC reset asserted within a
  setup window of a `clk_core` edge can leave the dropped-read and
  refused-packet counters half updated. Releases 1.1 to 1.4 put the
  counters on the queue's reset.
- The lock check is not applicable in the release rebuilds, whose clones lie
  inside the build folder, away from the lock.
- Run `releases-1.4` rebuilt all four earlier releases with their checksums,
  but not in one `make releases`: release 1.1's first sign-off was killed when
  the machine ran out of memory beside other runs, and releases 1.1 to 1.3
  were then rebuilt one by one (record "Released layouts rebuilt").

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
| `make ci` | the test command (about 10 minutes): sign-off function checks (lock, design, bench, coverage, mutants) and the saturation run of release 1.2 and of the 133 MHz grade, synthesis through global placement with the floorplan, scan and release checks, equivalence of the placed netlist with the RTL, early sign-off of the placed DEF |
| `make gds handoff` | the whole flow of release 1.2 to a filled GDS and the hand-off in `build/handoff/` (GDS, LEF, Liberty at slow and fast, netlist, SPEF at both corners, SDC of both modes, SCANDEF, and a README that lists them with the commit and run); with `CONFIG=bnd133` the same for release 1.3 in `build/bnd133/`; `make` builds both |
| `make signoff` | rebuilds what changed and signs off both grades in turn, 115 MHz (`signoff/bnd.toml`) and then 133 MHz (`signoff/bnd133.toml`): `signoff run --release` into the grade's own folder, then the project's own checks (release files, floorplan and bus order, TopMetal2, scan shift, four-state, clock trees, worst paths, cell origin, hand-off read-back, the saturation run, the macro cycle check and its failing case, the slot check, the arc tables' staleness, margins, gate enable slack, power breakdown, clock tree structure, the unit comparison and its failing case, and for the 133 MHz grade the comparison of both grades' scan chains and banks); it fails if either grade fails |
| `make signoff CONFIG=bnd133` | one grade only (`CONFIG=bnd` for 115 MHz) |
| `make margins` | bank input hold, bank clock lead, worst setup endpoints by class, one-cycle loops and bank reads, on the routed layout with the sign-off's parasitics |
| `make gate-slack` | setup and hold of every clock gate's enable at both corners, on the sign-off's parasitics |
| `make power-report` | the sign-off's power by class and unit; `POWER_DIR` and `POWER_NETLIST` can name another run |
| `make power-estimate` | the enable activity of every holding register group on release 1.2's RTL at the workload (`make enable-activity`) and the estimated saving of gating each, against a released layout's breakdown |
| `make compare-units` | each gated unit against its release 1.2 RTL, cycle for cycle on random inputs (`make compare-units-case`: the planted fault) |
| `make releases` | rebuilds releases 1.0 to 1.3 from their commits and signs each off (about 2.5 hours at 4 threads) |
| `make drc-extra` | the kit's extra DRC rules on the GDS, a run of its own (about an hour) |
| `make antenna-strict` | the kit's antenna deck made stricter, on the GDS (about 20 minutes) |
| `make signoff-group ONLY=timing` | some groups of the sign-off, into a folder of their own |
| `make pin-table RUN=name` | the pin table of the integration notes, from the final DEF |

Stages redo only when the content of their inputs changes. From an empty
`build/`, `make signoff` of both grades took 58 minutes at 8 threads, beside
other runs (run `release-1.4`).

The LEF and both Liberty files of each grade's hand-off are also committed in
`handoff/`, and the sign-off checks that they equal the views just built.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own, with the clocks and the core period in their own file and the 133 MHz grade's period in `bnd133_grade.sdc` |
| `flow/` | technology set-up, floorplan, power grid, placement, scan stitching, clock tree, routing, routed repair, fill, GDS and hand-off stages, with their settings by stage, and the pictures |
| `tools/` | everything that names the tools: make include, synthesis script, router hooks, equivalence and simulation scripts |
| `scripts/` | the project's own checks and reports: release files, floorplan and bus order, TopMetal2, scan shift and four-state simulations, clock trees and their structure, worst paths, margins, gate enable slack, power breakdown and estimate, unit comparison, cell origin, hand-off read-back, pin table, view comparison, arc tables, release rebuilds, the stricter antenna deck |
| `tests/activity/` | the probe that counts the loads of every holding register group in simulation |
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
mainline RTL from release 1.2. Releases 1.2 and 1.3 change no RTL. Release 1.4
adds the clock gates, for the reason of the power breakdown and estimate in the
record "Power before release 1.4", which was committed before the RTL change;
the design review's PR-1 to PR-3 cover it.
