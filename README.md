# Weser-VR

Weser-VR is the volume renderer block of a portable 3D ultrasound SoC. It
renders maximum, minimum, average and inverted-intensity projections of 16x16-pixel
tiles from bricks of 16x16x16 voxels on two sample lanes, with eight voxel-bank
SRAMs and two ray-state SRAMs, in sky130hd at 80 MHz. Voxels arrive on a 64-bit
AXI4-Stream (west edge), pixels leave on a 64-bit AXI4-Stream (east edge), and a
32-bit AXI4-Lite port on a 40 MHz divided clock sets the view (north edge).

![routed block](runs/route.png)

The block is **not signed off**. The whole sign-off run on the route stage's
database of the third routed run (`runs/third_routed_run.rst`) passes taps,
LVS, setup and hold at every corner, clock-pin slew, routing and DRC; antenna
(515 nets), electrical (1,108 slew pins) and one port register's skew stay
open, and the netlist checks stopped on a cell and a wire of one name, which
flow/final.tcl now renames. The eco stage that repairs the rest had not
finished its detailed route. Each miss stands in `signoff/pending`. SRAM
timing, power and IR drop rest on the kit's typical-only SRAM views and are
estimates. Revision B0's function side passes (`make b0-function`); its
metal ECO has not been run on the new database.

**RTL freeze** is declared at commit c7378fa. Measured outline: die 2,764.60 x
1,305.60 um (core 2,744.36 x 1,283.84 um), starting utilization 45.93%, aspect
2.138. Later RTL changes need a reason from a report, a review or a failing
test.

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Function | every bench run passes | 10 of 10 runs, and the 11 probe runs of `scripts/internal_checks.sh` | `make ci`, commit 0f9b4a6 |
| Throughput | samples per cycle >= 0.7 x lanes + 0.3 (1.7 with 2 lanes) | 1.7646 with 2 lanes, over three brick periods | bench `+test=workload`, runs/bench_and_mutants.rst |
| Coverage | 90% of lines and branches | 99.76% of lines, 99.40% of branches | sign-off run, second routed run |
| Mutants | 26 of 30, 14 of 20 in control | 27 of 30, 18 of 20; 5 survivors that no port shows | runs/bench_and_mutants.rst |
| Size | planned size stated by measured counts | 39,768 cells (area mapping), 59,733 cells and 453,300 um2 (implementation) | runs/synthesis_lane_count.rst |
| Outline | about twice as wide as tall, 46% starting utilization | core 2,744.36 x 1,283.84 um, 45.93%, aspect 2.138 | second routed run, floorplan |
| Recurrence slack | at least 1.0 ns in A0 | 0.622 ns (lane A), 1.101 ns (lane B) on extracted routes | `make recurrence`, third routed run, route stage |
| Global route | no overflow | 0 overflow | second routed run, runs/macro_pin_alignment.rst |
| Detailed routing | no violation | 0 router violations; sign-off routing check passes | second routed run |
| Setup, func | no negative slack at ss_100C_1v60 | passes | sign-off, third routed run, route stage |
| Hold, func and shift | no negative slack at ss, tt, ff | passes (+0.018 ns) | sign-off, third routed run, route stage |
| Clocks | pin slew 150 ps at tt, port registers within 0.5 ns | slew passes; 0.757 ns (1 of 313 port registers) | sign-off, third routed run, route stage |
| SRAM clock lead | at most 0.5 ns over the capture registers | 0.489 ns worst of 18 ports | `make sram-skew`, third routed run, route stage |
| Utilization | 46% starting | 53.6% of the core less macros and halos after routing (sign-off: 80.1% with the macros) | `make targets`, second routed run |
| Spares | about 3% of cell area, a cluster within 100 um | 3.31%, farthest point 93.6 um | `make targets`, second routed run |
| Scan | 8 chains, chain 7 the `axil_clk` registers alone | 7 x 1,136 to 1,137 and 1 x 104 flops; 0011 flush passes on the routed netlist | `make scan-flush`, second routed run |
| Static IR drop | at most 3% on each rail | 0.04% (0.713 mV), estimate | sign-off, second routed run |
| Power | with 3 mW a bank, 2 mW a ray-state macro | 119.9 mW, of which 61.1 mW in the macros, estimate | sign-off, second routed run |
| DRC | no violation | passes | sign-off, second routed run |
| LVS | match | passes | sign-off, third routed run, route stage |
| Antennas | none | 515 nets | sign-off, third routed run, route stage |

What is closed: function, throughput, coverage and mutants, the outline,
global and detailed routing, DRC, IR drop, scan and spares. What is open:
the eco repairs after routing (setup, hold, slew and antennas), taps in
short rows on a routed database, the clock tree's slew and port-register
skew, the SRAM capture lead of one ray-state port, the recurrence margin and
the metal-only revision B0.

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs the model's
self-checks, `signoff run signoff/weser_vr.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with the floorplan check and `signoff run --early`,
a four-state gate-level simulation and the internal checks. It needs the machine's `signoff`
command, which is the project's sign-off tool, together with OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog and
KLayout, and the sky130A PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make synth`, `floorplan`, `place` | synthesis (ORFS), then the project's own stages |
| `make dft`, `cts`, `route`, `eco`, `gds` | scan chains and spares, clock trees, routing, repairs on the extracted routes, streamed GDS |
| `make gds` | by default the eco stage's database; `FINAL_STAGE=finish` takes the routes with fill and supply connections only |
| `make signoff` | every stage to GDS, the whole `signoff` run and the own scripts |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make four-state`, `scan-flush`, `sram-skew`, `targets`, `internal-checks` | the own checks listed below |
| `make b0-rtl`, `b0-synth`, `b0-function` | revision B0: the patched copy of the RTL, its synthesis, and its bench, coverage and mutants in `signoff` |
| `make handoff` | A0's views for the SoC integrator in `build/weser_vr/handoff/`: GDS, abstract LEF, netlist with and without supply pins, Liberty models at ss, tt and ff, SPEF at each corner, the func and shift SDCs, and the spare-cell map |
| `make handoff-b0` | the same views for B0 from `build/weser_vr_b0` |
| `make handoff-figures` | the table rows of `doc/integration.rst` for the current database |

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
| `scripts/targets.tcl` | outline and aspect, utilization, spare share and coverage, insertion delay and skew of each clock |
| `scripts/internal_checks.sh` | the bench with probes bound inside the design: scoreboard ownership, requests performed only when issued, performance counters, B0 rounding |

The design has one level, so flat timing across a hierarchy does not apply.

## Documents

- doc/specification.rst: the plan, with the floorplan and clocking
- doc/interface.rst: ports, registers, formats, resets and the outcome of colliding requests
- doc/design_review.rst: the plan review and the test or run for each finding
- doc/integration.rst: views, pins, clocks, port budgets, resets, supply, scan and spares for the SoC integrator
- runs/README.rst: the runs table and the record of each run
