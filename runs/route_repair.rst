Repairs before detailed routing, diodes on the detailed routes and the recurrence start
=======================================================================================

The flow's final A0 database since the timing ECO (:doc:`timing_eco`, try
8) left three items open at sign-off: 529 nets over the antenna ratio,
1,146 pins over the 0.75 ns slew limit at ss, and lane A's recurrence at
0.877 ns against the specification's 1.0 ns. This record holds the
diagnosis read from that sign-off's reports, the changes to the route,
rehang and timing ECO stages, and the runs that judged them.

What the reports show
---------------------

Read from the sign-off reports of the clean checkout's final database
(``antenna/antenna.rpt``, ``timing/func/ss_100C_1v60/max_slew.rpt``) and
from the route stage's log of the same run:

.. list-table::
   :header-rows: 1

   * - Item
     - Figures
     - Reading
   * - slew at ss
     - 1,088 logic pins over 0.75 ns (SRAM pins, listed under the macro
       pin limits, left out); 959 of them below 0.9 ns, 27 above 1.1 ns;
       343 in the stepper, 151 in the ray states, 146 in the registers
     - the route stage's ``repair_design`` on global-route parasitics
       found no pin over the limit: the detailed routes are slower than
       their estimate by up to about a fifth, more on detours
   * - antennas
     - 529 nets, 655 gate pins, 690 pin and layer entries (met3 509, met4
       83, met2 79, met1 19); 438 nets with one pin over the ratio; the
       side-area limit is 400 on 535 entries, and 155 entries already
       have diffusion on the net (limits 2,778 to 4,026) and still exceed
       it, up to 13,910
     - one diode raises a bare gate's side-area limit from 400 to about
       2,770 in the checker, which covers every entry at 400 (worst
       709); the 155 others are long wires that a diode does not cover
   * - lane A recurrence
     - 0.877 ns from ``load_start`` (leaf ``clknet_leaf_342``) to
       ``accumulator[0]`` (leaf ``clknet_leaf_338``); below the last
       common buffer the launch clock takes 1.047 ns (late) and the capture
       clock 0.922 ns (early)
     - 0.125 ns of clock skew, as much as the shortfall (0.123 ns); the
       data path (``or2_2`` 0.689 ns, ``maj3_2`` 0.691 ns, ``or2_2`` 0.639
       ns, a flop setup of 0.909 ns) has no cell left that sizing speeds up

Slew margin in the route stage
------------------------------

Each run below started from the clean checkout's clock-tree database
(SHA-256 c8195b79...) in a scratch folder, with the route stage of this
record's first commit changed as the table says; the stage's script was
copied into each folder. None reached detailed routing with a usable
result, so the route stage of the flow stays as it was (no margin,
incremental global route after the repair).

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the route stage
     - Repair on global-route parasitics
     - Global route after the repair
   * - r4, 8 threads
     - ``repair_design -slew_margin 30 -cap_margin 20``; diodes after
       the jumpers (``repair_antennas -diode_only``, margin 10)
     - 2,487 slew and 33 capacitance violations found; 2,256 cells
       resized, 764 buffers in 639 nets; setup repair to -0.717 ns (the
       recurrence bound)
     - the incremental route stopped after 16 minutes with GRT-0232
       (congestion too high); stage failed
   * - r5, 8 threads
     - as r4, with a new global route of every net after the repair in
       place of the incremental one
     - as r4
     - 19 gcells over capacity (met2 3, met3 8, met4 8), near the north
       edge (x 1,194 to 1,249 um, y 1,249 to 1,256 um) and the east edge
       (x 2,746 um, y 193 um); GRT-0116, stage failed
   * - r6, 4 threads
     - as r5, slew margin 20
     - 1,235 slew and 33 capacitance violations found; 1,057 cells
       resized, 618 buffers in 554 nets
     - 0 overflow (2 min 33 s); jumpers left 489 nets over the ratio;
       ``repair_antennas -diode_only`` then put 1,781 diodes on them
       (GRT-0243 on one net) and rerouted 2,809 nets, and the
       incremental route stopped after 26 minutes with GRT-0232
   * - r7, 8 threads
     - as r6, without the diodes (the gate pins that jumpers leave get
       theirs in the timing ECO)
     - as r6
     - 0 overflow; 428 nets and 514 pins over the antenna ratio after the
       jumpers. Setup at global route -5.539 ns, from ``s_axil_wdata[20]``
       through a hold delay cell driving 0.598 pF and a ``nand2_1``
       driving 0.569 pF into ``axil/request_data[20]``: global routes of
       several millimetres on two nets of the AXI-Lite port at the north
       edge, where r5 had its overflow. Stopped at the start of detailed
       routing

