# Weser-VR

Weser-VR is the volume renderer block of a portable 3D ultrasound SoC. It
renders maximum, minimum, average and inverted-intensity projections of 16x16-pixel
tiles from bricks of 16x16x16 voxels on two sample lanes, with eight voxel-bank
SRAMs and two ray-state SRAMs, in sky130hd at 80 MHz. Voxels arrive on a 64-bit
AXI4-Stream (west edge), pixels leave on a 64-bit AXI4-Stream (east edge), and a
32-bit AXI4-Lite port on a 40 MHz divided clock sets the view (north edge).

![routed block, A0 final database of the fourth timing ECO pass](runs/final_timing_eco4.png)

**Neither revision is signed off.** Release 1.0 (below) hands over both
revisions with the misses listed here and in `signoff/pending`.

## State of the flow's final database

The final stage is the timing ECO's fourth pass (`make timing-eco4`). The
figures below come from one `make signoff` of both revisions at commit
170b7a5 (run record "Antennas beyond a diode, and slew by sizing, on the
detailed routes", section "Whole sign-off of the fourth pass"). Its route
database is the clean checkout's (SHA-256 e76da15d70fb296d..., from a
rebuild of 456e1e1 at 8 threads); A0's final database is f59007fda9ceffad...
and B0's 4c96fae201acd9a4.... The stages up to the fourth pass were not run
again at that commit: the flow's changes since them are options that are
off by default, so their stamps were written again by hand. A clean
checkout rebuilds every stage; the last `make signoff` from one was of the
third pass (run record "Sign-off from a clean checkout", last section).

- **A0**: SIGNOFF OPEN with 28 groups passing, DRC, LVS, routing, taps,
  setup and hold at every corner in both modes, clocks, IR drop, power,
  equivalence and gate simulation among them. Open: antennas (66 nets) and
  electrical (1,245 pins over the slew limit at ss, 5 over capacitance).
  Every own script passes.
- **B0**: the metal-only ECO on A0's final database takes 6 spare cells for
  the status bit and none for the rounding, and its netlist is equivalent
  to B0's RTL. Its sign-off is SIGNOFF OPEN with 28 groups passing (frozen, routing,
  DRC, LVS and record among them). Open: setup at ss (-0.862 ns on lane A's
  recurrence, 2 endpoints), antennas (67 nets) and electrical (1,270 slew
  and 7 capacitance pins at ss). Its spare-gate target passes; its li1
  differs from A0's in 3 places, so `make b0-base-layers`, and with it
  `make signoff`, fails.

SRAM timing, power and IR drop rest on the kit's typical-only SRAM views
and are estimates.

| Target | Requirement | A0 | B0 | Run |
|---|---|---|---|---|
| Function | every bench run passes | 14 of 14 sign-off runs; 11 of 11 probe runs | 15 of 15 sign-off runs (B0 bench) | sign-off `bench`; `make internal-checks` |
| Throughput | samples per cycle >= 0.7 x lanes + 0.3 (1.7 with 2 lanes) | 1.7646 with 2 lanes | as A0 | bench `+test=workload` |
| Coverage and mutants | 90% of lines and branches; 26 of 30, 14 of 20 in control | pass | pass | sign-off `coverage`, `mutants` |
| Outline | about twice as wide as tall, 46% starting utilization | core 2,744.36 x 1,283.84 um, 45.93%, aspect 2.138 | the same outline (frozen) | floorplan; B0 sign-off `frozen` |
| Recurrence slack | at least 1.0 ns in A0 | lane A 1.032 ns, lane B 1.077 ns: passes | setup misses, see below | `make recurrence` |
| Setup, func | no negative slack at ss_100C_1v60 | passes (+0.122 ns) | -0.862 ns, lane A `load_start` to `accumulator[0]` (2 endpoints) | sign-off `slack` |
| Hold, func and shift | no negative slack at ss, tt, ff | passes (+0.080 ns) | passes (+0.080 ns) | sign-off `slack` |
| Clocks | pin slew 150 ps at tt, port registers within 0.5 ns | passes | passes | sign-off `clocks` |
| SRAM clock lead | at most 0.5 ns over the capture registers | 0.496 ns worst of 18 ports | clock tree frozen from A0 | `make sram-skew` |
| Routing, DRC, LVS | no violation, match | pass | pass (after `eco/b0_clean.tcl`) | sign-off `routing`, `drc`, `lvs` |
| Antennas | none | 66 nets | 67 nets | sign-off `antenna` |
| Electrical | slew 0.75 ns, capacitance by Liberty | 1,245 slew and 5 capacitance pins at ss (worst 1.704 ns, 45.41 fF) | 1,270 and 7 (worst 1.967 ns at a spare gate, 160.5 fF) | sign-off `electrical` |
| Utilization | 46% starting | 55.3% of the core less macros and halos | as A0 | `make targets` |
| Spares | about 3% of cell area, a cluster within 100 um | 3.21%, farthest point 93.0 um | 6 of 2,132 wired | `make targets`, `make b0-spare-gates` |
| B0 gates a change | at most 30 | | rounding 0, status bit 6 | `make b0-spare-gates` |
| B0 layers below mcon | equal to A0's | | li1: 3 differences (largest 0.115 x 0.025 um); the other 12 layers equal | `make b0-base-layers` |
| Scan | 8 chains, chain 7 the `axil_clk` registers alone | 0011 flush through 8 chains passes (longest 1,137) | chains of A0 | `make scan-flush` |
| Static IR drop | at most 3% on each rail | passes, estimate | passes, estimate | sign-off `ir` |
| Power | with 3 mW a bank, 2 mW a ray-state macro | 127.48 mW, estimate | 127.44 mW, estimate | sign-off `power` |

