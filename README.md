# accentor-bnd

`bnd` is the upstream burst-noise detector with code erasure of a 24-channel cable headend burst
receiver. It sits between the S-CDMA/ATDMA demodulator and the trellis and Reed-Solomon decoders,
finds spreading intervals and minislots hit by burst noise, and tells the decoders which symbols
and bytes to erase. It is one flat block on IHP SG13G2: two lanes of 12 channels and eight
two-port 512x32 SRAMs for the minislot maps, about 67,000 cells as routed. It ships in two grades
from the same RTL, in the same slot of the chip, with `clk_core` at 115 MHz (8.695 ns) and at
133 MHz (7.5 ns). Release 1.5 is the current release of both: release 1.4's layout with 85
clusters of spare cells for metal-only changes.

![Routed layout of release 1.5 at 115 MHz](doc/layout_1.5.png)

The routed layout at 115 MHz, drawn by `flow/final_image.tcl` from the final DEF of run
`release-1.5`. The spare clusters are drawn in `doc/spares_1.5.png`.

## Targets and results

Both result columns are from run `release-1.5`: `make signoff THREADS=8` in a clean clone of the
release commit with an empty `build/`, which signed off both grades, each with
`signoff run --release` and every own check (record "Release 1.5 sign-off"). Other runs are named
where they gave a figure. The 133 MHz grade is held to the same specification with `clk_core` at
7.5 ns and a throughput of at least 266.6 M codes/s, in `signoff/bnd133.limits.toml`.

