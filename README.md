# accentor-bnd

`bnd` is the upstream burst-noise detector with code erasure of a 24-channel cable headend burst
receiver. It sits between the S-CDMA/ATDMA demodulator and the trellis and Reed-Solomon decoders,
finds spreading intervals and minislots hit by burst noise, and tells the decoders which symbols
and bytes to erase. It is one flat block on IHP SG13G2: two lanes of 12 channels and eight
two-port 512x32 SRAMs for the minislot maps, about 70,000 cells as routed. It ships in two grades
from the same RTL, in the same slot of the chip, with `clk_core` at 115 MHz (8.695 ns) and at
133 MHz (7.5 ns). Release 1.7 is the current release of both: release 1.6's function with three
RTL faults mended (the output queue's merge, the interval index at K = 16 and the MAC reset's
assertion), laid out anew in release 1.2's slot with 85 clusters of spare cells.

![Routed layout of release 1.7 at 115 MHz](doc/layout_1.7.png)

The routed layout at 115 MHz, drawn by `flow/final_image.tcl` from the final DEF of run
`repairs-1`, which run `release-1.7` rebuilt to the same checksum. The 133 MHz grade is drawn in
`doc/layout_1.7_bnd133.png`, the spare clusters in `doc/spares_1.7.png`.

## Targets and results

Both result columns are from run `release-1.7`, `make signoff` in a clean clone of the release
commit with an empty `build/`: it rebuilt the layouts of run `repairs-1` to the same checksums and
signed off both grades with `signoff run --release` and every own check, one sign-off at a time.
The 133 MHz grade's `signoff run --release` ran a second time, in the same clone, after one of its
recorded figures was renewed (record "Release 1.7 sign-off"). Other runs are named where they gave
a figure. Each grade is held to its locked limits (`signoff/bnd.limits.toml`,
`signoff/bnd133.limits.toml`), with the power goals of the configurations.

| Target | Specification | Release 1.7, 115 MHz | Release 1.7, 133 MHz |
|---|---|---|---|
| Verdict | `SIGNOFF PASS` with `--release` | `SIGNOFF PASS bnd: 33 passed` | `SIGNOFF PASS bnd133: 33 passed` |
| Repairs (record "Release 1.7: three RTL repairs") | RS words merged only into the tail of their own burst and frame; no map update or RS word from an interval past the sixteenth at K = 16; no register that only the core reset clears fed from logic that the MAC reset clears between edges | bench runs `mergeframes`, `lateframes` and `resetsweep` pass, and fail on release 1.6's RTL (`make repairs-bench-case`); `make reset-domains` passes, and fails on release 1.6's RTL with 7,232 violations (`make reset-domains-release-1.6`) | the same bench runs pass at 7.5 ns and fail on release 1.6's RTL; the same netlist check passes |
| Power at the sign-off workload, typical corner | at most 63.3 mW at 115 MHz and 72.9 mW at 133 MHz | 62.681 mW (1.6: 62.957) | 71.631 mW (1.6: 72.810) |
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns setup uncertainty | 8.695 ns or 7.5 ns; setup slack >= 0 | +1.180 ns | +0.183 ns (reader answer registers) |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.161 ns slow, +0.058 ns fast | +0.171 ns slow, +0.092 ns fast |
| Clock gate enables, setup and hold at each gate (`make gate-slack`) | >= 0 | 509 gates, worst +1.471 ns setup, +0.216 ns hold | 509 gates, worst +0.809 ns setup, +0.260 ns hold |
| SRAM one-cycle read and bank reads (`make macro-cycle`, `make margins`) | must fit; >= 0 | 6.925 against 8.435 ns; read +1.608 ns, `B_DIN` hold +0.084 ns | 6.915 against 7.240 ns; read +0.544 ns with the bank clock lead, `B_DIN` hold +0.096 ns |
| MAC clock, scan shift, port budgets | 62.5 MHz asynchronous; 25 MHz shift, both modes timed; demod in 3.5 ns, erase out 3.9 ns, MAC and status 8.0 ns | crossings check passes; shift hold +0.058 ns, 19 shift simulations pass; budgets met | crossings check passes; shift hold +0.092 ns, 19 shift simulations pass; budgets met |
| Throughput and latencies | >= 230 M codes/s (266.6 at 133 MHz); flag <= 10, RS <= 12 cycles | 230.02; 9 and 10, cycle-exact against the model | 266.67; 9 and 10 |
| Slot, outline, pins, layers | release 1.2's slot; nothing on TopMetal2 | outline and all 280 pins as release 1.2's (`make slot-check`); TopMetal2 check: no shape | the same |
| Static IR drop | <= 3% per rail | 0.17% (2.02 mV) | 0.18% (2.13 mV) |
| Scan | six chains of the design's own flops balanced within 10% | six chains of 2,777 flops | six chains of 2,777 flops |
| Spares (`make spare-clusters`) | 85 complete clusters; every design cell within 200 um of a complete cluster and of a spare of each kind | 85 clusters, 2,125 cells; farthest design cell 182.5 um | 85 clusters; 183.7 um |
| DRC and LVS | clean, no waiver | 0 markers; LVS 10 of 10; extra rules 0 markers (run `drc-extra-1.7`); stricter antenna deck 0 markers (run `antenna-strict-1.7`) | 0 markers; LVS 10 of 10; extra rules 0 markers (run `drc-extra-1.7-bnd133`); stricter antenna deck 0 markers (run `antenna-strict-1.7`) |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 100% lines, 97.82% branches; 28 of 30, 19 of 20 | the same |

