# Weser-VR

Weser-VR is the volume renderer block of a portable 3D ultrasound SoC. It
renders maximum, minimum, average and inverted-intensity projections of 16x16-pixel
tiles from bricks of 16x16x16 voxels on two sample lanes, with eight voxel-bank
SRAMs and two ray-state SRAMs, in sky130hd at 80 MHz. Voxels arrive on a 64-bit
AXI4-Stream (west edge), pixels leave on a 64-bit AXI4-Stream (east edge), and a
32-bit AXI4-Lite port on a 40 MHz divided clock sets the view (north edge).

![routed block, A0 final database](runs/final.png)

**Neither revision is signed off.** Release 1.0 hands over both revisions
with the misses listed below and in `signoff/pending`.

- **A0**: the whole sign-off of the final database of the third routed run
  (route stage, one clock pin moved metal-only, fill; run record "Third routed run")
  passes 27 groups, among them DRC, LVS, routing, taps, setup and hold at
  every corner in both modes, clocks, power, IR drop, equivalence and gate
  simulation. Antenna (515 nets) and electrical (1,108 pins over the slew
  limit at ss, 14 over capacitance) stay open, and so does the own
  recurrence target (lane A 0.622 ns against 1.0 ns). The eco stage that
  was to repair slew and antennas rerouted the whole block and ended with
  5,016 routing violations (run record "Eco stage on the third routed run"), so the final stage is
  `finish`. A later repair stage on the routed database (1,950 diodes,
  85 buffers, 1,135 resized cells, 6,969 nets routed alone with every
  other net held) left 600 routing violations, and 506 when its nets took
  their guides from a global route of every net, most of them in one dense
  window of the stepper, and 221 (still falling when stopped for time) with
  that window's nets routed again too (run record "Repair stage on the
  routed database");
  it is not in the flow either.
- **B0**: the metal-only ECO on that database (run record "Revision B0") takes 6
  spare cells for the status bit and none for the rounding, and its netlist
  is equivalent to B0's RTL. Its sign-off passes 25 groups. It misses setup
  at ss by 1.220 ns on lane A's recurrence (lane B meets), leaves one met3
  short between two rerouted nets (routing and LVS), and its li1 differs
  from A0's in 8 slivers where moved mcon vias land (the own base-layer
  target), besides A0's antenna and electrical items.

SRAM timing, power and IR drop rest on the kit's typical-only SRAM views
and are estimates.

**RTL freeze** is declared at commit c7378fa. Measured outline: die 2,764.60 x
1,305.60 um (core 2,744.36 x 1,283.84 um), starting utilization 45.93%, aspect
2.138. Later RTL changes need a reason from a report, a review or a failing
test.

Figures of A0 come from its final database of the third routed run, signed
off at commit d775c2c (`runs/signoff.csv`); figures of B0 from the ECO on
that database, signed off at the same commit (`runs/signoff.csv`, rows `weser_vr_b0`).

