Repairs before detailed routing, diodes on the detailed routes and the recurrence start
=======================================================================================

The flow's final A0 database of timing ECO try 8 (:doc:`timing_eco`) left
three items open: 529 nets over the antenna ratio, 1,146 pins over the
0.75 ns slew limit at ss, and lane A's recurrence at 0.877 ns against the
specification's 1.0 ns. This record reads the causes in that sign-off's
reports, and holds the runs of a slew margin in the route stage, of
antenna diodes on the detailed routes, of a new clock leaf for the
recurrence start, and of a second sizing pass.

What the reports show
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figures
     - Reading
   * - slew at ss
     - 1,088 logic pins over 0.75 ns, 959 of them below 0.9 ns and 27
       above 1.1 ns; 343 in the stepper, 151 in the ray states, 146 in the
       registers
     - the route stage's ``repair_design`` on global-route parasitics found
       no pin over the limit, so the detailed routes are slower than their
       estimate by up to about a fifth, more on detours
   * - antennas
     - 529 nets, 690 pin and layer entries (met3 509, met4 83, met2 79,
       met1 19); the side-area limit is 400 on 535 entries, and 155
       entries already have diffusion on the net and still exceed it, up
       to 13,910
     - one diode raises a bare gate's limit from 400 to about 2,770 in
       the checker, which covers every entry at 400 (worst 709)
   * - lane A recurrence
     - 0.877 ns from ``load_start`` (leaf ``clknet_leaf_342``) to
       ``accumulator[0]`` (leaf ``clknet_leaf_338``); below the last
       common buffer the launch clock takes 1.047 ns (late) and the
       capture clock 0.922 ns (early)
     - 0.125 ns of clock skew, as much as the shortfall (0.123 ns)

Slew margin in the route stage
------------------------------

Each run started from the clean checkout's clock-tree database (SHA-256
c8195b79...) with the route stage's ``repair_design`` given a slew and
capacitance margin. None reached detailed routing with a usable result.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - r4
     - margin 30 (capacitance 20), diodes after the jumpers
     - 2,256 cells resized, 764 buffers, setup repaired to -0.717 ns
       against the recurrence bound (r5 and r6 alike); the incremental
       global route stopped with GRT-0232 after 16 minutes
   * - r5
     - as r4, a new global route of every net after the repair
     - 19 gcells over capacity near the north and east edges (GRT-0116)
   * - r6
     - as r5, margin 20
     - 0 overflow; 1,781 diodes on the 489 nets that jumpers left, and the
       incremental route then stopped with GRT-0232
   * - r7
     - as r6 without the diodes
     - 0 overflow, but setup -5.539 ns at global route from
       ``s_axil_wdata[20]``: global routes of several millimetres on two
       AXI-Lite nets at the north edge; stopped
   * - r8
     - margin 20, the incremental global route
     - 0 overflow, setup -0.761 ns against the recurrence bound, hold
       -0.013 ns; a slew of 7.29 ns at ``output11414/A``, whose net (pins
       within 278 um) has 6,485 um of guides; 5 nets with guides over
       2,000 um and eight times their pins' box (0 on the flow's route)
   * - r9
     - as r8, the global router's adjustments lowered in a 40 um strip
       along the north edge
     - capacities of 61 million reported, 127 gcells over capacity
       (GRT-0116)

Diodes on the detailed routes
-----------------------------