## Releases

| Release | Commit | Final DEF (SHA-256) | What changed | Signed off or rebuilt by |
|---|---|---|---|---|
| 1.0 | 211bd14 | `92cfba42...` (`runs/release-1.0-def.sha256`) | first release | `make release-1.0` (run `releases-1.6`) |
| 1.1 | dcf7a32 | `738a9814...` (`runs/release-1.1-def.sha256`) | counters cleared on read, as an ECO on 1.0's routed block | `make release-1.1` (run `releases-1.6`) |
| 1.2 | 0d769c4 | `6ec757f9...` (`runs/release-1.2-def.sha256`) | 1.1's function laid out again with buses in bit order | `make release-1.2` (run `releases-1.6`) |
| 1.3 | b612013 | `2a644d58...` (`runs/release-1.3-def.sha256`) | the 133 MHz grade: 1.2's RTL laid out again for `clk_core` at 7.5 ns in 1.2's slot | `make release-1.3` (run `releases-1.6`) |
| 1.4 | 5487ed6 | `68b80a1c...` (115 MHz) and `f441d8e9...` (133 MHz) (`runs/release-1.4-def.sha256`) | clock gates on the register groups that hold between writes, both grades laid out again in 1.2's slot | `make signoff` (run `release-1.4`); `make release-1.4` (run `releases-1.6`) |
| 1.5 | 99a5c7c | `9c3a5b1a...` (115 MHz) and `4fb0b3e1...` (133 MHz) (`runs/release-1.5-def.sha256`) | 85 clusters of spare cells in both grades, added to 1.4's routed layouts | `make signoff` (run `release-1.5`); `make release-1.5` (run `releases-1.6`) |
| 1.6 | 615149e | `022a0c97...` (115 MHz) and `54d7f2a1...` (133 MHz) (`runs/release-1.6-def.sha256`) | read requests for channels 24 to 31 answered, as a metal-only change of 1.5's layouts with 4 and 5 spares | `make signoff` (run `release-1.6`) |
| 1.7 | 7569a84 | `d92b00ca...` (115 MHz) and `51f3d07c...` (133 MHz) (`runs/release-1.7-def.sha256`) | 1.6's function in the RTL with three faults mended, both grades laid out anew in 1.2's slot | `make signoff` (run `release-1.7`) |

The mainline builds release 1.7 of both grades. Release 1.6's metal-only change (the patches,
plan and list of used spares under `eco/`, `flow/eco2.tcl`, `flow/eco_image.tcl`,
`scripts/eco_derive.py`, `scripts/eco_apply_netlist.py`, `scripts/eco_paths.tcl`,
`scripts/compare_layers.py`, `tests/faults/eco2_*` and the configurations `signoff/bnd_eco2.toml`
and `signoff/bnd133_eco2.toml`) stays in the tree outside the build and CI; it runs at release
1.6's commit 615149e, which `make release-1.6` checks out and builds. What each release changed
and why, its figures and records, its layout pictures and the RTL freeze are in
[Releases of the bnd block](doc/releases.rst). The integration notes compare the ports of every
release and say what a chip team takes with release 1.7.

