# accentor-bnd

`bnd` is the upstream burst-noise detector with code erasure of a 24-channel cable headend burst
receiver. It sits between the S-CDMA/ATDMA demodulator and the trellis and Reed-Solomon decoders,
finds spreading intervals and minislots hit by burst noise, and tells the decoders which symbols
and bytes to erase. It is one flat block on IHP SG13G2: two lanes of 12 channels and eight
two-port 512x32 SRAMs for the minislot maps, about 67,000 cells as routed. It ships in two grades
from the same RTL, in the same slot of the chip, with `clk_core` at 115 MHz (8.695 ns) and at
133 MHz (7.5 ns). Release 1.6 is the current release of both: release 1.5's layout, with 85
clusters of spare cells, changed in the metal and via layers alone so that a read request for a
channel 24 to 31 is answered as a bad request instead of being left unanswered.

![Routed layout of release 1.6 at 115 MHz](doc/layout_1.6.png)

The routed layout at 115 MHz, drawn by `flow/final_image.tcl` from the final DEF of run `eco2-1`,
whose final DEF run `release-1.6` rebuilt. The change's wires and spares are drawn in
`doc/eco2_1.6.png` and `doc/eco2_1.6_bnd133.png`, the spare clusters in `doc/spares_1.5.png`.

## Targets and results