| Target | Requirement | A0 | B0 | Run |
|---|---|---|---|---|
| Function | every bench run passes | 14 of 14 sign-off runs; 11 of 11 probe runs | 15 of 15 sign-off runs (B0 bench) | sign-off; `make internal-checks` |
| Throughput | samples per cycle >= 0.7 x lanes + 0.3 (1.7 with 2 lanes) | 1.7646 with 2 lanes | as A0 | bench `+test=workload` |
| Coverage | 90% of lines and branches | passes (99.76% / 99.40%) | passes | sign-off |
| Mutants | 26 of 30, 14 of 20 in control | passes (27 of 30, 18 of 20) | passes (28 of 30, 18 of 20) | sign-off |
| Size | planned size stated by measured counts | 39,768 cells (area mapping), 59,733 cells and 453,300 um2 (implementation) | 59,672 cells (implementation) | run record "First synthesis and the lane count"; B0 sign-off |
| Outline | about twice as wide as tall, 46% starting utilization | core 2,744.36 x 1,283.84 um, 45.93%, aspect 2.138 | the same outline (frozen) | floorplan; B0 sign-off `frozen` |
| Recurrence slack | at least 1.0 ns in A0 | 0.622 ns (lane A), 1.101 ns (lane B) | setup misses, see below | `make recurrence` |
| Setup, func | no negative slack at ss_100C_1v60 | passes (+0.054 ns) | -1.220 ns, lane A `load_start` to `accumulator[0]` (and -0.489 ns to `terminate_valid`) | sign-off `slack` |
| Hold, func and shift | no negative slack at ss, tt, ff | passes (+0.019 ns) | passes (+0.020 ns) | sign-off `slack` |
| Clocks | pin slew 150 ps at tt, port registers within 0.5 ns | passes (122.8 ps; 0.393 ns) | passes | sign-off `clocks` |
| SRAM clock lead | at most 0.5 ns over the capture registers | 0.491 ns worst of 18 ports | clock tree frozen from A0 | `make sram-skew` |
| Routing and DRC | no violation | pass | 1 met3 short (`registers/_0217_` and `bank[3].memory/net12432`) | sign-off `routing`, `drc` |
| LVS | match | passes | the short above | sign-off `lvs` |
| Antennas | none | 515 nets | 517 nets | sign-off `antenna` |
| Electrical | slew 0.75 ns, capacitance by Liberty | 1,108 slew pins and 14 capacitance pins at ss | 1,128 and 15 | sign-off `electrical` |
| Utilization | 46% starting | 55.0% of the core less macros and halos | as A0 | `make targets` |
| Spares | about 3% of cell area, a cluster within 100 um | 3.23%, farthest point 93.0 um | 6 of 2,132 wired | `make targets`, `make b0-spare-gates` |
| B0 gates a change | at most 30 | | rounding 0, status bit 6 | `make b0-spare-gates` |
| B0 layers below mcon | equal to A0's | | li1: 8 slivers differ; the other 12 layers equal | `make b0-base-layers` |
| Scan | 8 chains, chain 7 the `axil_clk` registers alone | 7 x 1,136 to 1,137 and 1 x 104 flops; 0011 flush passes | chains of A0 | `make scan-flush` |
| Static IR drop | at most 3% on each rail | 0.03% (0.55 mV), estimate | 0.03% (0.55 mV), estimate | sign-off `ir` |
| Power | with 3 mW a bank, 2 mW a ray-state macro | 127.5 mW, of which 61.1 mW in the macros, estimate | 127.4 mW, estimate | sign-off `power` |