| Target | Specification | Release 1.5, 115 MHz | Release 1.5, 133 MHz |
|---|---|---|---|
| Verdict | `SIGNOFF PASS` with `--release` | `SIGNOFF PASS bnd: 33 passed` | `SIGNOFF PASS bnd133: 33 passed` |
| Spare cells (`make spare-clusters`) | every standard cell within 200 um of a complete cluster; inputs tied, at most 8 loads a tie net, outputs open | 85 clusters complete; 1,615 spares and 510 ties, 2,125 cells, 30,382 um2; farthest cell 178.2 um | the same clusters and mix; farthest cell 182.7 um |
| Release 1.4 kept (`frozen`, `make spare-start-check`) | placement, clock tree, pins, pin order, outline and logic of release 1.4's routed database, spares excepted | frozen 7 of 7; start `7074a3b4...`, release 1.4's | frozen 7 of 7; start `38f65e47...`, release 1.4's |
| Power at the sign-off workload, typical corner | at most 63.3 mW at 115 MHz and 72.9 mW at 133 MHz | 62.96 mW (1.4: 62.94 mW) | 72.81 mW (1.4: 72.80 mW) |
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns setup uncertainty | 8.695 ns or 7.5 ns; setup slack >= 0 | +1.410 ns (1.4: +1.412) | +0.315 ns (1.4: +0.316) |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.174 ns slow, +0.076 ns fast | +0.114 ns slow, +0.061 ns fast (a bank's `B_DIN`) |
| Clock gate enables, setup and hold at each gate (`make gate-slack`) | >= 0 | 508 gates, worst +1.590 ns setup, +0.220 ns hold | worst +0.841 ns setup, +0.232 ns hold |
| SRAM one-cycle read: slowest derated clock to `A_DOUT` against the period less setup uncertainty (`make macro-cycle`) | must fit | 6.928 against 8.435 ns | 6.921 against 7.240 ns |
| Bank reads and `B_DIN` hold (`make margins`) | >= 0 | read +1.650 ns, hold +0.095 ns | read +0.549 ns with 0.715 ns of bank clock lead, hold +0.061 ns |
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
| Scan | six chains of the design's own flops balanced within 10% | 2,769 to 2,770 flops; the SCANDEF agrees with the netlist and the shift simulation; no spare flop in a chain | the same lengths, another order (`make compare-grades`) |
| DRC and LVS | clean, no waiver | 0 markers; LVS 10 of 10; extra rules 0 markers of 862 (run `drc-extra-1.5`); stricter antenna deck 0 markers (run `antenna-strict-1.5`) | 0 markers; LVS 10 of 10; extra rules not finished: 8 of the 9 deck parts 0 markers, the longest still running when the release was landed (run `drc-extra-1.5-bnd133`); stricter antenna deck 0 markers (run `antenna-strict-1.5-bnd133`) |
| Cells and area | design cells within 1% of release 1.4's; spares stated apart | 67,235 design cells, 1,538,003 um2, equal to release 1.4's; with the spares 69,360 and 1,568,386 um2 | 67,275 and 1,535,897 um2, equal to 1.4's; with the spares 69,400 and 1,566,279 um2 |
| Coverage | 90% lines and branches | 100% lines, 97.79% branches | 100% lines, 97.79% branches |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 20 of 20 |
| Clock insertion (sign-off parasitics, mean) | none stated; the chip balances to it | `clk_core` 1.848 ns slow, 0.806 ns fast; `clk_mac` 1.831 and 0.760 ns | `clk_core` 1.818 and 0.793 ns; `clk_mac` 1.783 and 0.742 ns |
| Worst clock-tree slew, any tree pin (`make clock-report`) | clock pins at most 150 ps at typical (sign-off) | `clk_core` 0.297 ns slow, 0.111 fast | `clk_core` 0.300 and 0.113 |

## Releases

| Release | Commit | Final DEF (SHA-256) | What changed | Signed off or rebuilt by |
|---|---|---|---|---|
| 1.0 | 211bd14 | `92cfba42...` (`runs/release-1.0-def.sha256`) | first release | `make release-1.0` (run `releases-1.4`) |
| 1.1 | dcf7a32 | `738a9814...` (`runs/release-1.1-def.sha256`) | counters cleared on read, as an ECO on 1.0's routed block | `make release-1.1` (run `releases-1.4`) |
| 1.2 | 0d769c4 | `6ec757f9...` (`runs/release-1.2-def.sha256`) | 1.1's function laid out again with buses in bit order | `make release-1.2` (run `releases-1.4`) |
| 1.3 | b612013 | `2a644d58...` (`runs/release-1.3-def.sha256`) | the 133 MHz grade: 1.2's RTL laid out again for `clk_core` at 7.5 ns in 1.2's slot | `make release-1.3` (run `releases-1.4`) |
| 1.4 | 5487ed6 | `68b80a1c...` (115 MHz) and `f441d8e9...` (133 MHz) (`runs/release-1.4-def.sha256`) | clock gates on the register groups that hold between writes, both grades laid out again in 1.2's slot | `make signoff` (run `release-1.4`); `make release-1.4` (run `releases-1.5`) |
| 1.5 | 99a5c7c | `9c3a5b1a...` (115 MHz) and `4fb0b3e1...` (133 MHz) (`runs/release-1.5-def.sha256`) | 85 clusters of spare cells in both grades, added to 1.4's routed layouts | `make signoff` (run `release-1.5`) |

The mainline builds both grades of release 1.5. What each release changed and why, its figures
and records, its layout pictures, the placed cells by unit and the RTL freeze are in
[Releases of the bnd block](doc/releases.rst). The integration notes compare the ports of every
release.

## Open items

Figures of release 1.5 are from run `release-1.5` (record "Release 1.5: spare cells"), those of
release 1.4 from run `release-1.4` or from runs `gated-2`, whose final DEFs it rebuilt, and those of
releases 1.2 and 1.3 from run `release-1.3`, unless another run is named.

- Testbench: the mutant draw of seed 4 sits at the bar at 8.695 ns (26 of 30, run
  `mutants-seed4-rerun`) and scores 28 of 30 at 7.5 ns (run `mut-7500-seed4`). Its survivors are
  argued to change no output, not caught (record "Mutant draws"). The 18 faults planted by hand
  are all caught now.
- At exactly 8.0 ns the two clocks keep one phase for a whole run, so the uncontended map-read
  header is always at edge 7 and a minislot 63 read's frame start never falls on its take edge.
  Both cases are met at every other period of the bench's sweep.
- The bench keeps packets out of the model's guard (24 to 26 `clk_core` cycles), which the RTL
  needs, not out of the MAC's 64-cycle settings rule, and spaces interval-settings packets 4 edges
  apart where the RTL takes them 5 apart.
- Not simulated (record "Bench checks against the specification"): late synchronizers (the bench
  holds the nominal edges), `mac_ready` on a full packet queue (no depth is specified), the count
  of an overflow word at 65,535 (no input reaches it), a reset within a setup window, and a dropped
  read on a capture edge (it cannot occur). Every counter reaches saturation in the saturation run
  (`make saturation`, 9 s, run `saturation-1`), which `make signoff` and CI run.
- The kit's density rules are not run, since the block carries no metal fill of its own.
- No capture-mode simulation, test patterns or fault coverage.
- The static IR drop assumes the chip's straps land on every second TopMetal1 strap at y = 200 and
  1,500 um. The chip team must confirm the landing points.
- The SRAMs are clocked 0.66 to 0.96 ns ahead of the registers at the slow corner in releases 1.4
  and 1.5 at 115 MHz and 0.72 to 0.91 ns at 133 MHz (releases 1.2 and 1.3: 0.66 to 0.86 and 0.58 to 0.91 ns,
  release 1.0: 0.79 to 1.11 ns, run `release-1.0`), since the feed repeaters add delay. The hold
  repair covers it, and the worst fast hold slack (+0.061 ns at 133 MHz) is at an SRAM data input.
- At 133 MHz the bank reads keep +0.549 ns in releases 1.4 and 1.5 (+0.419 ns in 1.3), of which
  0.491 ns is the banks' clock lead. With balanced clocks the read would keep 15 ps against the Liberty's access
  time and miss by 28 ps against the datasheet's 6.62 ns, so the design review's SR-2 (the read
  closes with balanced clocks) holds by that little, and the lead must stay.
- Release 1.5 meets its power goals by 0.34 mW at 115 MHz and 0.09 mW at 133 MHz. The runs repeat
  exactly at 8 threads, but any later change must be judged against that margin: at 133 MHz it
  allows at most 13 ungated spare flops (specification, section "Spare cells").
- The branches behind the new gates, built of `sg13g2_buf_4` and smaller, spread the register clock
  arrivals to 0.43 ns at the slow corner (0.21 ns before). Every timing and clock check passes.
- Branch coverage is 97.79% (99.07% before). The four new branches are the hold side of the hold
  multiplexers kept behind a gate, which the gate makes unreachable in simulation.
- The design review's loop budget (SR-3) assumes 0.44 ns of clock to Q and 0.32 ns of setup. The
  133 MHz grade's loops have up to 0.562 and 0.364 ns, and their capture clocks arrive 0.15 to
  0.23 ns early (run `margins-bnd133`). Every loop keeps at least 0.88 ns, but the budget is looser
  than it reads.
- The grades' scan chains have the same ports and lengths but another order of flops, so test
  patterns must be made from each grade's own SCANDEF.
- Release 1.2's erasure outputs lose 26 ps of fast hold slack against release 1.0 (+0.149 against
  +0.175 ns, run `release-1.0`).