Diodes on the detailed routes in the timing ECO
-----------------------------------------------

The gate pins over the ratio on the detailed routes get their diodes in
the timing ECO stage, before its sizing, and their nets are routed with
the changed cells' nets (``route_alone``, guides from each net's own
wire, every other net held). The tries ran on the clean checkout's rehang
database (the release rehang stage's moves, SHA-256 of the route database
as in :doc:`clean_checkout_signoff`) in scratch folders; the stage's
sizing and hold repair ran in each as in the flow.

.. list-table::
   :header-rows: 1

   * - Try
     - Diodes
     - Nets routed
     - Result
   * - 1, 4 threads
     - ``repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
       -ratio_margin 10 -diode_only`` with the incremental global route
       open, cells present locked: 607 nets with the margin (528 on
       ``check_antennas``), 1,970 diodes
     - not reached
     - the repair takes the wires off the nets that it gives diodes (it
       leaves them to the detailed router); the clock port's net was one,
       and had no wire left to take guides from
   * - 2, 4 threads
     - as 1, run before the incremental global route was opened: 609
       nets, 1,984 diodes
     - not reached
     - the same: 609 nets without wires; the stage now stops on that
   * - 3 to 5, 4 threads
     - as 2, each net's wire copied before the repair and put back after
     - 2,956 (916 on changed cells, 2,040 whose wires cross them)
     - DRT-0218 (guides not connected) on seven diode nets whose diode
       the legaliser put away from the wire, then on two by SRAM address
       pins, whose guide was the macro's outline on met1. Guides now
       bridge from such a pin to the nearest shape of the wire, on met1
       up to that shape's layer, and a macro pin takes a box round its
       own shape. Try 5 routed: 20,362 violations after the first pass,
       11 from pass 47 to 53; stopped
   * - 6, 3 threads
     - one diode for each gate pin of the ``check_antennas`` report (658),
       left at the gate for the legaliser
     - 2,133 (837 on changed cells, 1,296 crossing)
     - 7 violations from pass 33 to pass 48; stopped
   * - placement trial, 2 threads
     - 658, each on the nearest free pair of sites within 3 rows and
       30 um that no other net's li1, mcon or met1 wire crosses: 440
       placed so
     - 1,047 (530 diode nets, 517 crossing), without the sizing
     - placement only, 10 s
   * - placement trial, 2 threads
     - as above, within 6 rows and 60 um: 563 placed so
     - 787 (530, 257)
     - placement only, 14 s; this is the stage's rule (``insert_diodes``
       in ``flow/cell_record.tcl``)

The recurrence start on the endpoint's leaf
-------------------------------------------

A trial on the clean checkout's final database (its SPEF, 1 thread):
``load_start`` of lane A connected in the timer to the leaf of
``accumulator[0]`` (``clknet_leaf_338``), with the extracted parasitics of
the old connection, gives lane A 0.991 ns (from 0.877 ns; 1.005 ns on the
paths from ``load_start``, the rest limited by another start point) and
lane B 1.123 ns (from 1.119 ns; its ``load_start`` already shares the leaf
of its worst endpoint). Changing the launch flop's or the endpoint flops'
cells in the same trial (``sdfrtp``, ``sedfxtp``, ``sedfxbp_2``) gained
nothing.

The rehang stage now makes the move on the routed database where the
timer, with the pin on its new leaf, shows a gain, and only if the leaf
has the same clock source and its driver lies within 150 um. On the clean
checkout's routes (route stage's extracted parasitics) it moved lane A's
``load_start`` from ``clknet_leaf_342`` to ``clknet_leaf_338`` (driver
76 um away; 0.772 to 0.900 ns in the trial) and left lane B (both on
``clknet_leaf_339``); with the port register move of the release, 4 nets
were routed again alone, clean. On the rehang stage's extracted routes
lane A then reads 0.892 ns and lane B 1.090 ns before the timing ECO's
sizing.