What is closed in A0: function, throughput, coverage and mutants, the
outline, routing, DRC, LVS and taps, setup and hold, the recurrence
margin, the clock tree's slew and port-register skew, the SRAM capture
lead, IR drop, power, scan and spares, and the netlist checks. What is
open in A0: antennas and slew. What is open in B0 besides: setup at ss and the li1 differences.

Where the open items stand (each with its attempts in `signoff/pending`):

- Antennas: the route stage puts jumpers in on the global routes; the
  four timing ECO passes put diodes beside the gates (first pass),
  buffers in front of SRAM inputs and of gates that one diode cannot
  bring under the ratio (second), and diodes on sites under other nets'
  met1 (fourth), routing only the touched nets. 66 nets are left: long
  met3 and met4 runs into gates with no free site near them, 13 of them
  SRAM inputs.
- Slew: the extraction at ss gives the violating nets' wires a median
  1.22 times the capacitance of the global-route estimate on which the
  route stage's repair meets the limit (run record "Slew on the routes
  against the flow's estimates"). Giving the slow corner its own layer
  values in the estimates (`EST_SLOW_RC=1`, off by default) made the
  route stage's global route overflow each time it was tried (first
  route with 5 overflow; the incremental route after the repairs stopped
  with GRT-0232 twice; a new route of every net ended with 42 overflow),
  most of it in the pixel unit's strip east of the south-east ray-state
  SRAM. With the flow's own placement and those values in the route
  stage's slew repair alone, the block routed clean and the route stage's
  extracted routes have 275 pins over the slew limit at ss against the
  flow's 1,125, but a few dozen nets reach several nanoseconds (worst
  9.71 ns). That route stage has not been carried through the timing ECO
  passes or signed off, so it is not in the flow yet.

**RTL freeze** is declared at commit c7378fa. Measured outline: die 2,764.60 x
1,305.60 um (core 2,744.36 x 1,283.84 um), starting utilization 45.93%, aspect
2.138. Later RTL changes need a reason from a report, a review or a failing
test.

## Release 1.0

Release 1.0 is commit 3a63041 (tag `release-1.0`, which a new checkout
may not carry). Its figures come from A0's final database of the third
routed run (the final stage was then `finish`), signed off at commit
d775c2c, and from the B0 ECO on that database, signed off at the same
commit (run record "Third routed run" and "Revision B0"). `runs/signoff.csv`
held them then; its B0 slack rows were renewed since from the flow's B0.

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

The release's sign-off figures are those of A0's whole sign-off with
`--record` on its final database, and of B0's on the ECO of that database
(in the runs table of `runs/README.rst`).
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
checkout"); both were closed later by the timing ECO passes.
The release's databases are not rebuilt by the flow since then. `signoff run --release` needs nothing open and so
cannot pass on either revision.

The hand-off views of both revisions (`make handoff`, `make handoff-b0`)
were built from the release databases and checked when written, and again
from each later final database, last from the fourth pass's databases of
the state above (every view's check passed when written); none is
committed. The integration notes (`doc/integration.rst`) give A0's figures
from that last set (`make handoff-figures`).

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
| `make timing-eco`, `timing-eco2`, `timing-eco3`, `timing-eco4` | the timing ECO's four passes, the fourth the final stage (diodes on sites under other nets' met1 where two met1 tracks stay free, sizing again): antenna diodes on free sites beside the gate pins over the ratio (first pass), buffers in front of SRAM inputs and of cell inputs beyond a diode and more diodes (second pass; `ECO_DIODES=0` leaves out both passes' diodes and buffers), setup repaired by sizing on the previous stage's extracted routes in each pass, the changed cells' nets routed alone with guides from their own wires, then fill (`FINAL_STAGE=timing_eco`, `timing_eco2` or `timing_eco3` takes the earlier passes, `FINAL_STAGE=finish` the route stage's database with fill alone; `ECO_SLEW=1` adds the slew sizing experiment, which did not route clean) |
| `PLACE_SLEW_MARGIN=30`, `EST_SLOW_RC=1`, `ROUTE_NEW_GR=1`, `ROUTE_ALLOW_CONGESTION=1` | experiments, off by default (run record "Slew on the routes against the flow's estimates"): a slew margin in the placement repair; the slow corner's own layer values in the estimates (capacitance x1.29, resistance x1.35); a new global route of every net after the route stage's repairs; a first global route allowed to end with overflow |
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
