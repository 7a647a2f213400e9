# Weser-VR

Weser-VR is the volume renderer block of a portable 3D ultrasound SoC. It
renders maximum, minimum, average and inverted-intensity projections of 16x16-pixel
tiles from bricks of 16x16x16 voxels on two sample lanes, with eight voxel-bank
SRAMs and two ray-state SRAMs, in sky130hd at 80 MHz. Voxels arrive on a 64-bit
AXI4-Stream (west edge), pixels leave on a 64-bit AXI4-Stream (east edge), and a
32-bit AXI4-Lite port on a 40 MHz divided clock sets the view (north edge).

![placed block](runs/place.png)

The block is **not signed off**. The table gives each target against the latest
measured figure, with the run that made it. SRAM timing and power rest on the
kit's typical-only SRAM views and are estimates.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Function | every bench run passes | 12 of 12 runs pass | `make ci`, commit e58051f |
| Throughput | samples per cycle >= 0.7 x lanes + 0.3 (1.7 with 2 lanes) | 1.8079 with 2 lanes | bench `+test=workload` |
| Coverage | 90% of lines and branches | passes | `make ci` |
| Mutants | 26 of 30, 14 of 20 in control | passes | `make ci` |
| Lane count | the count nearest 38,000 cells | 2 lanes: 39,422 cells (1 lane 28,912), area mapping | runs/synthesis_lane_count.rst |
| Outline | about twice as wide as tall, 46% starting utilization | core 2,744.36 x 1,283.84 um, 45.86%, aspect 2.138 | first routed run, floorplan |
| Setup at placement | WNS no worse than -0.63 ns at ss_100C_1v60 | +0.556 ns | first routed run, place |
| Recurrence slack | at least 1.0 ns in A0 | 0.556 ns (lane A), 0.943 ns (lane B) at placement | first routed run, place |
| Setup and hold after the tree | no negative slack | +0.119 ns setup (ss), +0.121 ns hold (ff), estimated parasitics | runs/clock_tree.rst |
| SRAM clock lead | at most 0.5 ns over the capture registers | 0.098 ns | runs/clock_tree.rst |
| Global route | no overflow | 0 overflow | runs/global_route.rst |
| Spares | about 3% of cell area, a cluster within 100 um | 3.48% at the scan stage, farthest point 92.6 um (4.60% in the first routed run) | runs/own_checks.rst |
| Scan | 8 chains, chain 7 the `axil_clk` registers alone | 7 x 1,159 to 1,160 and 1 x 104 flops; 0011 flush passes | runs/own_checks.rst, commit 6e84d85 |
| Detailed routing | no violation | first routed run stopped in its optimization passes (44,327 violations after the first) | runs/global_route.rst |
| Sign-off timing, IR drop, DRC, LVS | SIGNOFF PASS | not yet run | |

What is closed: function, throughput, coverage and mutants on the RTL, the
outline, placement timing, the clock tree and SRAM clocking, global routing
without overflow, and scan stitching. What is open: the recurrence margin,
the spare share, detailed routing, and the whole sign-off run with timing on
extracted parasitics, IR drop, DRC, LVS and the metal-only revision B0.
Open items stand in `signoff/pending` with their figures.

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs the model's
self-checks, `signoff run signoff/weser_vr.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with the floorplan check and `signoff run --early`,
and a four-state gate-level simulation. It needs the machine's `signoff`
command, which is the project's sign-off tool, together with OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog and
KLayout, and the sky130A PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | synthesis (ORFS), then the project's own stages |
| `make dft`, `cts`, `route`, `gds` | scan chains and spares, clock trees, routing, streamed GDS |
| `make signoff` | every stage to GDS, the whole `signoff` run and the own scripts |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make four-state`, `scan-flush`, `sram-skew` | the own checks listed below |

Each stage writes its database and SDC under `build/weser_vr/`. A failing
stage writes `<stage>-failed.odb` and `.sdc` instead, as the flow commit
"flow: write <step>-failed.odb/.sdc when any step fails" does. A stage is
rerun when the content of its inputs changes.

## Checks of the project's own

`signoff` makes every sign-off check. The project's own scripts cover the rest.

| Script | Checks |
|---|---|
| `scripts/check_floorplan.tcl` | utilization, aspect, macro places and orientations, keep-outs, pin edges, routing layers, scan flops, capture registers near `dout` |
| `scripts/four_state.sh` | no control output is unknown after reset, gate level in Icarus |
| `scripts/scan_flush.sh` | a 0011 flush through all 8 chains, gate level in Icarus |
| `scripts/sram_capture_skew.tcl` | each SRAM clock pin leads its capture registers by at most 0.5 ns |

The design has one level, so flat timing across a hierarchy does not apply.

## Documents

- doc/specification.rst: the plan, with the floorplan and clocking
- doc/interface.rst: ports, registers, formats, resets and the outcome of colliding requests
- doc/design_review.rst: the plan review and the test or run for each finding
- runs/README.rst: the runs table and the record of each run
