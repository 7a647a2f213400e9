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
| Function | every bench run passes | 12 of 12 runs pass | `signoff --only lock,design,bench,coverage,mutants`, commit of this README |
| Throughput | samples per cycle >= 0.7 x lanes + 0.3 (1.7 with 2 lanes) | 1.8079 with 2 lanes | bench `+test=workload` |
| Coverage | 90% lines and branches | passes | same sign-off run |
| Mutants | 26 of 30, 14 of 20 control | passes | same sign-off run |
| Cells | nearest 38,000 decides the lane count | see runs/synthesis_lane_count.rst | synthesis |
| Outline | about twice as wide as tall, 46% starting utilization | 2,744.36 x 1,283.84 um core, 45.84%, aspect 2.138 | runs/placement_timing.rst |
| Setup at placement | WNS no worse than -0.63 ns at ss_100C_1v60 | -0.376 ns | runs/placement_timing.rst |
| Recurrence slack | at least 1.0 ns in A0 | -0.38 ns (lane A) before the compare rework | runs/placement_timing.rst |
| Setup and hold at sign-off | no negative slack, every mode and corner | not yet measured | |
| Static IR drop | 3% per rail | not yet measured | |
| DRC and LVS | clean | not yet measured | |
| Spares | about 3% of cell area, 100 um coverage | see runs/ | dft stage |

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
