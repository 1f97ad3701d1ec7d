# accentor-bnd

`bnd` is the upstream burst-noise detector with code erasure of a 24-channel
cable headend burst receiver. It sits between the S-CDMA/ATDMA demodulator and
the trellis and Reed-Solomon decoders, finds spreading intervals and minislots
hit by burst noise, and tells the decoders which symbols and bytes to erase. It
is one flat block on IHP SG13G2 at 115 MHz: two lanes of 12 channels, eight
two-port 512x32 SRAMs for the minislot maps, and 68,224 cells as routed.

![Placed cells by unit](doc/units.png)

The picture shows every placed cell coloured by its unit, without wires or
fill, with the eight SRAMs as grey boxes: lane 0's banks along the north edge,
lane 1's along the south, the demodulator bus entering on the west and the
erasure stream leaving on the east. It is drawn from the routed DEF of run
`release-1.0` by `flow/unit_image.py`. Cells with flat names (synthesized
logic, and the buffers that the flow added) take the unit that holds most of
the cells they share nets with; the 7 that reach no unit are grey. The routed
layout, drawn by `flow/final_image.tcl`, is below.

![Routed layout](doc/layout.png)

## Release 1.1

Release 1.1 clears the counters on a counters read, and the counters now share
the reset of the read queue (interface specification, Read requests). It is an
ECO on the routed and filled database of release 1.0: `flow/eco1.tcl` finds
the counter flops, the read-queue flops and the reset trees by query, adds 55
logic cells, legalizes them in windows where it took fill out, refills the
windows and routes the touched nets again. No cell of release 1.0 moved, and
ports, pins, outline, clock trees and scan chains are unchanged. The RTL,
model and testbench changes are the patches under `eco/`, which make applies
to a copy in the build; the files of release 1.0 are untouched.

![Release 1.1 ECO cells](doc/eco1.png)

The picture shows the reader's area of the routed block: the 55 cells that the
ECO added in red, the fill put back in its windows in blue, and the cells of
release 1.0 in grey (their fill left out). It is drawn from the final DEF of
run `release-1.1` by `flow/eco_image.py`.

Release 1.1 is commit dcf7a32. From a clean checkout with an empty `build/`,
`make signoff` as run `release-1.1` gave `SIGNOFF PASS bnd: 32 passed` and
`SIGNOFF PASS bnd_eco1: 33 passed`, with every own check of both layouts
passing. The extra DRC rules found no marker on either GDS.

`make signoff` rebuilds release 1.0 from its own files, checks that its final
DEF has the released checksum, builds release 1.1 from it, and signs both off
with `signoff run --release` (configurations `signoff/bnd.toml` and
`signoff/bnd_eco1.toml`) and the project's own checks. The record "Release 1.1
ECO" in `runs/` gives the estimate, the cells with their places, the fill
windows, the frozen figures and the changed path.

Open or unchecked in release 1.1:

- The bench never brings the lost-word counter to saturation (65,535): the
  overload run loses about 0.03 words a cycle, so it would need some 2.6 million
  cycles. The refused-packet and dropped-read counters are read at and below
  saturation.
- A dropped read can't fall on a capture edge, since the read queue holds at
  most 3 entries at any capture edge, so that case is argued, not simulated.
- Mutants: the release draw gives 29 of 30 and 20 of 20. Two other draws of
  the patched copy, run to put mutants on the new logic, caught the
  capture-condition mutant, but left survivors in release 1.0 logic
  (configuration activation, the modulation clamp, the output-queue merge and
  the map read enable), and one draw scored 25 of 30, below the bar of 85%.
  Those gaps of the bench are not closed.
- The release 1.0 open items below still hold for 1.1, except those closed by
  this release: the extra DRC rules, the IR landing points and the fault
  entries.

## Release 1.0

Release 1.0 is commit 211bd14 and stays buildable: `make signoff` rebuilds its
database byte for byte (final DEF checksum in `runs/release-1.0-def.sha256`)
and signs it off again. From a clean checkout, run `release-1.0` gave
`SIGNOFF PASS bnd: 31 passed; not applicable: frozen, levels, faults`, with
every own check passing. The run record "Release sign-off" in `runs/` gives
its verdict, the worst paths and the clock trees. Since then its configuration
has gained the fault entries and the full list of IR landing points, and run
`release-1.1` gave `SIGNOFF PASS bnd: 32 passed` on the rebuilt database.

