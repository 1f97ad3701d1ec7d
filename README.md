# accentor-bnd

`bnd` is the upstream burst-noise detector with code erasure of a 24-channel
cable headend burst receiver. It sits between the S-CDMA/ATDMA demodulator and
the trellis and Reed-Solomon decoders, finds spreading intervals and minislots
hit by burst noise, and tells the decoders which symbols and bytes to erase. It
is one flat block on IHP SG13G2 at 115 MHz: two lanes of 12 channels, eight
two-port 512x32 SRAMs for the minislot maps, and 70,562 instances as routed.

![Routed layout](doc/layout.png)

The picture is drawn from the routed DEF by `flow/final_image.tcl`: lane 0's
banks along the north edge, lane 1's along the south, the demodulator bus
entering on the west and the erasure stream leaving on the east.

## Status

Signed off: `make signoff` at commit 762d9fe, the RTL freeze (run `signoff-2`
in [runs/](runs/README.rst)), gave `SIGNOFF PASS bnd: 29 passed`, and the
project's own checks passed. Run `signoff-3` at commit 1fa6791, with a stronger
reset test in the bench and the same layout, gave `SIGNOFF PASS bnd: 30 passed`,
its figures within 2% of the recorded ones. What was not checked: the kit's extra DRC rules (off for a
block of over 10,000 cells, as at a release) and its density rules (the block
carries no metal fill of its own); the IR drop assumes the chip's straps land on
every second TopMetal1 strap at y = 200 and 1,500 um. Nothing is pending.

## Targets and results

Figures are from run `signoff-2` at commit 762d9fe unless another run is named.

| Target | Specification | Measured |
|---|---|---|
| Core clock, slow corner 1.08 V 125 C, 5% OCV, 0.26 ns setup uncertainty | 115 MHz (8.695 ns), setup slack >= 0 | +1.033 ns |
| Hold, slow and fast corners, 50 ps uncertainty | >= 0 | +0.224 ns slow, +0.086 ns fast |
| MAC clock | 62.5 MHz, asynchronous | 16.0 ns, crossings check passes |
| Scan shift | 25 MHz, both modes timed | shift setup +7.770 ns, hold +0.086 ns |
| Port budgets | demod in 3.5 ns, erase out 3.9 ns, MAC and status 8.0 ns | met in `func` at both corners; port skew 82 ps |
| Throughput | >= 230 M codes/s | 230.02 (bench, `workload`) |
| Interval flag latency | <= 10 cycles | 9 (cycle-exact against the model) |
| Minislot RS latency | <= 12 cycles | 10 (cycle-exact against the model) |
| Outline | about 1.8:1, 53% starting utilization | 2,972.64 x 1,651.86 um core, 1.80:1, 53.0% at the floorplan, 56.5% routed |
| Pin and macro placement | demod west, erasure east, control pins mid-north, rows of four R0 north and MX south | floorplan check, 0 failed |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, nothing on TopMetal2 | routing check passes; TopMetal2 check: no shape |
| Static IR drop | <= 3% per rail | 0.27% (3.3 mV) |
| Withdrawn SRAM shape | absent from netlist, DEF and GDS | release check: absent from all six files |
| Lane context | < 1,000 bits per lane | 948 flops per lane |
| Scan | six chains balanced within 10% | 2,769 to 2,770 flops; shift simulation passes all six |
| DRC and LVS | clean, no waiver | 0 markers; LVS 10 of 10 |
| Size | about 32,000 instances (estimate) | 52,637 cells synthesized, 70,562 placed; the estimate is corrected in the specification |
| Coverage | 90% lines and branches | 99.8% lines, 98.7% branches |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 18 of 20 |
| Power (workload, typical) | none stated | 74.6 mW |

## Building and testing

Required tools, all on the `chip` machine: the sign-off command `signoff`,
which is the project's sign-off; the synthesis, place-and-route, simulation and
equivalence tools listed with their versions in [tools/README.rst](tools/README.rst);
OpenROAD (pictures), KLayout (GDS merge), Verilator, and the
IHP SG13G2 kit in `$PDK_ROOT`. Make `build/` a link to a folder with room
(about 5 GB), or let the build create it.

| Command | What it does |
|---|---|
| `make ci` | the test command: sign-off function checks (lock, design, bench, coverage, mutants), synthesis through global placement with the floorplan, scan and release checks, equivalence of the placed netlist with the RTL, early sign-off of the placed DEF |
| `make gds handoff` | the whole flow to a filled GDS and the hand-off views in `build/handoff/` (LEF, Liberty at slow and fast, netlist, SPEF, SDC, scan chains) |
| `make signoff` | rebuilds what changed, runs the whole sign-off and the project's own checks |
| `make signoff-group ONLY=timing` | some groups of the sign-off, into a folder of their own |

Stages redo only when the content of their inputs changes.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `model/` | the self-checking top-level testbench and the reference model |
| `constraints/` | SDC by mode (`func`, `shift`) and the flow's own |
| `flow/` | technology set-up, floorplan, power grid, placement, scan stitching, clock tree, routing, ECO, fill, GDS and hand-off stages, with their settings by stage |
| `tools/` | everything that names the tools: make include, synthesis script, equivalence script |
| `scripts/` | the project's own checks: release (withdrawn SRAM shape), floorplan and scan targets, TopMetal2, scan shift and four-state simulations |
| `signoff/` | sign-off configuration, the specification's locked limits, pending items |
| `doc/` | specification, interface, design review, integration notes, bank note |
| `runs/` | run table and records |
| `tests/cases/` | inputs that the project's checks are shown failing on |

## RTL freeze

The RTL is frozen at commit 762d9fe. A later RTL change needs a reason from a
report, a review or a failing test, recorded in `runs/`.