The flow's runs on the clean checkout's routes
----------------------------------------------

Each run took the clean checkout's route database (b2767ef, ``make
signoff`` at 8 threads; the route stage is unchanged since) in a build
folder of a worktree of the named commit, and ran the rehang stage, its
extraction and the timing ECO at the thread counts given, then the final
stage, GDS, extraction, the recurrence script and sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit, threads
     - Timing ECO
     - Result
   * - 1
     - 3524a52, 8
     - 658 diodes (563 on free sites, 95 left to the legaliser), 63
       cells resized, pins swapped on 27; 1,141 nets routed
     - 6 violations after 64 passes, then the stage stopped: 15 nets of
       lane A's product had no wire (their cells were as before the
       repair, so they were not among the changed cells' nets). Nets
       without a wire are now routed too
   * - 2
     - de7bb90, 8
     - as 1; 218 nets without a wire after the repairs (203 of them
       already among the nets to route), 1,156 routed
     - 2 violations after 64 passes, both in the stepper's dense window
       and each on a diode's net (a met2 short at (1505.74, 673.64) um, a
       met3 spacing at (1500.14, 696.93) um); the retry of their 4 nets
       stopped with DRT-0053 (``updateGCWorker cannot find frNet``). A
       retry of the same nets with pin access computed again, in a session
       of its own on that run's failed database, left 3 violations after
       24 passes (stopped). Diodes now go only where a free site is found,
       and retries compute pin access again
   * - 3
     - a9edd29, 8
     - 563 diodes on free sites; the 95 pins with no free site within 6
       rows and 60 um get none; 64 cells resized, pins swapped on 30;
       827 nets routed
     - 1 violation after 64 passes: the met3 spacing of run 2, at
       (1500.14, 696.93) um between ``stepper/net7489`` and
       ``stepper/net7337`` (a diode's net); the retry of their 2 nets,
       with pin access computed again, stopped with DRT-0053
   * - 4
     - 04a4333, 8
     - as 3, and no diode in the stepper's dense window (x 1,400 to
       1,600 um, y 500 to 800 um), where the repair stage's violations
       gathered (:doc:`repair_stage`): 553 diodes, 105 pins without;
       818 nets routed
     - 0 violations after 28 passes; the flow's final database of this
       record (figures below)
   * - 5 (``ECO_DIODES=0``)
     - a9edd29, 4
     - no diodes; 64 cells resized, pins swapped on 30; 372 nets routed
     - 0 violations after 8 passes; own checks: recurrence lane A
       1.025 ns, lane B 1.118 ns (pass), SRAM capture lead 0.449 ns worst
       of 18 ports, targets, scan flush pass

Second pass of the timing ECO
-----------------------------

Run 4's lane A recurrence read 0.962 ns on its final extracted routes,
against 1.025 ns for run 5 without diodes. On the worst path the clock
arrivals moved by about the same amount at launch and capture (12 clock
nets, the clock port's among them, were over the antenna ratio before the
pass); the data path was 0.063 ns
slower, in cells of lane A's opacity product whose nets were routed again
(no antenna pin lies on those nets: the 573 nets of the lane's
recurrence paths within 0.3 ns of the worst carry none). The first pass
sizes on the rehang stage's parasitics, so the second pass
(``flow/timing_eco2.tcl``, ``make timing-eco2``) sizes again on the first
pass's extracted routes, with no diodes, and routes its changed nets alone.

Run 4's rehang stage ran at de7bb90 and its first pass at 04a4333; no
script that they read has changed since, except ``flow/timing_eco.tcl``,
whose body 1c5738f parameterised for the second pass and which now takes
fill out first (the rehang database has none). Run again from 59549a9
(8 threads, in a worktree, on run 4's rehang database and its
extraction), the first pass wrote the same database as run 4's (SHA-256
85a01426cd39238c...), and the second pass and the final stage then the
same final database (254dd477761f6ae6...).

On run 4's first-pass database (commit 1c5738f, 8 threads): 8 cells
resized, pins swapped on 14, 113 nets routed (68 on changed cells, 45
crossing them), 0 violations; 91,048 fill cells. A trial of the same
script on run 4's final database, in a session of its own, gave the same
changes and figures. This is the flow's final stage.