## Open items

Figures of release 1.7 are from runs `repairs-signoff-1` (`signoff run --record` and every own
check on the layouts of run `repairs-1`) and `release-1.7`, which rebuilt those layouts to the same
checksums (records "Release 1.7: three RTL repairs" and "Release 1.7 sign-off"). Figures of earlier
releases name their runs in the release records.

- The kit's extra DRC rules gave 0 markers of 862 rules on both grades' GDS (runs
  `drc-extra-1.7-bnd133`, 1 h 37 min, and `drc-extra-1.7`, 1 h 28 min), but neither ran alone: the
  release sign-off and CI ran beside them.
- The bench never has a settings packet or a descriptor in flight when a MAC reset lands: the
  netlist check (`make reset-domains`) is the only test of that repair. It is structural, steps
  16 edges with the reset held, treats the map banks as scratch under the core reset (their words
  are not readable until a new frame completes) and exempts the first stages of the listed
  synchronizers (record "Reset domain check").
- The output queue tells a channel's frames apart by their parity. A malformed stream that starts
  frames of one channel fewer than 8 codes apart can merge a word into a tail from two frames
  before; the model compares whole frame tags (interface specification, section "Malformed
  streams").
- At K = 16 a trellis word of an interval past the sixteenth carries index 15, the index of the
  frame's last real interval.
- In the bench run `mergeframes` the output queue is full at 59 of 6,193 edges; the run meets each
  refusal of the new merge rule at least 4 times. The runs `mergeframes` and `lateframes` run
  inside `overload` and `stream`, since the sign-off takes at most 12 bench runs.
- Mutants: 28 of 30 and 19 of 20 in control at both periods (release 1.6: 29 of 30, 20 of 20). The
  new survivors are a bit of the tail copy's first byte stuck at 0 when an overflow word is stored,
  which no output can show because an overflow tail merges nothing and the next stored word reloads
  the copy, and the reader's map-answer load taken in `MAP_ISSUE` without the acknowledge, which is
  argued to be unreachable because a lane answers a map read four edges after its acknowledge. Both
  are argued, not caught (record "Release 1.7: three RTL repairs").
- The MAC reset now reaches the MAC side at the second `clk_mac` edge after its assertion, so a
  packet accepted at the first two edges is lost; `mac_ready` and `stat_valid` stay 1 until then
  (interface specification, section "Resets").
- A spare flop's place in the clock leaves (design review, SP-4) is still untested.
- Testbench: at exactly 8.0 ns the two clocks keep one phase for a whole run, so the uncontended
  map-read header is always at edge 7 and a minislot 63 read's frame start never falls on its take
  edge. Both cases are met at every other period of the bench's sweep.
- The bench keeps packets out of the model's guard (24 to 26 `clk_core` cycles), which the RTL
  needs, not out of the MAC's 64-cycle settings rule, and spaces interval-settings packets 4 edges
  apart where the RTL takes them 5 apart.
- Not simulated (record "Bench checks against the specification"): late synchronizers (the bench
  holds the nominal edges), `mac_ready` on a full packet queue, the count of an overflow word at
  65,535 (no input reaches it), a reset within a setup window, and a dropped read on a capture edge
  (it cannot occur). Every counter reaches saturation in the saturation run (`make saturation`),
  which `make signoff` and CI run.
- The kit's density rules are not run, since the block carries no metal fill of its own.
- No capture-mode simulation, test patterns or fault coverage.
- The static IR drop assumes the chip's straps land on every second TopMetal1 strap at y = 200 and
  1,500 um. The chip team must confirm the landing points.
- The SRAMs are clocked 0.61 to 0.95 ns ahead of the registers at the slow corner at 115 MHz and 0.68 to
  0.97 ns at 133 MHz, since the feed repeaters add delay. The hold repair covers it, and the worst
  fast hold slack at an SRAM data input is +0.084 ns at 115 MHz and +0.096 ns at 133 MHz.
- At 133 MHz the bank reads keep +0.544 ns, of which 0.726 ns is bank 0's clock lead, so the read
  closes only with the lead (design review, SR-2), and the lead must stay.
- At 133 MHz the worst setup path, +0.183 ns, is the reader's answer registers loaded from the read
  queue's head (+0.39 ns in release 1.3's margins); the output queue keeps +0.630 ns.