Both result columns are from run `release-1.6`, in a clean clone of the release commit with an
empty `build/`: it built release 1.5 of both grades to their released checksums, made the change to
the final DEFs of run `eco2-1`, and signed off both ECO configurations with `signoff run --release`
and every own check, one sign-off at a time (record "Release 1.6 sign-off", which says how the
133 MHz grade's steps were started). Other runs are named where they gave a figure. Each grade is
held to the same limits as in release 1.5 (`signoff/bnd_eco2.limits.toml`,
`signoff/bnd133_eco2.limits.toml`).

| Target | Specification | Release 1.6, 115 MHz | Release 1.6, 133 MHz |
|---|---|---|---|
| Verdict | `SIGNOFF PASS` with `--release` | `SIGNOFF PASS bnd_eco2: 33 passed` | `SIGNOFF PASS bnd133_eco2: 33 passed` |
| Function | a read request for a channel 24 to 31 refused and answered as a bad request of what 3, or dropped and counted (interface specification, section "Release 1.6") | bench passes at 8.695 ns, and fails on release 1.5's RTL (4 of 12 runs) | passes at 7.5 ns, and fails on release 1.5's RTL |
| Metal-only (`frozen`, `make mask-layers`) | no cell added, moved, resized or removed, fill untouched, changes in Metal1 to Metal5 and Via1 to Via4 only | frozen 6 of 6 against release 1.5's final DEF (`9c3a5b1a...`): 0 added, moved, resized or removed; 9 layers differ, all of them Metal1 to Metal5 and Via1 to Via4; 13 nets routed again | 0 added, moved, resized or removed against `4fb0b3e1...`; the same 9 layers; 16 nets routed again |
| Spares (`make spare-clusters`) | at most 24 used; every design cell within 200 um of an unused spare of each kind | 4 used (2 `inv_1`, 2 `nand2_1`) in `spare_r5_c5` and `spare_r6_c5`; worst reach 187.9 um (`sdfrbpq`) | 5 used (3 `inv_1`, 2 `nand2_1`) in the same two clusters; worst reach 190.4 um (`xnor2`) |
| Equivalence | the changed netlist equal to the patched RTL's synthesis | `equiv` 6 of 6; the plan alone proved before layout (`make eco2-proof`) | the same |
| Power at the sign-off workload, typical corner | at most 63.3 mW at 115 MHz and 72.9 mW at 133 MHz | 62.957 mW (1.5: 62.956) | 72.810 mW (1.5: 72.808) |
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns setup uncertainty | 8.695 ns or 7.5 ns; setup slack >= 0 | +1.410 ns (1.5: +1.410) | +0.315 ns (1.5: +0.315) |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.174 ns slow, +0.076 ns fast | +0.113 ns slow, +0.061 ns fast |
| Changed paths: the read queue entries, count, dropped counter and entry gates (`make eco2-paths`, flow extraction, slow setup) | >= 0 | entries +4.305 ns (1.5: +5.430), count +3.486, dropped +2.564, gates +3.462 (all as 1.5) | entries +3.271 (1.5: +4.089), count +3.012 (+2.838), dropped +1.715 (+1.714), gates +2.560 (+2.387) |
| Clock gate enables, setup and hold at each gate (`make gate-slack`) | >= 0 | 508 gates, worst +1.589 ns setup, +0.220 ns hold | worst +0.838 ns setup, +0.232 ns hold |
| SRAM one-cycle read and bank reads (`make macro-cycle`, `make margins`) | must fit; >= 0 | 6.928 against 8.435 ns; read +1.650 ns, `B_DIN` hold +0.095 ns | 6.921 against 7.240 ns; read +0.549 ns with the bank clock lead, `B_DIN` hold +0.061 ns |
| MAC clock, scan shift, port budgets | 62.5 MHz asynchronous; 25 MHz shift, both modes timed; demod in 3.5 ns, erase out 3.9 ns, MAC and status 8.0 ns | crossings check passes; shift hold +0.076 ns, 19 shift simulations pass; budgets met | the same checks pass |
| Throughput and latencies | >= 230 M codes/s (266.6 at 133 MHz); flag <= 10, RS <= 12 cycles | 230.02; 9 and 10, cycle-exact against the model | 266.67; 9 and 10 |
| Slot, outline, pins, layers | release 1.2's slot; nothing on TopMetal2 | LEF byte for byte release 1.5's; all 280 pins (`make slot-check`); TopMetal2 check: no shape | the same |
| Static IR drop | <= 3% per rail | 0.21% (2.49 mV) | 0.17% (2.03 mV) |
| Scan | six chains of the design's own flops balanced within 10% | release 1.5's chains and SCANDEF; 2,769 to 2,770 flops | the same |
| DRC and LVS | clean, no waiver | 0 markers; LVS 10 of 10; extra rules: not run to a verdict (below); stricter antenna deck: 0 markers (run `antenna-strict-1.6`) | 0 markers; LVS 10 of 10; extra rules: not run to a verdict (below); stricter antenna deck: 0 markers (run `antenna-strict-1.6-bnd133`) |
| Coverage and mutants | 90% lines and branches; 26 of 30, 14 of 20 in control | 100% lines, 97.81% branches (1.5: 97.79%); 29 of 30, 20 of 20 | the same |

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

The mainline builds both grades of release 1.5 and, on them, release 1.6 (`CONFIG=bnd_eco2` and
`CONFIG=bnd133_eco2`), whose RTL, model and bench changes are patches under `eco/` applied to a
copy in the build. What each release changed and why, its figures and records, its layout
pictures, the placed cells by unit and the RTL freeze are in
[Releases of the bnd block](doc/releases.rst). The integration notes compare the ports of every
release and give release 1.6's changed function, spares and mask layers.

## Open items

Figures of release 1.6 are from run `release-1.6` (records "Release 1.6: metal-only change" and
"Release 1.6 sign-off"), those of release 1.5 from run `release-1.5`, those of release 1.4 from run
`release-1.4` or from runs `gated-2`, whose final DEFs it rebuilt, and those of releases 1.2 and 1.3
from run `release-1.3`, unless another run is named.

- The kit's extra DRC rules have no verdict on release 1.6's GDS. Both runs were started beside the
  sign-off of run `eco2-2`, not alone as asked, and the memory watchdog stopped them when the
  machine's memory fell below 3 GB; there was no time for a run alone before landing (record "Extra
  DRC rules"). The stricter antenna deck gave 0 markers on both GDS (runs `antenna-strict-1.6` and
  `antenna-strict-1.6-bnd133`), but it too ran beside that sign-off.
- The extra DRC rules on release 1.5's 133 MHz GDS ended with 0 markers of 862 rules (run
  `drc-extra-1.5-bnd133-2`, 3 h 1 min), but not alone: the release 1.6 work and, for its last hour,
  the sign-off of run `eco2-2` ran beside it.
- A spare flop's place in the clock leaves (design review, SP-4) is still untested, because release
  1.6 needs no register.
- In run `release-1.6` the 133 MHz grade's own checks had not finished when release 1.6 was landed
  (its `signoff run --release` had passed); they all passed on the same final DEF in run `eco2-2`.
  The 115 MHz grade's passed in both runs.
