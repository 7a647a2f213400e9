# Weser-VR

Weser-VR is the volume renderer block of a portable 3D ultrasound SoC, in
sky130hd at 80 MHz. It renders maximum, minimum, average and
inverted-intensity projections of 16x16-pixel tiles from bricks of
16x16x16 voxels on two sample lanes, with eight voxel-bank SRAMs and two
ray-state SRAMs. Voxels arrive on a 64-bit AXI4-Stream at the west edge and
pixels leave on a 64-bit AXI4-Stream at the east edge. A 32-bit AXI4-Lite
port on a 40 MHz divided clock (north edge) sets the view. Revision A0 is
the block as built, and revision B0 is a metal-only change of A0's final
database (the rounding of the opacity product and a status bit).

![Routed block: met1 to met5 of A0's final database at 31929d8](runs/final_detours.png)

## State

Neither revision is signed off. The databases and figures handed over
are of the layout of 31929d8 (A0's final database e683b1c068adb984, B0's
ECO at a9c1ab8 on it), whose RTL lacks the mends of the AXI-Lite
hand-off's reset crossings below, so that layout carries those defects:
a request answered twice or a read lost when `rst_n` alone is asserted,
status or parameters lost or miswritten when `axil_rst_n` alone is
asserted, and a request held across `rst_n` performed after its release.
They stay open until a layout of the current RTL is signed off.

The current RTL (bdbf3ff and later) mends them: each domain's reset
reaches the other's hand-off registers only through an instance of the
two-stage `synchronizer` module, a request held behind an untaken
response across `rst_n` is answered `SLVERR`, and the registers that feed
the request registers are cleared synchronously, so an issue at the edge
where `axil_rst_n` is asserted loads a whole held request (run record
"Reset crossings of the AXI-Lite hand-off"). On bdbf3ff the bench (14 of
14), coverage (99.765% of lines, 99.41% of branches), mutants (27 of 30,
19 of 20 in control), B0's bench (15 of 15), four-state, reset-crossing
(6 cases) and internal checks (11 runs) pass. No layout of it has got
past the rehang stage, the first stage after routing. From synthesis
the route stage (detailed routing ends after pass 32) writes its
database with 4 router violations, met1 shorts in the stepper's register
window, after no global-route overflow (36.80%), setup -0.226 ns against
the recurrence bound and hold +0.086 ns; on the machine of the last
start its detailed routing alone took 5 h 35 min at 8 threads (run
record "Reset crossings of the AXI-Lite hand-off", section Eighth start
of the route stage). The rehang stage pushes the cells at each violation
apart along their row (three gaps opened to 6 sites, 9 cells moved on
that start) and routes their nets again; a stage whose last try leaves
violations writes its database with them, so that the later stages and
sign-off run and sign-off's routing check counts them (section Room at
the violations). The last start, at 310863c, had reached the rehang stage's first route
(21 violations after its pass 16) when this was written, and had written
no rehang database. The scan flush, the B0 ECO and both
sign-offs have therefore not run on this RTL; B0's patch follows its
netlist, and the ECO's taps resolve on its floorplan database. The
bench's read model follows the interface's order table (run record "Read
order on the AXI-Lite port"), and case `low_threshold` catches the one
mutant that had survived without a written reason (run record
"Testbench, throughput window and mutants"). The ECO script of the
layout of 31929d8 runs at 60285cc.

The machine's `signoff` command is the sign-off tool that the project needs, and only a run that ends in
SIGNOFF PASS signs a revision off. At commit 170b7a5 one `make signoff`
of both revisions ended SIGNOFF OPEN for A0 and for B0, with 28 groups
passing in each (run records "Antennas beyond a diode, and slew by sizing,
on the detailed routes", section Whole sign-off of the fourth pass, and
"Revision B0: the metal-only ECO on A0's final database", section B0 on
the fourth timing ECO pass's final database). The figures in this file
are of that run unless another run is named. Its stages up to the last
repair stage had been built before that commit by scripts that it left
as they were, so they were not run again. The last `make signoff` from a
clean checkout was of the databases before the last repair stage (run
record "Sign-off from a clean checkout", last section).

The flow has changed since 170b7a5 (section Flow). The latest run of the
changed flow (carry-select RTL) routes again, in its rehang stage, 63
nets that the route stage's incremental global route had sent round the
SRAMs, each with the shortest guides of three global routes (151,388 to
40,887 um of wire), and moves the clock pins of port registers counted as
the sign-off counts them (run record "Detours routed again, port
registers, and B0's tie nets"). One `make signoff` in the working
checkout (not a clean one) at commit 31929d8 gave, once the pending rows
that had nothing left to cover were removed: A0 SIGNOFF OPEN with 26
groups passing (setup +0.112 ns at ss, hold +0.107 ns, clocks with port
skew 0.379 ns, DRC, LVS, equivalence and bench among them), open on
antenna (288 nets), electrical (178 slew pins at ss, worst 3.169 ns on a
north-strip AXI-Lite net; 4 capacitance pins, no SRAM pin) and record
(cell area moved from release 1.0's); the own recurrence check fails on
lane B (0.771 ns with the carry-in at 0, 1.0 asked). B0 SIGNOFF OPEN,
with routing, LVS, parasitics and clocks passing and li1 equal to A0's,
open on setup (-0.176 ns at ss through the status bit's spares), antenna
(290), electrical (212 / 10) and record. With a spare buffer after each of
the status bit's two long-wire gates (B0 ECO at a9c1ab8, on the same A0
database) B0 ended SIGNOFF OPEN with 27 groups passing, setup -0.014 ns
at ss on lane B's rounded half, antenna 292 and electrical 203 / 9. The table below is still the 170b7a5 run's.
`signoff/pending` lists each open item with what was tried, and it
holds no `tool:` row. SRAM timing, power and IR drop rest on the kit's
typical-only SRAM views and are estimates. The RTL froze at commit
c7378fa. The recurrence was changed after the freeze because B0's setup
report showed the rounding carry at the start of the compare's deepest
chain (design review, section Review of the carry-select recurrence).

## Targets

The last column names the sign-off group or own target of the run at
170b7a5 that gave each figure.

| Target | Requirement | A0 | B0 | Run at 170b7a5 |
|---|---|---|---|---|
| Function | every bench run passes | 14 of 14 sign-off runs, 11 of 11 probe runs | 15 of 15 sign-off runs (B0 bench) | `bench`, `internal-checks` |
| Throughput | at least 0.7 x lanes + 0.3 samples a cycle (1.7 with 2 lanes) | 1.7646 with 2 lanes | meets (B0 bench passes) | `bench`, `+test=workload` |
| Coverage and mutants | 90% of lines and branches; 26 of 30 mutants, 14 of 20 in control | pass | pass | `coverage`, `mutants` |
| Outline | about twice as wide as tall, 46% starting utilization | core 2,744.36 x 1,283.84 um, 45.93%, aspect 2.138 | A0's outline (`frozen` passes) | `targets`, B0 `frozen` |
| Recurrence slack | at least 1.0 ns in A0 | lane A 1.032 ns, lane B 1.077 ns | not run (setup in the next row) | `recurrence` |
| Setup, func | no negative slack at ss_100C_1v60 | +0.122 ns | -0.862 ns, lane A `load_start` to `accumulator[0]`, 2 endpoints | `slack` |
| Hold, func and shift | no negative slack at ss, tt and ff | +0.080 ns | +0.080 ns | `slack` |
| Clocks | pin slew 150 ps at tt, port registers within 0.5 ns | pass | pass | `clocks` |
| SRAM clock lead | at most 0.5 ns over the capture registers | 0.496 ns, worst of 18 ports | not run (A0's clock tree, frozen) | `sram-skew` |
| Routing, DRC, LVS | no violation, netlists match | pass | pass (after `eco/b0_clean.tcl`) | `routing`, `drc`, `lvs` |
| Antennas | no net over the ratio | 66 nets | 67 nets | `antenna` |
| Electrical | slew 0.75 ns, capacitance by Liberty | 1,245 slew and 5 capacitance pins at ss (worst 1.704 ns, 45.41 fF) | 1,270 and 7 (worst 1.967 ns at a spare gate, 160.5 fF) | `electrical` |
| Utilization | 46% starting | 55.3% of the core less macros and halos | not run (A0's cells) | `targets` |
| Spares | about 3% of cell area, a cluster within 100 um | 3.21%, farthest point 93.0 um, 2,132 spare cells | 6 of A0's spares wired | `targets`, `b0-spare-gates` |
| B0 change | at most 30 spare gates a change, layers below mcon equal to A0's | the reference layout | rounding 0 gates, status bit 6; li1 differs in 3 places (largest 0.115 x 0.025 um), the other 12 layers equal | `b0-spare-gates`, `b0-base-layers` |
| Scan | 8 chains, chain 7 the `axil_clk` registers alone | 0011 flush through 8 chains passes (longest 1,137) | not run (A0's chains) | `scan-flush` |
| Static IR drop | at most 3% on each rail | passes, estimate | passes, estimate | `ir` |
| Power | with 3 mW a bank and 2 mW a ray-state macro | 127.48 mW, estimate | 127.44 mW, estimate | `power` |

## Closed and open

Closed in A0 at 170b7a5: function, throughput, coverage and mutants, the outline,
routing, DRC, LVS and taps, setup and hold, the recurrence margin, the
clock tree's slew and port-register skew, the SRAM capture lead, IR drop,
power, scan, spares and the netlist checks (equivalence, gate simulation,
structure, crossings).

Open in A0 and B0:

- Antennas. The 66 nets left are long met3 and met4 runs into gates with
  no free site for a diode or buffer near them, 13 of them SRAM inputs.
  On the 31929d8 run 288 nets, most with wire in the stepper's dense
  windows, where the repair stages place no diode.
- Slew at ss. The extraction at ss gives the violating wires a median 1.22
  times the capacitance of the global-route estimate on which the route
  stage's repair met the limit (run record "Slew on the routes against the
  flow's estimates"). The route stage's slew repair now takes the slow
  corner's own wire values. In experiment V3 of that record this took the
  route stage's slew pins at ss from 1,125 to 275, with the worst at
  9.71 ns. On the 31929d8 run, through every stage: 178 slew pins at ss,
  worst 3.169 ns on AXI-Lite nets of the north strip above the north
  macro row, which no global route takes round their detours.

Open in B0 besides: setup at ss. At 170b7a5 it was lane A's recurrence,
where the rounding carry from `p[7]` entered the threshold compare at the
start of its deepest chain; on the 31929d8 run (carry-select RTL) it was
-0.176 ns through the status bit's x1 spares on long new wires, and with
spare buffers on those wires (a9c1ab8) -0.014 ns on lane B's rounded
half. The li1
differences of 170b7a5 are gone on the 31929d8 run (`make
b0-base-layers` passes); `make signoff` still fails on A0's recurrence
check.

## Flow

Synthesis runs in OpenROAD-flow-scripts, and every later stage is a
script of `flow/` in OpenROAD that writes its database under
`build/weser_vr/` and runs again when the content of its inputs changes.
The stages, in order (`make <stage>`): `synth`, `floorplan`, `place`,
`dft` (scan and spares), `cts`, `route`, `rehang` (clock pin moves of
port registers and recurrence starts, and nets detoured round the SRAMs
routed again with the shortest guides of three global routes, and at
each router violation that the route stage left the cells pushed apart
along their row and the nets there routed again), the repairs on the
routed database `diodes`, `antenna-buffers`, `sizing` and `met1-diodes`
(each on the extracted routes of the one before, its changed cells' nets
routed alone), then `final` and `gds`, and for B0 `b0-eco` and `b0-gds`.
In the rehang and repair stages the nets of violations left are routed
again in sessions of their own, up to three tries, each of which first
pushes the cells at those violations apart; a stage whose last try still
leaves violations writes its database with them and the report
`<stage>_violations_left.rpt`, so that the later stages and sign-off run,
and sign-off's routing check fails on every short or open left. Each script says what it changes. The run records before this
layout of the flow call the repair stages the first to fourth timing ECO
passes, and commit 972eadb still holds the experiments since taken out
(run record "Release 1.0 and the flows that did not repeat").

The route stage's global routes take met1 at 0.30, met2 at 0.10 and no
adjustment on met3 and met4, since the netlist of the synchronized
hand-off overflowed the strip east of the south-east ray-state SRAM with
the earlier values (run record "Reset crossings of the AXI-Lite
hand-off"). Every legalisation keeps one free site on each side of the
stepper's reset flops, whose abutted pins had left met1 shorts that the
detailed router did not clear; padding every reset flop overflowed the
strips east of the ray-state SRAMs (same record, section Fourth start of
the route stage). The detailed router stops after pass 32: on the
current RTL its count stayed at 4 from there through pass 41, and its
later stubborn-tile passes took 15 to 45 minutes each (same record,
section Fifth start of the route stage). Those 4 are met1 shorts in the
stepper's register window, where routing the nets again among held
neighbours, without moving a cell, left 13 violations after three tries
(section Sixth start of the route stage). So at each violation left the
rehang stage opens a gap of six sites in the violation's row, pushing the
cells on either side into free sites within 10 um (fixed, dont_touch,
clock-tree and tie cells stay), and routes the moved cells' nets and the
nets whose wires cross them again with pin access computed afresh
(`flow/room.tcl`).

Changes since 170b7a5 that no sign-off has judged yet: a buffer beside
every voxel-bank signal pin without a capture register there, the slow
corner's wire values in the route stage's slew repair, the recurrence
formed for both carry values and selected last (`carry_select`) with the
timing repairs run again with the carry-in at 1, the outline frozen at
release 1.0's 472 rows, a B0 ECO that keeps trimmed wires, takes
spares by added wire and moves new li1 vias inside their pins, and the
rehang stage's second route of detoured clock nets with the repair
stages' wires put back after sizing (run record "Clock detours and wires
lost in the repairs"). Judged since, on the 31929d8 run (not from a clean
checkout): the rehang stage's reroute of detoured signal and clock nets,
its port registers as the sign-off counts them, and a B0 ECO that passes
over spares whose trimmed tie nets would fall apart (run record "Detours
routed again, port registers, and B0's tie nets").

## Using the repository

The test command is `make ci` (what `.ci/run` calls). It runs the model's
self-checks, `signoff run signoff/weser_vr.toml --only lock,design,bench,coverage,mutants`,
the flow through placement with the floorplan check and `signoff run --early`,
a four-state gate-level simulation, the reset-crossing simulation and the
internal checks. It needs the
machine's `signoff` command together with OpenROAD, OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys, Verilator, Icarus Verilog, KLayout, and the
sky130A PDK in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `make signoff` | A0 and B0: every stage to GDS, the whole `signoff` run of each revision and the own checks of each |
| `make signoff-b0` | B0's sign-off run and own checks alone |
| `make b0-rtl`, `b0-synth`, `b0-function` | B0's patched copy of the RTL, its synthesis, and its bench, coverage and mutants in `signoff` |
| `make handoff`, `handoff-b0` | the views for the SoC integrator (GDS, abstract LEF, netlists, Liberty and SPEF at ss, tt and ff, SDCs, spare-cell map) of A0 or B0 |
| `make handoff-figures` | the rows of the integration notes' tables for the current database |

`make signoff` builds every stage first. Its route stage's detailed
routing alone took 2 h 42 min at `NUM_CORES=8` in the sixth start of the
route stage and reached only pass 14 of its 33 passes in 3 h 18 min on a
slower machine (run record "Reset crossings of the AXI-Lite hand-off").

The hand-off views were last built from the databases of 170b7a5, and
every view's check passed when it was written. None is committed.

## Checks of the project's own

`signoff` makes every sign-off check. The project's own targets cover the
rest.

| Target | What it checks |
|---|---|
| `b0-carry-trial` | B0's carry swap on A0's placed database meets setup at ss on placement estimates |
| `check-floorplan` | utilization, aspect, macro places and orientations, keep-outs, pin edges, routing layers, scan flops, capture registers at the SRAM `dout` pins |
| `four-state` | no control output is unknown after reset, gate level in Icarus |
| `reset-crossing` | the hand-off between `clk` and `axil_clk` with each reset's effect on the crossing nets skewed by 0.2 to 0.3 ns: one response a request, read data not cleared under it, status kept under `axil_rst_n`, an issue at the edge where `axil_rst_n` is asserted loading only a request that was held, and a `rst_n` fall within a setup time of an `axil_clk` edge with the first synchronizer stage missing or catching it (readies low from the fourth or third edge, `SLVERR` for every request not performed before the fall) (RTL in Icarus, the lanes idle stand-ins) |
| `scan-flush` | a 0011 flush through all 8 chains, gate level in Icarus |
| `sram-skew` | each SRAM clock pin leads its capture registers by at most 0.5 ns |
| `recurrence` | each lane's opacity recurrence has at least 1.0 ns of setup slack at ss on extracted routes, and its rounded half (the carry-in at 1, as B0 turns it on) meets setup |
| `targets` | outline and aspect, utilization, spare share and spread, insertion delay and skew of each clock |
| `internal-checks` | the bench with probes inside the design: scoreboard ownership, requests performed only when issued, performance counters, B0 rounding |
| `b0-spare-gates` | B0 takes at most 30 spare gates a change and adds, removes or resizes no cell |
| `b0-base-layers` | B0's GDS layers below mcon equal A0's, by XOR |
| `b0-checks-selftest` | the two B0 checks fail on inputs made bad on purpose and pass on equal layouts |

## Release 1.0

Release 1.0 is commit 3a63041 (tag `release-1.0`, which a new checkout may
not carry). Its figures are those of A0's final database of the third
routed run and of B0 on it, both signed off at commit d775c2c. The
release's targets table, and the sign-offs from clean checkouts that did
not rebuild its databases, are in the run record
[Release 1.0 and the flows that did not repeat](runs/release_history.rst).

## Documents

- [Weser-VR specification](doc/specification.rst): the plan, with the floorplan and clocking
- [Weser-VR interface](doc/interface.rst): ports, registers, formats, resets and colliding requests
- [Design review](doc/design_review.rst): the findings and the test or run for each
- [Weser-VR integration](doc/integration.rst): views, pins, clocks, port budgets, resets, supply, scan and spares
- [Runs](runs/README.rst): the table of runs and the record of each