- The register clock arrivals spread over 0.38 ns (115 MHz) and 0.40 ns (133 MHz) at the slow
  corner, since the branches behind the gates are built of `sg13g2_buf_4` and smaller. Every timing
  and clock check passes.
- Branch coverage is 97.82%. The uncovered branches are the hold side of the hold multiplexers kept
  behind a gate, which the gate makes unreachable in simulation.
- The grades' scan chains have the same ports and lengths but another order of flops, so test
  patterns must be made from each grade's own SCANDEF; the chains of release 1.7 are new.
- Release 1.0 keeps its weakness: a MAC reset asserted within a setup window of a `clk_core` edge
  can leave the dropped-read and refused-packet counters half updated. Releases 1.1 to 1.6 keep
  the same weakness for a channel's settings and descriptors, which release 1.7 mends.
- The lock check is not applicable in the release rebuilds, whose clones lie inside the build
  folder, away from the lock.
- `make releases` now includes release 1.6, whose rebuild from 615149e was not run in this release
  (run `release-1.6` built it there to its checksums).

## Building and testing

The synthesis, place-and-route, simulation and equivalence tools, their versions and the steps
each runs are listed in [tools/README.rst](tools/README.rst). The sign-off command `signoff` is the
project's sign-off. OpenROAD (pictures, clock and path reports, view read-back), KLayout (GDS
merge, the stricter antenna deck), Verilator and the IHP SG13G2 kit in `$PDK_ROOT` are needed as
well, all on the `chip` machine. Make `build/` a link to a folder with room (about 6 GB, and 20 GB
more for `make releases`), or let the build create it.

| Command | What it does |
|---|---|
| `make ci` | the test command (17 minutes beside one DRC run, run `ci-1.7-2`; 25 beside a sign-off, run `ci-1.7`): sign-off function checks (lock, design, bench, coverage, mutants) of both grades, the bench of the repairs failing on release 1.6's RTL, the saturation run of both grades, synthesis through global placement with the floorplan, scan and release checks, the reset-domain check of the synthesized netlist and its planted case, equivalence of the placed netlist with the RTL, early sign-off of the placed DEF |
| `make gds handoff` | the whole flow of the 115 MHz grade to a filled GDS and the hand-off in `build/handoff/` (GDS, LEF, Liberty at slow and fast, netlist, SPEF at both corners, SDC of both modes, SCANDEF, and a README that lists them with the commit and run); with `CONFIG=bnd133` the same for the 133 MHz grade in `build/bnd133/`; `make` builds both |
| `make signoff` | rebuilds what changed and signs off release 1.7 in both grades: for `signoff/bnd.toml` and `signoff/bnd133.toml` in turn `signoff run --release` into the configuration's own folder and the project's own checks (release files, floorplan, TopMetal2, scan shift, four-state, clock trees, worst paths, cell origin, hand-off read-back, the saturation run, the macro cycle check and its failing case, the slot check and its failing case, the arc tables' staleness, margins and their failing case, gate enable slack, power breakdown, clock tree structure, the unit comparison and its planted fault, the spare cluster check and its planted faults, the reset-domain check and its planted case, the bench of the repairs on release 1.6's RTL; at 115 MHz also the reset-domain check on release 1.6's synthesized RTL, at 133 MHz the comparison of both grades' chains and banks); it fails if either fails |
| `make repairs-bench-case` | the bench's runs of the three repairs on release 1.6's RTL (`tests/faults/repairs_undone.patch` on a copy): `mergeframes`, `lateframes` and `resetsweep` must fail there on the repaired rules |
| `make reset-domains` | the synthesized netlist: no register outside a reset's domain keeps a value from logic that the reset clears between edges (`make reset-domains-case`: a planted netlist fails and a good one passes; `make reset-domains-release-1.6`: release 1.6's RTL synthesized and failing) |
| `make spare-clusters` | every spare cluster of the final DEF listed and checked: complete, inputs tied within the cluster at 8 loads a tie net at most, outputs open, no spare flop clocked or in a chain, every design cell within 200 um of a complete cluster and of an unused spare of each kind; with a list of used spares, each wired as listed (`make spare-clusters-case`: sixteen planted faults) |
| `make spare-map` | the spare map of the integration notes (`doc/spare_map.rst`) from both grades' final DEFs |
| `make margins` | bank input hold, bank clock lead, worst setup endpoints by class, one-cycle loops and bank reads, on the routed layout with the sign-off's parasitics |
| `make gate-slack` | setup and hold of every clock gate's enable at both corners, on the sign-off's parasitics |
| `make power-report` | the sign-off's power by class and unit (`POWER_DIR` and `POWER_NETLIST` can name another run) |
| `make power-estimate` | the enable activity of every holding register group on release 1.2's RTL at the workload (`make enable-activity`) and the estimated saving of gating each, against a released layout's breakdown |
| `make compare-units` | each gated unit against its release 1.2 RTL brought to the current function by a patch under `tests/cases/`, cycle for cycle on random inputs (`make compare-units-case`: the planted fault) |
| `make releases` | rebuilds releases 1.0 to 1.6, each in a clone of its own commit under `build/releases/`, builds the layouts that its checksum file names and compares each (1.0 to 1.5 in 41 minutes at 8 threads, run `releases-1.6`; record "Released layouts rebuilt"); `RELEASE_MODE=signoff` runs each commit's own `make signoff` instead |
| `make drc-extra`, `make antenna-strict` | the kit's extra DRC rules (about an hour alone) and its antenna deck made stricter (20 to 41 minutes) on the GDS, each a run of its own |
| `make signoff-group ONLY=timing` | some groups of the sign-off, into a folder of their own |
| `make pin-table RUN=name` | the pin table of the integration notes, from the final DEF |