- The derivation finds a change only from existing nets and at most two spares a fix, and only with
  inverters, `nand2`, `nor2`, `a22oi` and flops, the kinds that a cluster holds two or more of. A
  change that needs a `mux2`, `xor2` or a buffer of the mix can take it only from a cluster whose
  reach another cluster's spare of that kind covers; the stage does not yet look for that.
- The equivalence tool lists at most 100 registers and one gate that differ (101 points); two more
  (`dropped_q[5]`, `dropped_q[6]`) differ in the derivation's simulation, which covers every
  point, and the netlist proof and the sign-off's equivalence pass on the result.
- At 133 MHz the read decode takes an inverter, since that netlist has no net equal to "queue not
  empty"; two groups share cluster `spare_r5_c5`, which keeps one inverter and one `nand2`.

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
- Release 1.6 meets its power goals by 0.34 mW at 115 MHz and 0.09 mW at 133 MHz. The runs repeat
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
- Where the band is full, a cluster's cells spread up to 70 um in x and 57 um in y. Every design
  cell still lies within 183 um of a cluster's centre, but the nearest spare of a kind can lie
  farther from a change than the cluster's position.

## Building and testing

The synthesis, place-and-route, simulation and equivalence tools, their versions and the steps
each runs are listed in [tools/README.rst](tools/README.rst). The sign-off command `signoff` is the
project's sign-off. OpenROAD (pictures, clock and path reports, view read-back), KLayout (GDS
merge, the stricter antenna deck), Verilator and the IHP SG13G2 kit in `$PDK_ROOT` are needed as
well, all on the `chip` machine. Make `build/` a link to a folder with room (about 6 GB, and 20 GB
more for `make releases`), or let the build create it.

| Command | What it does |
|---|---|
| `make ci` | the test command (about 20 minutes alone, 41 beside a sign-off): sign-off function checks (lock, design, bench, coverage, mutants) of release 1.5 in both grades, the release 1.6 bench at 8.695 and 7.5 ns, the saturation run of both grades, synthesis through global placement with the floorplan, scan and release checks, equivalence of the placed netlist with the RTL, early sign-off of the placed DEF |
| `make gds handoff` | the whole flow of release 1.5's 115 MHz grade to a filled GDS and the hand-off in `build/handoff/` (GDS, LEF, Liberty at slow and fast, netlist, SPEF at both corners, SDC of both modes, SCANDEF, and a README that lists them with the commit and run); with `CONFIG=bnd133` the same for the 133 MHz grade in `build/bnd133/`; with `CONFIG=bnd_eco2` or `CONFIG=bnd133_eco2` release 1.6 of the grade, on release 1.5's final database, in `build/bnd_eco2/` or `build/bnd133_eco2/`; `make` builds release 1.6 of both |
| `make signoff` | rebuilds what changed and signs off release 1.6 in both grades: first `make eco2-base` of each (release 1.5's final DEF against `runs/release-1.5-def.sha256`), then for `signoff/bnd_eco2.toml` and `signoff/bnd133_eco2.toml` in turn `signoff run --release` into the configuration's own folder and the project's own checks (the base, the change derived again and proved on the netlist, the list of used spares, the release 1.6 bench failing on release 1.5's RTL and on a planted fault, release files, floorplan, TopMetal2, scan shift, four-state, clock trees, worst paths, hand-off read-back, the saturation run, the macro cycle check and its failing case, the slot check, the arc tables' staleness, margins and their failing case, gate enable slack, power breakdown, clock tree structure, the spare cluster check with the used spares and its planted faults, and the mask layers against release 1.5's GDS); it fails if either fails. `CONFIG=bnd` or `CONFIG=bnd133` signs off release 1.5 of one grade with its own checks of release 1.5 |
| `make eco2-plan`, `make eco2-proof` | release 1.5's final netlist against the patched synthesis, and the smallest change derived from the points that differ, written to `eco/eco2_<grade>.plan`; the plan applied to the netlist alone and proved against the patched synthesis (`CONFIG=bnd_eco2` or `bnd133_eco2`) |
| `make eco2-paths` | worst setup and hold at the read queue entries, count, dropped counter and entry gates on release 1.5's and 1.6's layouts |
| `make mask-layers-table` | the layer-by-layer comparison of release 1.6's GDS with release 1.5's, written to `doc/mask_layers_1.6_<grade>.rst` (`make mask-layers` checks it) |
| `make spare-clusters` | every spare cluster of the final DEF listed and checked: complete, inputs tied within the cluster at 8 loads a tie net at most, outputs open, no spare flop clocked or in a chain, every design cell within 200 um of a complete cluster and of an unused spare of each kind; for release 1.6 each used spare wired as its list says and no cluster without a spare of a kind (`make spare-clusters-case`: sixteen planted faults) |
| `make spare-start-check` | the routed database before the spare stage against release 1.4's checksum, and finished without spares to release 1.4's final DEF |
| `make spare-map` | the spare map of the integration notes (`doc/spare_map.rst`) from both grades' release 1.6 DEFs, with the used spares |
| `make margins` | bank input hold, bank clock lead, worst setup endpoints by class, one-cycle loops and bank reads, on the routed layout with the sign-off's parasitics |
| `make gate-slack` | setup and hold of every clock gate's enable at both corners, on the sign-off's parasitics |
| `make power-report` | the sign-off's power by class and unit (`POWER_DIR` and `POWER_NETLIST` can name another run) |
| `make power-estimate` | the enable activity of every holding register group on release 1.2's RTL at the workload (`make enable-activity`) and the estimated saving of gating each, against a released layout's breakdown |
| `make compare-units` | each gated unit against its release 1.2 RTL, cycle for cycle on random inputs (`make compare-units-case`: the planted fault) |
| `make releases` | rebuilds releases 1.0 to 1.5, each in a clone of its own commit under `build/releases/`, builds the layouts that its checksum file names and compares each (41 minutes at 8 threads, run `releases-1.6`; record "Released layouts rebuilt"); `RELEASE_MODE=signoff` runs each commit's own `make signoff` instead |
| `make drc-extra`, `make antenna-strict` | the kit's extra DRC rules (about an hour alone, 3.1 hours beside the release sign-off in run `drc-extra-1.5`) and its antenna deck made stricter (20 to 41 minutes) on the GDS, each a run of its own |
| `make signoff-group ONLY=timing` | some groups of the sign-off, into a folder of their own |
| `make pin-table RUN=name` | the pin table of the integration notes, from the final DEF |