Open or unchecked in release 1.0:

- A MAC reset asserted within a setup window of a `clk_core` edge can leave
  the dropped-read and refused-packet counters half updated: they are on the
  core reset, while the decode of a dropped read comes from flops on the read
  queue's reset. Release 1.1 puts the counters on the queue's reset.
- The static IR drop assumes the chip's straps land on every second TopMetal1
  strap at y = 200 and 1,500 um. The chip team must confirm the landing points.
  (Release 1.0 was signed off with a list that stopped three straps short of
  the east end; the list now covers the whole width, and the drop is the same.)
- The kit's density rules are not run, since the block carries no metal fill
  of its own. The extra DRC rules, never run at release 1.0, have since run on
  its GDS with no marker (record "Extra DRC rules").
- The stricter antenna deck of the kit's KLayout rules was not run; the
  sign-off's antenna check passes.
- No capture-mode simulation, test patterns or fault coverage.
- Two mutants of 30 survive, both argued in the release record to change no
  output under the specification's reset rules: a lane's envelope `valid_4`
  without reset (it loads a reset register at every edge of the minimum
  reset), and the reader's answer header loaded while idle (overwritten before
  it is written out).
- The routing, routed-repair and fill scripts of release 1.0 call three of the
  router's own commands outside `tools/` (listed in `tools/README.rst`); they
  stay because those scripts are frozen with the release.

## Targets and results

Release 1.1 figures are from run `release-1.1`, release 1.0 figures from run
`release-1.0`, unless another run is named.

| Target | Specification | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns setup uncertainty | 115 MHz (8.695 ns), setup slack >= 0 | +0.837 ns | +0.882 ns |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.158 ns slow, +0.077 ns fast | +0.158 ns slow, +0.077 ns fast |
| MAC clock | 62.5 MHz, asynchronous | crossings check passes | crossings check passes |
| Scan shift | 25 MHz, both modes timed | shift setup +7.864 ns, hold +0.077 ns | the same |
| Port budgets | demod in 3.5 ns, erase out 3.9 ns, MAC and status 8.0 ns | met in `func` at both corners; port arcs within 2.4 ps of 1.0's | met; worst interface slack +0.077 ns (demodulator hold, fast) |
| Throughput | >= 230 M codes/s | 230.02 (bench, `workload`) | 230.02 |
| Interval flag latency | <= 10 cycles | 9 (cycle-exact against the model) | 9 |
| Minislot RS latency | <= 12 cycles | 10 (cycle-exact against the model) | 10 |
| Outline | frozen: die 2,992.80 x 1,674.54 um (<= 5,011,600 um2), 53% starting utilization at 1.80:1 | unchanged (frozen check: outline, pins, pin order, ports) | die 5,011,563 um2; 52.98% at the floorplan, ratio 1.800; 56.1% routed |
| Change of release 1.1 | its own goals: logic cells added <= 104, moved 0, removed 0, nets rerouted <= 250 | 55 added, 0 moved, 0 removed, 153 nets | n/a |
| Pin and macro placement | demod west, erasure east, control pins mid-north, rows of four R0 north and MX south | unchanged | floorplan check, 0 failed |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes; TopMetal2 check: no shape | the same |
| Static IR drop | <= 3% per rail | 0.27% (3.2 mV), landing points over the whole width | 0.27% |
| Withdrawn SRAM shape | absent from netlist, DEF, GDS, every hand-off file and the macro view lists | release check: absent | absent |
| Scan | six chains balanced within 10% | unchanged; the SCANDEF agrees with the netlist and the shift simulation | 2,769 to 2,770 flops |
| DRC and LVS | clean, no waiver | 0 markers, extra rules 0 markers; LVS 10 of 10 | 0 markers, extra rules 0 markers (run `drc-extra-1.0`); LVS 10 of 10 |
| Size | about 32,000 instances (estimate, corrected in the specification) | 52,937 cells synthesized from the patched RTL, 68,279 routed | 52,637 synthesized, 68,224 routed |
| Coverage | 90% lines and branches | 100% lines, 99.07% branches | 100%, 99.1% |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 | 29 of 30, 19 of 20 |
| Clock insertion (sign-off parasitics) | none stated; the chip balances to it | unchanged | `clk_core` 1.724 ns slow, 0.776 ns fast (mean); `clk_mac` 1.649 and 0.674 ns |
| Power (workload, typical) | none stated | 74.2 mW | 74.2 mW |