Sign-off of the runs
--------------------

Whole sign-off runs (``signoff run signoff/weser_vr.toml``), each on its
run's final database; own scripts as listed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (timing ECO try 8)
     - Run 5, no diodes
     - Run 4, first pass
     - Second pass (the flow's final)
   * - verdict
     - OPEN, 27 pass
     - OPEN, 27 pass
     - OPEN, 27 pass
     - OPEN, 27 pass
   * - nets over the antenna ratio
     - 529
     - 528
     - 217
     - 217
   * - slew pins over 0.75 ns at ss (worst)
     - 1,146 (1.766 ns)
     - 1,146 (1.766 ns)
     - 1,235 (1.687 ns)
     - 1,235 (1.684 ns)
   * - capacitance pins at ss; slew and capacitance pins at tt
     - 5; 26 and not read
     - 5; 26 and 3
     - 5; 31 and 4
     - 5; 31 and 4
   * - setup (ss), hold (ff)
     - +0.159, +0.093 ns
     - +0.160, +0.093 ns
     - +0.123, +0.077 ns
     - +0.123, +0.077 ns
   * - recurrence, lane A and lane B
     - 0.877, 1.119 ns (fail)
     - 1.025, 1.118 ns (pass)
     - 0.962, 1.107 ns (fail)
     - 1.016, 1.079 ns (pass)
   * - SRAM capture lead, worst of 18 ports
     - not run
     - 0.449 ns (pass)
     - not run
     - 0.480 ns (pass)
   * - targets, scan flush
     - not run
     - pass, pass
     - not run
     - pass, pass
   * - cell area
     - 625,630 um2
     - 625,455 um2
     - 626,839 um2
     - 626,874 um2

Counting logic pins over the slew limit at ss (SRAM pins left out, each
pin once over both reports), the second pass has 1,175 against 1,088
without diodes: 66 of them are diodes' pins on nets already over the
limit, 51 other pins are new and 30 of run 5's are no longer over (nets
routed again). The worst pin at tt is a diode's pin (1.143 ns).
The final database's SHA-256 begins 254dd477761f6ae6, its picture is
``runs/final_timing_eco2.png``.

What is left
------------

- Antennas: 217 nets. The 105 pins that got no diode (no free site within
  6 rows and 60 um, or in the stepper's dense window) and the long wires
  whose ratio exceeds even a diode's limit. The latter need shorter metal
  runs to the gate, by a buffer or by layer changes before the wire
  climbs; the route stage's jumpers do the second for some.
- Slew: the repair on global-route parasitics sees none of the pins that
  the detailed routes put over the limit. A margin there makes the global
  router detour along the north edge; the next step is to find why the
  AXI-Lite strip there runs out of room with a few hundred more buffers
  (its ports, port buffers and hold buffers), before a margin can be used.
- Recurrence: lane A's 1.016 ns leaves 0.016 ns; the diodes' nets moved it
  by 0.063 ns, so a change of the routes near lane A's product can take it
  under 1.0 ns again.

More on the slew margin
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Change to the route stage
     - Result at global route
   * - r8, 4 threads
     - the flow's route stage with ``repair_design -slew_margin 20
       -cap_margin 20`` and its incremental global route; stopped before
       detailed routing, the global-route database saved
     - 0 overflow; setup -0.761 ns (the recurrence bound), hold -0.013
       ns; 496 nets over the antenna ratio after the jumpers; but a slew
       of 7.29 ns at ``output11414/A`` and 0.89 pF on ``place11154/X``:
       their net (``net11413``, pins within a box of 278 um at the north
       edge) has 6,485 um of guides. Counting nets whose guides exceed
       2,000 um and eight times their pins' box: 5 here, 0 on the clean
       checkout's route database. The detailed route of it was started
       and stopped after a few minutes
   * - r9, 4 threads
     - as r8, with the global router's adjustments lowered to 0.05 on
       met1 and 0 above in a 40 um strip along the north edge
       (``set_global_routing_region_adjustment``)
     - the first global route, before any repair, reported capacities of
       61 million (against about 1 million) and ended with 127 gcells
       over capacity (GRT-0116); not pursued