The gate pins over the ratio on the detailed routes get diodes in the
timing ECO, and their nets are routed with the changed cells' nets
(``route_alone``, guides from each net's own wire). The tries ran on the
clean checkout's rehang database.

.. list-table::
   :header-rows: 1

   * - Try
     - Diodes
     - Result
   * - 1, 2
     - ``repair_antennas -diode_only``, margin 10: 1,984 diodes on 609
       nets
     - the repair takes the wires off the nets that it gives diodes, so
       they had no wire to take guides from; the stage now stops on that
   * - 3 to 5
     - as 2, each wire copied before and put back after
     - 2,956 nets routed; 11 violations from pass 47 to 53; stopped
   * - 6
     - 658 diodes left at the gate for the legaliser
     - 2,133 nets routed (837 on changed cells, 1,296 whose wires they
       cross); 7 violations from pass 33 to 48; stopped
   * - placement trial
     - 658, each on the nearest free pair of sites within 6 rows and 60 um
       that no other net's li1, mcon or met1 crosses: 563 placed so
     - 787 nets to route; this is the stage's rule (``insert_diodes``)

The recurrence start on the endpoint's leaf
-------------------------------------------

In a trial on the clean checkout's final database, with the SPEF of the
old connection, lane A's ``load_start`` on the leaf of ``accumulator[0]``
gave lane A 0.991 ns (from 0.877 ns). The rehang stage now makes such a
move where the timer shows a gain, the leaf has the same clock source and
its driver lies within 150 um. On the clean checkout's routes it moved
lane A's ``load_start`` from ``clknet_leaf_342`` to ``clknet_leaf_338``
(driver 76 um away) and left lane B.

Runs on the clean checkout's routes
-----------------------------------

Each run took the route database of the clean checkout of b2767ef and ran
the rehang stage, the timing ECO, the final stage, GDS, the recurrence
script and sign-off, at 8 threads unless noted.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Timing ECO
     - Result
   * - 1
     - 3524a52
     - 658 diodes (95 left to the legaliser), 1,141 nets
     - 6 violations after 64 passes; 15 nets of lane A's product had lost
       their wires. Nets without a wire are now routed too
   * - 2
     - de7bb90
     - as 1, 1,156 nets
     - 2 violations in the stepper's dense window, on diodes' nets; the
       retry stopped with DRT-0053, and a retry with pin access computed
       again left 3 after 24 passes. Diodes now go only on free sites
   * - 3
     - a9edd29
     - 563 diodes on free sites, 827 nets
     - 1 met3 spacing at (1500.14, 696.93) um on a diode's net after 64
       passes; the retry, with pin access computed again, stopped with
       DRT-0053
   * - 4
     - 04a4333
     - as 3, no diode in the dense window (x 1,400 to 1,600 um, y 500 to
       800 um): 553 diodes, 818 nets
     - 0 violations after 28 passes
   * - 5 (``ECO_DIODES=0``, 4 threads)
     - a9edd29
     - no diodes, 372 nets
     - 0 violations after 8 passes

``ECO_DIODES`` is removed from the flow since, and commit 972eadb holds
it. Run 4's lane A recurrence read 0.962 ns on its extracted routes against
1.025 ns without diodes. The data path was 0.063 ns slower in cells of
lane A's product whose nets had been routed again, and the first pass had
sized on the rehang stage's parasitics. A second pass (``make
timing-eco2``, at 1c5738f) sizes again on the first pass's extracted
routes, with no diodes: 8 cells resized, pins swapped on 14, 113 nets
routed, 0 violations. Run again from 59549a9 on run 4's rehang database,
the first pass wrote the same database (SHA-256 85a01426cd39238c...) and
the final stage the same final database (254dd477761f6ae6...).

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (try 8)
     - Run 5, no diodes
     - Run 4, first pass
     - Second pass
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
   * - slew pins at ss (worst)
     - 1,146 (1.766 ns)
     - 1,146 (1.766 ns)
     - 1,235 (1.687 ns)
     - 1,235 (1.684 ns)
   * - setup (ss), hold
     - +0.159, +0.093 ns
     - +0.160, +0.093 ns
     - +0.123, +0.077 ns
     - +0.123, +0.077 ns
   * - recurrence, lane A and B
     - 0.877, 1.119 ns
     - 1.025, 1.118 ns
     - 0.962, 1.107 ns
     - 1.016, 1.079 ns
   * - SRAM capture lead
     - not run
     - 0.449 ns
     - not run
     - 0.480 ns
   * - cell area (um2)
     - 625,630
     - 625,455
     - 626,839
     - 626,874

The second pass became the flow's final stage. Its 1,175 logic pins over
the slew limit at ss, against 1,088 without diodes, include 66 diodes'
pins on nets already over the limit.

What failed or was left
-----------------------

Every slew margin in the route stage left global routing with overflow or
with detours along the north edge, and why the AXI-Lite strip there runs
out of room was not found. The diodes leave 217 nets: 105 pins got no
diode, and the long wires whose ratio exceeds even a diode's limit need a
shorter metal run to the gate. Lane A's 1.016 ns leaves 0.016 ns, and
routes changed near lane A's product can take it under 1.0 ns again.