The flow added 17,514 cells to the synthesized netlist and removed 1,927; the
record "Where the flow's cells come from" in `runs/` breaks them down by
origin. Keeping the placer's repair passes out of the netlist took the routed
block from 70,562 to 68,224 cells.

## Building and testing

Required tools, all on the `chip` machine: the sign-off command `signoff`,
which is the project's sign-off; the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst);
OpenROAD (pictures, clock and path reports, view read-back), KLayout (GDS
merge), Verilator, and the IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link
to a folder with room (about 6 GB), or let the build create it.

| Command | What it does |
|---|---|
| `make ci` | the test command (9 minutes): sign-off function checks (lock, design, bench, coverage, mutants) of both releases, synthesis through global placement with the floorplan, scan and release checks, equivalence of the placed netlist with the RTL, early sign-off of the placed DEF |
| `make gds handoff` | the whole flow to a filled GDS and the hand-off in `build/handoff/` (GDS, LEF, Liberty at slow and fast, netlist, SPEF at both corners, SDC of both modes, SCANDEF, and a README that lists them with the commit and run) |
| `make signoff` | rebuilds what changed, checks that release 1.0's final DEF has its released checksum, and signs off both releases: `signoff run --release` on each configuration and the project's own checks on each layout (release files, floorplan, TopMetal2, scan shift, four-state, clock trees, worst paths, cell origin for 1.0, hand-off read-back) |
| `make eco1-synth eco1-gds eco1-handoff` | release 1.1: the patched copy and its synthesis, the ECO on release 1.0's database, its GDS and its hand-off in `build/eco1/handoff/` |
| `make drc-extra`, `make drc-extra-eco1` | the kit's extra DRC rules on each release's GDS, a run of its own (about an hour) |
| `make signoff-group ONLY=timing` | some groups of the sign-off, into a folder of their own |

Stages redo only when the content of their inputs changes. Both releases,
rebuilt and signed off with `make signoff` from an empty `build/`, took 53
minutes at 8 threads (run `release-1.1`, with the CI run of the same commit
beside it for its first 9 minutes).

The LEF and both Liberty files of the hand-off are also committed in
`handoff/`, and the sign-off checks that they equal the views just built.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | technology set-up, floorplan, power grid, placement, scan stitching, clock tree, routing, routed repair, fill, GDS and hand-off stages, the release 1.1 ECO, with their settings by stage, and the pictures |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence and simulation scripts |
| `scripts/` | the project's own checks and reports: release (withdrawn SRAM shape), floorplan and scan targets, TopMetal2, scan shift and four-state simulations, clock trees, worst paths, cell origin, hand-off read-back |
| `eco/` | release 1.1's patches of the RTL, model and testbench, and the script that describes the patched copy |
| `handoff/` | the committed abstract and timing views of both releases (`bnd*` for 1.0, `bnd-1.1*` for 1.1) |
| `signoff/` | sign-off configurations of both releases, what they share, the generated IR landing points, the specification's locked limits |
| `doc/` | specification, interface, design review, integration notes, bank note, pictures |
| `runs/` | run table and records |
| `tests/cases/`, `tests/faults/` | inputs that the project's checks are shown failing on, and the faults that the sign-off plants |

## RTL freeze

The RTL of release 1.0 is frozen at commit 762d9fe. A later RTL change needs a
reason from a report, a review or a failing test, recorded in `runs/`. None was
made for release 1.0. Release 1.1's change is the functional change of the
counters, reviewed as ER-1 to ER-4 in the design review, and it stands as a
patch under `eco/`, so the frozen files are not edited.