Stages redo only when the content of their inputs changes. From an empty `build/`, `make signoff`
of release 1.7 took 1 h 35 min at 8 threads to both grades' own checks (run `release-1.7`, 07:09 to
08:44), and the 133 MHz grade's `signoff run --release` was run again after its recorded figures
were renewed (26 min). The layout of one grade takes
about 7 minutes and its `signoff run` about 35. The LEF and both Liberty files of each grade's
hand-off are also committed in `handoff/`, and the sign-off checks that they equal the views just
built.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own, with the clocks and the core period in their own file and the 133 MHz grade's period in `bnd133_grade.sdc` |
| `flow/` | technology set-up, floorplan, power grid, placement, scan stitching, clock tree, routing, routed repair, spare cells, fill, GDS and hand-off stages, with their settings by stage, and the pictures; release 1.6's metal-only change, which runs at its own commit |
| `eco/` | release 1.6's patches of the RTL, model and bench, the change's derived plan and the list of used spares of each grade (generated); they run at release 1.6's commit |
| `tools/` | everything that names the tools: make include, synthesis script, router hooks, equivalence and simulation scripts |
| `scripts/` | the project's own checks and reports: release files, floorplan and bus order, TopMetal2, scan shift and four-state simulations, clock trees and their structure, worst paths, margins, gate enable slack, power breakdown and estimate, unit comparison, reset domains, spare clusters and their map, cell origin, hand-off read-back, pin table, view comparison, arc tables, release rebuilds, the stricter antenna deck; release 1.6's derivation of a metal-only change, its netlist proof and changed paths, the layer-by-layer GDS comparison |
| `tests/activity/` | the probe that counts the loads of every holding register group in simulation |
| `handoff/` | the committed abstract and timing views of each release: `bnd.*` and `bnd133.*` (with `bnd133_*`) for release 1.7, `bnd-1.6.*` and `bnd133-1.6.*`, `bnd-1.5.*` and `bnd133-1.5.*`, `bnd-1.4.*` and `bnd133-1.4.*`, `bnd-1.2.*`, `bnd133-1.3.*`, `bnd-1.1.*` and `bnd-1.0.*` for the others |
| `signoff/` | the sign-off configuration and its shared part (macros, modes, scan, crossings, port budgets), the generated IR landing points, the specification's locked limits of both configurations |
| `doc/` | specification, interface, design review, integration notes with the generated pin table, bank note, releases, pictures |
| `runs/` | run table and records |
| `tests/cases/`, `tests/faults/` | inputs that the project's checks are shown failing on, and the faults that the sign-off plants |