Stages redo only when the content of their inputs changes. From an empty `build/`, `make signoff`
of release 1.6 took 1 h 27 min at 8 threads to the second grade's verdict (run `release-1.6`, 20:36 to 22:03). The LEF and
both Liberty files of each grade's hand-off are also committed in `handoff/`, and the sign-off
checks that they equal the views just built.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own, with the clocks and the core period in their own file and the 133 MHz grade's period in `bnd133_grade.sdc` |
| `flow/` | technology set-up, floorplan, power grid, placement, scan stitching, clock tree, routing, routed repair, spare cells, fill, GDS and hand-off stages, release 1.6's metal-only change, with their settings by stage, and the pictures |
| `eco/` | release 1.6's patches of the RTL, model and bench, the change's derived plan and the list of used spares of each grade (generated) |
| `tools/` | everything that names the tools: make include, synthesis script, router hooks, equivalence and simulation scripts |
| `scripts/` | the project's own checks and reports: release files, floorplan and bus order, TopMetal2, scan shift and four-state simulations, clock trees and their structure, worst paths, margins, gate enable slack, power breakdown and estimate, unit comparison, spare clusters and their map, cell origin, hand-off read-back, pin table, view comparison, arc tables, release rebuilds, the stricter antenna deck, the derivation of a metal-only change, its netlist proof and changed paths, the layer-by-layer GDS comparison |
| `tests/activity/` | the probe that counts the loads of every holding register group in simulation |
| `handoff/` | the committed abstract and timing views of each release: `bnd.*` and `bnd133.*` (with `bnd133_*`) for release 1.6, `bnd-1.5.*` and `bnd133-1.5.*`, `bnd-1.4.*` and `bnd133-1.4.*`, `bnd-1.2.*`, `bnd133-1.3.*`, `bnd-1.1.*` and `bnd-1.0.*` for the others |
| `signoff/` | the sign-off configuration and its shared part (macros, modes, scan, crossings, port budgets), the generated IR landing points, the specification's locked limits of both configurations |
| `doc/` | specification, interface, design review, integration notes with the generated pin table, bank note, releases, pictures |
| `runs/` | run table and records |
| `tests/cases/`, `tests/faults/` | inputs that the project's checks are shown failing on, and the faults that the sign-off plants |