- Release 1.0 keeps its weakness: a MAC reset asserted within a setup window of a `clk_core` edge
  can leave the dropped-read and refused-packet counters half updated. Releases 1.1 to 1.5 put the
  counters on the queue's reset.
- The lock check is not applicable in the release rebuilds, whose clones lie inside the build
  folder, away from the lock.
- The kit's extra DRC rules did not finish on release 1.5's 133 MHz GDS before the release was
  landed. Run `drc-extra-1.5-bnd133` was stopped once for memory beside the release sign-off and
  started again; 8 of its 9 deck parts had finished with 0 markers, and the longest (`extra0`) was still
  running (record "Extra DRC rules"). The same rules gave 0 markers on the
  115 MHz GDS (run `drc-extra-1.5`) and on release 1.4's 133 MHz GDS (run `drc-extra-1.4-bnd133`).
- `make releases` was not run in one go for release 1.5. Releases 1.0 to 1.3 were rebuilt with
  their checksums in run `releases-1.4` (one by one after a sign-off was killed for memory) and
  not again; release 1.4 was rebuilt alone in run `releases-1.5`, beside the release 1.5 runs, with
  its final DEFs and the routed databases that the spare stage starts from (record "Released
  layouts rebuilt"). Rebuilding all five takes eight sign-offs of a grade, more than the session
  that made release 1.5 had left.
- The spare cluster check holds every cluster complete and unused, so it fails once a metal-only
  change takes a spare; it needs a list of used spares before the first such change.
- Where the band is full, a cluster's cells spread up to 70 um in x and 57 um in y. Every design
  cell still lies within 183 um of a cluster's centre, but the nearest spare of a kind can lie
  farther from a change than the cluster's position.
- A metal-only change using the spares has not been made, so the procedure in the integration
  notes (section "Release 1.5") and the spare flops' place in the clock leaves (design review,
  SP-4) are untested.

## Building and testing