What is closed in A0: function, throughput, coverage and mutants, the
outline, routing, DRC, LVS and taps, setup and hold, the clock tree's slew
and port-register skew, the SRAM capture lead, IR drop, power, scan and
spares, and the netlist checks (equivalence, gate simulation, structure,
crossings). What is open: antennas, slew and capacitance, the recurrence
margin of lane A, and in B0 its setup, the short and the li1 slivers.
The flow since this release: placement and the clock-tree stage now
repeat from session to session (run record "Placement that repeats"), and
the final stage is the timing ECO's third pass (`make timing-eco3`). The
first pass (`make timing-eco`) puts an antenna diode beside each gate pin
over the ratio where a free site lies near it, sizes for setup on the
rehang stage's extracted routes and routes the changed nets alone. The
second (`make timing-eco2`) puts a buffer in front of each SRAM input and
each cell input that a diode cannot bring under the ratio, more diodes
where one reaches the limit (under the violating wire where no site near
the gate is free), and sizes again; the third sizes again on the second's
extracted routes, which time the new nets. The rehang stage also hangs
each lane's `load_start` on the clock leaf of its worst recurrence
endpoint where the timer shows a gain. `make signoff` from a clean
checkout (run record "Sign-off from a clean checkout", last section: the
route stage from a clone of e57e34a at 8 threads, the same database as
the clean checkout of b2767ef, SHA-256 e76da15d70fb296d..., then the same
clone at 56b466a at 14 threads) gives for A0 SIGNOFF OPEN with 27 groups
passing, setup +0.122 ns at ss and hold +0.080 ns at ff, and two open
rows: antennas (95 nets, from 217 after the first pass and 529 before it)
and slew (1,240 pins at ss, worst 1.705 ns). Each lane's recurrence meets
1.0 ns on the final extracted routes (lane A 1.024 ns, lane B 1.111 ns),
and the SRAM capture lead (0.496 ns), targets, scan flush, four-state and
internal checks pass. The final database (SHA-256 12fcdb4bb611b304...)
equals that of the scratch run s6 at 7 threads (run record "Antennas
beyond a diode, and slew by sizing, on the detailed routes"). Sizing the
slew violators' drivers on the detailed routes left the router thousands
of violations, and slew margins in the route stage's repair left global
routing with overflow or with millimetre detours at the north edge, so
slew stays open. B0 on that database gives SIGNOFF OPEN with 27 groups
passing: routing, DRC and LVS pass, since the met2 spacing that its ECO's
route leaves in the bank[2]/bank[3] channel mouth is now routed again in
a session of its own (`eco/b0_clean.tcl`, part of `make b0-eco`), and
record passes with B0's slack figures renewed (`--only slack --record`);
open are antennas (96 nets), slew (1,267 pins) and setup at ss (-0.899 ns
on lane A's recurrence). Its spare-gate target passes, and its li1
differs from A0's in 2 places (`make b0-base-layers` fails, so `make
signoff` exits with an error). The views of both revisions were rebuilt
from these databases (`make handoff`, `make handoff-b0`), and the
integration notes' D1 tables from A0's. The targets table above keeps
the release's figures; `runs/final_timing_eco3.png` shows the new layout.

Targets whose figure differs on the flow's final database (the clean
checkout above):

| Target | A0 | B0 |
|---|---|---|
| Recurrence slack | 1.024 ns (lane A), 1.111 ns (lane B): passes | setup misses, see below |
| Setup, func | passes (+0.122 ns at ss) | -0.899 ns, lane A `load_start` to `accumulator[0]` |
| Hold, func and shift | passes (+0.080 ns at ff) | passes |
| Clocks | passes | passes |
| SRAM clock lead | 0.496 ns worst of 18 ports | clock tree frozen from A0 |
| Routing and DRC | pass | pass (after `eco/b0_clean.tcl`) |
| LVS | passes | passes |
| Antennas | 95 nets | 96 nets |
| Electrical | 1,240 slew pins and 5 capacitance pins at ss | 1,267 and 7 |
| B0 layers below mcon | | li1: 2 differences; the other 12 layers equal |

Since that run (none of it is in the final database or signed off):

- Slew: on the route stage's database, the extraction at ss gives the
  violating nets' wires a median 1.22 times the capacitance of the
  global-route estimate, and 298 of the 337 nets miss the limit by less
  than 0.15 ns (run record "Slew on the routes against the flow's
  estimates"; `scripts/slew_correlation.tcl`). Layer values for the slow
  corner are the next step. A placement repair with a 30% margin
  (`PLACE_SLEW_MARGIN=30`) routed clean but was not measured on its
  extracted routes.
- Antennas: a fourth timing ECO pass (`make timing-eco4`) puts diodes on
  sites under other nets' met1 and leaves 66 nets over the ratio (from
  95). It routes clean, lane A's recurrence is 1.032 ns and setup is
  +0.083 ns in the flow's timing, and sign-off's antenna group alone
  agrees (OPEN, 66 nets; run record "Antennas beyond a diode, and slew
  by sizing, on the detailed routes", fourth pass). No whole sign-off
  has been run on it, so it is not the final stage.

## Release 1.0

Release 1.0 is commit 3a63041 (tag `release-1.0`). Its sign-off figures are those of the runs above: A0's whole sign-off with
`--record` on its final database, and B0's on the ECO of that database
(both in `runs/signoff.csv`, and in the runs table of `runs/README.rst`).
Those databases were built stage by stage in one build folder, each stage
rebuilt when the content of its inputs changed. After the last change to
the stage scripts, the rehang stage was run again from the committed files
and wrote a byte-identical database, so the later stages stood and A0's
final database is the signed-off one (SHA-256 373511cd...e491). After the
later changes to `flow/route_alone.tcl` (the repair experiment), the rehang
stage and the B0 ECO were run again from the committed files and wrote
byte-identical databases (rehang 2c441fa3...fe5be, B0 597d03c8...6ee45).

One `make signoff` of both revisions from a clean checkout (commit
f11259a, whose A0 stage scripts are the release's; run record "Sign-off
from a clean checkout") did not rebuild the release databases: placement's
mirroring pass mirrored one cell more or less than in the release build
from the same inputs at the same 8 threads, every later stage differed,
and that A0 database fails setup at ss by 0.756 ns, the port-register skew
of `clk` (0.647 ns) and one met1 spacing, besides the items open in the
release. The release figures are therefore one sample of a flow that did
not repeat exactly. A second `make signoff` from a clean checkout of
b2767ef, whose placement repeats, gave A0 23 passing groups with setup
-1.087 ns and one met1 spacing (run record "Sign-off from a clean
checkout"); both are closed by the timing ECO and the patch fix above.
The release's databases are not rebuilt by the flow since then. `signoff run --release` needs nothing open and so
cannot pass on either revision.

The hand-off views of both revisions (`make handoff`, `make handoff-b0`)
were built from the release databases and checked when written; none is
committed. The integration notes (`doc/integration.rst`) give A0's figures
from them.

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
| `make dft`, `cts`, `route`, `rehang`, `finish`, `gds` | scan chains and spares, clock trees, routing, clock pin moves on the routed database (port registers and each lane's `load_start`; metal only, the moved nets routed alone), fill and supply connections, streamed GDS of the final database |
| `make timing-eco`, `timing-eco2`, `timing-eco3` | the timing ECO's three passes, the third the final stage: antenna diodes on free sites beside the gate pins over the ratio (first pass), buffers in front of SRAM inputs and of cell inputs beyond a diode and more diodes (second pass; `ECO_DIODES=0` leaves out both passes' diodes and buffers), setup repaired by sizing on the previous stage's extracted routes in each pass, the changed cells' nets routed alone with guides from their own wires, then fill (`FINAL_STAGE=timing_eco` or `timing_eco2` takes the earlier passes, `FINAL_STAGE=finish` the route stage's database with fill alone; `ECO_SLEW=1` adds the slew sizing experiment, which did not route clean) |
| `make eco`, `rebuffer`, `repair`, `repair-reroute`, `b0-variant` | experiments kept for their records, not in the flow: repairs on the extracted routes with a detailed route of the whole block (5,016 violations left); buffers without resizing routed alone (stopped with DRT-0300, since removed by clearing the database's access points); diodes, buffers and resized cells with 6,969 nets routed alone (600 violations left, 582 of them shorts with SRAM obstructions; 506 with guides from a global route of every net, stopped after 18 passes; 0 with 13,387 nets routed again, but with detours that fail setup by 5.0 ns) and those violations' nets routed again (stopped with DRT-0218); B0's ECO with another tap, spare or the global route's taken wires put back (a short at the same place each time); `FINAL_STAGE=eco` signs off the eco stage's database |
| `make signoff` | A0 and B0: every stage to GDS, the whole `signoff` run of each revision and the own scripts of each |
| `make b0-eco`, `b0-gds` | revision B0: the metal-only ECO on A0's final database into `build/weser_vr_b0/`, and its GDS |
| `make b0-spare-gates`, `b0-base-layers`, `b0-checks-selftest` | B0's own targets: spare gates a change (at most 30), layers below mcon equal to A0's, and both checks on inputs made bad on purpose |
| `make signoff-b0` | B0's sign-off run and own targets alone |
| `make check-floorplan` | the placed design against the floorplan and scan targets |
| `make four-state`, `scan-flush`, `sram-skew`, `targets`, `internal-checks` | the own checks listed below |
| `make b0-rtl`, `b0-synth`, `b0-function` | revision B0: the patched copy of the RTL, its synthesis, and its bench, coverage and mutants in `signoff` |
| `make handoff` | A0's views for the SoC integrator in `build/weser_vr/handoff/`: GDS, abstract LEF, netlist with and without supply pins, Liberty models at ss, tt and ff, SPEF at each corner, the func and shift SDCs, and the spare-cell map |
| `make handoff-b0` | the same views for B0 from `build/weser_vr_b0` (the spare-cell map of both names the B0 change that uses each spare) |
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
| `scripts/recurrence_slack.tcl` | each lane's opacity recurrence has at least 1.0 ns of setup slack at ss on extracted routes |
| `scripts/b0_spare_gates.sh` | B0 takes at most 30 spare gates a change and adds, removes or resizes no cell |
| `scripts/b0_base_layers.sh` | B0's GDS layers below mcon equal A0's, by XOR |
| `scripts/b0_checks_selftest.sh` | the two B0 checks on inputs made bad on purpose (each must fail) and on equal layouts (must pass) |
| `scripts/internal_checks.sh` | the bench with probes bound inside the design: scoreboard ownership, requests performed only when issued, performance counters, B0 rounding |

The design has one level, so flat timing across a hierarchy does not apply.

## Documents

- doc/specification.rst: the plan, with the floorplan and clocking
- doc/interface.rst: ports, registers, formats, resets and the outcome of colliding requests
- doc/design_review.rst: the plan review and the test or run for each finding
- doc/integration.rst: views, pins, clocks, port budgets, resets, supply, scan and spares for the SoC integrator
- runs/README.rst: the runs table and the record of each run