The synthesis, place-and-route, simulation and equivalence tools, their versions and the steps
each runs are listed in [tools/README.rst](tools/README.rst). The sign-off command `signoff` is the
project's sign-off. OpenROAD (pictures, clock and path reports, view read-back), KLayout (GDS
merge, the stricter antenna deck), Verilator and the IHP SG13G2 kit in `$PDK_ROOT` are needed as
well, all on the `chip` machine. Make `build/` a link to a folder with room (about 6 GB, and 20 GB
more for `make releases`), or let the build create it.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 10 minutes): sign-off function checks (lock, design, bench, coverage, mutants) and the saturation run of both grades, synthesis through global placement with the floorplan, scan and release checks, equivalence of the placed netlist with the RTL, early sign-off of the placed DEF |
| `make gds handoff` | the whole flow of the 115 MHz grade to a filled GDS and the hand-off in `build/handoff/` (GDS, LEF, Liberty at slow and fast, netlist, SPEF at both corners, SDC of both modes, SCANDEF, and a README that lists them with the commit and run); with `CONFIG=bnd133` the same for the 133 MHz grade in `build/bnd133/`; `make` builds both |
| `make signoff` | rebuilds what changed and signs off both grades in turn, 115 MHz (`signoff/bnd.toml`, in `build/`) and then 133 MHz (`signoff/bnd133.toml`, in `build/bnd133/`): `signoff run --release` into the grade's own folder, then the project's own checks (release files, floorplan and bus order, TopMetal2, scan shift, four-state, clock trees, worst paths, cell origin, hand-off read-back, the saturation run, the macro cycle check and its failing case, the slot check, the arc tables' staleness, margins and their failing case, gate enable slack, power breakdown, clock tree structure, the unit comparison and its failing case, the spare stage's start against release 1.4, the spare cluster check and its planted faults, and for the 133 MHz grade the comparison of both grades' scan chains and banks); it fails if either grade fails, and `CONFIG=bnd133` or `CONFIG=bnd` signs off one grade only |
| `make spare-clusters` | every spare cluster of the final DEF listed and checked: complete, inputs tied within the cluster at 8 loads a tie net at most, outputs open, no spare flop clocked or in a chain, every design cell within 200 um of a complete cluster (`make spare-clusters-case`: ten planted faults) |
| `make spare-start-check` | the routed database before the spare stage against release 1.4's checksum, and finished without spares to release 1.4's final DEF |
| `make spare-map` | the spare map of the integration notes (`doc/spare_map.rst`) from both grades' final DEFs |
| `make margins` | bank input hold, bank clock lead, worst setup endpoints by class, one-cycle loops and bank reads, on the routed layout with the sign-off's parasitics |
| `make gate-slack` | setup and hold of every clock gate's enable at both corners, on the sign-off's parasitics |
| `make power-report` | the sign-off's power by class and unit (`POWER_DIR` and `POWER_NETLIST` can name another run) |
| `make power-estimate` | the enable activity of every holding register group on release 1.2's RTL at the workload (`make enable-activity`) and the estimated saving of gating each, against a released layout's breakdown |
| `make compare-units` | each gated unit against its release 1.2 RTL, cycle for cycle on random inputs (`make compare-units-case`: the planted fault) |
| `make releases` | rebuilds releases 1.0 to 1.4, each in a clone of its own commit under `build/releases/` with that commit's own `make signoff`, and compares each final DEF with its checksum file (eight sign-offs of a grade, over 4 hours at 8 threads; record "Released layouts rebuilt") |
| `make drc-extra`, `make antenna-strict` | the kit's extra DRC rules (about an hour alone, 3.1 hours beside the release sign-off in run `drc-extra-1.5`) and its antenna deck made stricter (20 to 41 minutes) on the GDS, each a run of its own |
| `make signoff-group ONLY=timing` | some groups of the sign-off, into a folder of their own |
| `make pin-table RUN=name` | the pin table of the integration notes, from the final DEF |

Stages redo only when the content of their inputs changes. From an empty `build/`, `make signoff`
of both grades took 2 h 12 min (7,901 s) at 8 threads, beside other runs (run `release-1.5`). The LEF and
both Liberty files of each grade's hand-off are also committed in `handoff/`, and the sign-off
checks that they equal the views just built.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own, with the clocks and the core period in their own file and the 133 MHz grade's period in `bnd133_grade.sdc` |
| `flow/` | technology set-up, floorplan, power grid, placement, scan stitching, clock tree, routing, routed repair, spare cells, fill, GDS and hand-off stages, with their settings by stage, and the pictures |
| `tools/` | everything that names the tools: make include, synthesis script, router hooks, equivalence and simulation scripts |
| `scripts/` | the project's own checks and reports: release files, floorplan and bus order, TopMetal2, scan shift and four-state simulations, clock trees and their structure, worst paths, margins, gate enable slack, power breakdown and estimate, unit comparison, spare clusters and their map, cell origin, hand-off read-back, pin table, view comparison, arc tables, release rebuilds, the stricter antenna deck |
| `tests/activity/` | the probe that counts the loads of every holding register group in simulation |
| `handoff/` | the committed abstract and timing views of each release: `bnd.*` and `bnd133.*` (with `bnd133_*`) for release 1.5, `bnd-1.4.*` and `bnd133-1.4.*`, `bnd-1.2.*`, `bnd133-1.3.*`, `bnd-1.1.*` and `bnd-1.0.*` for the others |
| `signoff/` | the sign-off configuration and its shared part (macros, modes, scan, crossings, port budgets), the generated IR landing points, the specification's locked limits of both configurations |
| `doc/` | specification, interface, design review, integration notes with the generated pin table, bank note, releases, pictures |
| `runs/` | run table and records |
| `tests/cases/`, `tests/faults/` | inputs that the project's checks are shown failing on, and the faults that the sign-off plants |
