Runs
====

Each row is one run, with the figures of the furthest stage it reached on
that stage's parasitics: placement parasitics at placement and the clock
tree, global-route parasitics at global route, and the extracted routes
(calibre maximum rules at ss) at sign-off. A figure from an earlier stage
names that stage. Setup is at ss_100C_1v60 with 5% OCV (10% on the SRAMs)
and 0.375 ns of uncertainty, and hold at ff_n40C_1v95 with 0.05 ns in the
flow, at every corner in sign-off. "Bound" marks a flow figure against the
recurrence bound of 11.4 ns, under which a lane's slack against the clock
is 1.1 ns more. SRAM timing rests on the kit's typical view and is an
estimate. Area is the standard-cell area, taps and repair buffers
included. DRC gives the router's violations or the sign-off result. "Not
run" means the run did not reach the stage that gives the figure, and "not
read" that the record gives none. The commit is the one whose flow ran, as
the record names it, or else the commit that recorded the run.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
   * - :doc:`synthesis_lane_count`
     - synthesis, both lane counts
     - not run
     - not run
     - not run
     - not run
     - not run
     - 452,270 (2 lanes, before scan); 453,300 at the RTL freeze
     - recorded at aeb9fce; c7378fa
   * - :doc:`placement_legalisation`, first
     - detailed placement failed (DPL-0036)
     - -1.164 (global placement)
     - not read
     - not read
     - not run
     - not run
     - not read
     - recorded at aeb9fce
   * - :doc:`placement_legalisation`, second
     - placement
     - -0.378
     - -1.485
     - +0.070
     - not run
     - not run
     - 565,340
     - recorded at aeb9fce
   * - :doc:`placement_timing`
     - placement
     - -0.376
     - -1.215
     - +0.064
     - not run
     - not run
     - 565,329
     - recorded at aeb9fce
   * - First routed run (:doc:`clock_tree`, :doc:`global_route`)
     - detailed route, stopped in its optimization passes
     - -0.163 (global route)
     - -0.542 (global route)
     - -0.071 (global route)
     - 0
     - 44,327 router violations after the first pass
     - 606,857 (clock tree)
     - recorded at 6e84d85
   * - :doc:`second_routed_run` (with :doc:`macro_pin_alignment`)
     - GDS of the finish stage, whole sign-off
     - -0.491
     - not read
     - -0.274
     - 0
     - deck passes
     - 608,756
     - 355ba62 (RTL c7378fa)
   * - :doc:`third_routed_run`, release 1.0's A0
     - final (rehang and fill), sign-off with ``--record``: 27 groups
       pass; antenna and electrical open
     - +0.054
     - not read
     - +0.019
     - 0
     - deck passes
     - 624,748
     - d775c2c
   * - :doc:`eco_stage`
     - detailed route of the whole block, completed in 6 h
     - not read
     - not read
     - not read
     - not read
     - 5,016 router violations after 65 passes
     - not read
     - c98f880
   * - :doc:`b0_eco`, release 1.0's B0
     - B0 sign-off with ``--record``: 25 groups pass; setup, the short,
       antenna and electrical fail
     - -1.220
     - not read
     - +0.020
     - 0
     - 1 met3 short (routing, LVS); deck passes
     - 624,748
     - d775c2c
   * - :doc:`b0_eco`, ``make b0-clean``
     - the short's two nets routed again alone
     - not run
     - not run
     - not run
     - not read
     - the same met3 short after 8 passes
     - not read
     - recorded at ee23dc1
   * - :doc:`b0_eco`, ``make b0-variant`` (five variants)
     - route completed, each
     - not run
     - not run
     - not run
     - not read
     - 1 to 3 violations each, always a met3 short within 2 um of (1501,
       803.5) um
     - not read
     - 980ef2b
   * - :doc:`repair_stage`, seventh try (6,969 nets routed alone)
     - route completed, 65 passes
     - not run
     - not run
     - not run
     - 4,095 (GRT-0115, in a probe of its global route)
     - 600 router violations
     - not read
     - recorded at ee23dc1
   * - :doc:`repair_stage`, eighth try (guides from a global route of
       every net)
     - route stopped after 18 passes
     - not run
     - not run
     - not run
     - 0
     - 506 router violations after 16 passes, 436 in one window of the
       stepper
     - not read
     - recorded at ecb38ff
   * - :doc:`repair_stage`, ninth try (10,416 nets)
     - route stopped after 18 passes for lack of session time
     - not run
     - not run
     - not run
     - 0
     - 221 router violations after 17 passes, 184 in that window
     - not read
     - recorded at 13d70c5
   * - :doc:`repair_stage`, tenth try (13,387 nets)
     - route completed; sign-off stopped before DRC
     - -5.000
     - not read
     - -0.485
     - 0
     - 0 router violations after 49 passes; sign-off 15 met1 and 21 met3
       spacings
     - not read
     - recorded at dc1cf3c
   * - :doc:`repair_stage`, ``make repair-reroute``
     - stopped before the first pass with DRT-0218
     - not run
     - not run
     - not run
     - GRT-0115
     - not routed
     - not read
     - recorded at ee23dc1
   * - :doc:`timing_eco`, tries 1 to 6 (release rehang database)
     - route of the changed nets
     - +0.014 (resizer, bound)
     - not read
     - met (resizer)
     - not read
     - 1 to 2 router violations (a met3 short in the bank[2]/bank[3]
       channel mouth)
     - not read
     - 839d16e
   * - :doc:`clean_checkout_signoff`, f11259a, A0
     - GDS, SIGNOFF FAIL: 22 groups pass; routing, drc, slack, clocks and
       record fail; antenna 510, electrical 1,078
     - -0.756
     - not read
     - +0.039
     - not read
     - 1 met1 spacing
     - 626,290
     - f11259a
   * - :doc:`clean_checkout_signoff`, f11259a, B0
     - GDS, SIGNOFF FAIL: 22 groups pass; drc, clocks and record fail;
       routing, lvs, antenna 511, electrical 1,095 and slack open
     - -1.541
     - not read
     - +0.039
     - not read
     - 1 met1 and 2 met3 spacings; met3 shorts in routing and LVS
     - 626,290
     - f11259a
   * - :doc:`clean_checkout_signoff`, b2767ef, A0
     - GDS, SIGNOFF FAIL: 23 groups pass; routing, drc, slack and record
       fail; antenna 530, electrical 1,145
     - -1.087
     - not read
     - +0.093
     - not read
     - 1 met1 spacing
     - 625,217
     - b2767ef
   * - :doc:`clean_checkout_signoff`, b2767ef, B0
     - GDS, SIGNOFF FAIL: 24 groups pass; drc and lvs fail (lvs on a
       pending row with nothing under it)
     - -1.235
     - not read
     - not read
     - not read
     - A0's met1 spacing
     - not read
     - b2767ef
   * - :doc:`timing_eco`, try 7 (b2767ef's rehang database)
     - GDS, SIGNOFF FAIL: 24 groups pass, slack and clocks among them;
       routing, drc and lvs fail; antenna 529, electrical 1,147
     - passes
     - not read
     - passes
     - not read
     - 4 routing violations that the router did not report; 1 short in
       LVS
     - not read
     - recorded at 397a9ba
   * - :doc:`timing_eco`, try 8
     - GDS, SIGNOFF OPEN: 27 groups pass; antenna 529, electrical 1,146
     - +0.159
     - not read
     - +0.093
     - not read
     - passes (router 0 after 9 passes)
     - 625,630
     - efde95b
   * - :doc:`b0_eco`, B0 on try 8's database
     - GDS, SIGNOFF FAIL: 24 groups pass; drc and lvs fail; antenna 529,
       slack, electrical
     - -1.086
     - not read
     - not read
     - not read
     - 1 met1 spacing (``product[7]``), m1.2
     - not read
     - efde95b
   * - :doc:`route_repair`, r4 (slew margin 30)
     - route stage: global route after the repair failed (GRT-0232)
     - -0.717 (repair, bound)
     - not read
     - not read
     - not read
     - not run
     - not read
     - 3524a52
   * - :doc:`route_repair`, r5 (margin 30, new global route)
     - route stage: global route failed (GRT-0116)
     - -0.717 (repair, bound)
     - not read
     - not read
     - 19
     - not run
     - not read
     - 3524a52
   * - :doc:`route_repair`, r6 (margin 20, new global route, diodes)
     - route stage: global route after the diodes failed (GRT-0232)
     - -0.717 (repair, bound)
     - not read
     - not read
     - 0 before the diodes
     - not run
     - not read
     - 3524a52
   * - :doc:`route_repair`, r7 (margin 20, new global route)
     - route stage, stopped at the start of detailed routing
     - -5.539 (global route)
     - not read
     - not read
     - 0
     - not run
     - not read
     - 3524a52
   * - :doc:`route_repair`, r8 (margin 20, incremental global route)
     - route stage, detailed route stopped early
     - -0.761 (global route, bound)
     - not read
     - -0.013
     - 0
     - not run
     - not read
     - recorded at 1c5738f
   * - :doc:`route_repair`, r9 (r8 with a north-strip region adjustment)
     - route stage: first global route failed (GRT-0116)
     - not run
     - not run
     - not run
     - 127
     - not run
     - not read
     - recorded at 1c5738f
   * - :doc:`route_repair`, run 1
     - timing ECO stopped: 15 nets without a wire
     - not run
     - not run
     - not run
     - not read
     - 6 router violations after 64 passes
     - not read
     - 3524a52
   * - :doc:`route_repair`, run 2
     - timing ECO stopped: retry with DRT-0053
     - not run
     - not run
     - not run
     - not read
     - 2 router violations after 64 passes
     - not read
     - de7bb90
   * - :doc:`route_repair`, run 3
     - timing ECO stopped: retry with DRT-0053
     - not run
     - not run
     - not run
     - not read
     - 1 router violation after 64 passes
     - not read
     - a9edd29
   * - :doc:`route_repair`, run 5 (``ECO_DIODES=0``)
     - GDS, SIGNOFF OPEN: 27 groups pass; antenna 528, electrical 1,146;
       recurrence 1.025 and 1.118 ns
     - +0.160
     - not read
     - +0.093
     - not read
     - passes (router 0 after 8 passes)
     - 625,455
     - a9edd29
   * - :doc:`route_repair`, run 4 and the second pass
     - GDS, SIGNOFF OPEN: 27 groups pass; antenna 217, electrical 1,235;
       recurrence 1.016 and 1.079 ns
     - +0.123
     - not read
     - +0.077
     - not read
     - passes (router 0 on 113 nets)
     - 626,874
     - 04a4333, second pass 1c5738f
   * - :doc:`b0_eco`, B0 on the second pass's database
     - GDS, SIGNOFF FAIL: 24 groups pass; drc and record fail; antenna
       218, slack, electrical 1,259
     - -0.931
     - not read
     - not read
     - not read
     - 1 met2 spacing (``registers/_0217_``), m2.2
     - not read
     - 1c5738f
   * - :doc:`eco_antennas`, s1 (slew sizing)
     - second pass stopped in the route of the changed nets
     - not run
     - not run
     - not run
     - not read
     - 6,030 after 11 passes
     - not read
     - recorded at 97adc49
   * - :doc:`eco_antennas`, s2 (slew sizing in place)
     - as s1
     - not run
     - not run
     - not run
     - not read
     - 5,023 after 5 passes
     - not read
     - recorded at 97adc49
   * - :doc:`eco_antennas`, s4 (slew sizing in place, 0.74 ns)
     - as s1
     - not run
     - not run
     - not run
     - not read
     - 6,635 after 3 passes
     - not read
     - recorded at 97adc49
   * - :doc:`eco_antennas`, s3 (diodes)
     - second pass routed; antennas 174 nets
     - not read
     - not read
     - not read
     - not read
     - passes (router 0 after 18 passes)
     - not read
     - recorded at 97adc49
   * - :doc:`eco_antennas`, s5 (SRAM input buffers, diodes)
     - second pass routed; antennas 141 nets
     - not read
     - not read
     - not read
     - not read
     - passes (router 0 after 17 passes)
     - not read
     - recorded at 97adc49
   * - :doc:`eco_antennas`, s6 (buffers, diodes, third pass)
     - GDS, SIGNOFF OPEN: 27 groups pass; antenna 95, electrical 1,240;
       recurrence 1.024 and 1.111 ns
     - +0.122
     - not read
     - +0.080
     - not read
     - passes (router 0 after 4 passes on 135 nets)
     - 628,072
     - recorded at 97adc49
   * - :doc:`b0_eco`, B0 on s6's database
     - GDS, SIGNOFF FAIL: 25 groups pass; routing (a pending row with
       nothing under it) and record fail; antenna 96, slack, electrical
       1,267
     - -0.899
     - not read
     - +0.080
     - not read
     - passes (0 after ``eco/b0_clean.tcl``)
     - not read
     - 56b466a
   * - :doc:`clean_checkout_signoff`, e57e34a to the route stage, then
       56b466a, A0
     - GDS, SIGNOFF OPEN: 27 groups pass; antenna 95, electrical 1,240;
       the same final database as s6
     - +0.122
     - not read
     - +0.080
     - not read
     - passes
     - 628,072
     - 56b466a (route at e57e34a)
   * - :doc:`clean_checkout_signoff`, the same clone, B0
     - GDS, SIGNOFF OPEN: 27 groups pass; antenna 96, slack, electrical
       1,267; ``b0-base-layers`` fails (li1, 2 places)
     - -0.899
     - not read
     - +0.080
     - not read
     - passes
     - not read
     - 56b466a
   * - :doc:`slew_estimates`, measurement on the route database of a
       rebuild of 456e1e1
     - 1,125 slew pins on 337 nets at ss on extracted routes, 77 on the
       global-route estimate, 0 on the placement estimate
     - -1.087 (route database, clk)
     - not read
     - not read
     - not read
     - not run
     - not read
     - recorded at ae5443e
   * - :doc:`slew_estimates`, placement repair with a 30% slew margin
     - route stage; slew on extracted routes not measured
     - -1.009 (global route)
     - -12.425
     - -0.045
     - 0
     - passes (router 0)
     - not read
     - dbfb618
   * - :doc:`eco_antennas`, fourth pass run 1
     - stopped in the route of the changed nets; retry with DRT-0218
     - not run
     - not run
     - not run
     - not read
     - 6 violations in the stepper's window
     - not read
     - recorded at ae5443e
   * - :doc:`eco_antennas`, fourth pass run 2
     - stopped by hand in the retry
     - not run
     - not run
     - not run
     - not read
     - the same 6 violations
     - not read
     - recorded at ae5443e
   * - :doc:`eco_antennas`, rebuild of 456e1e1 with fourth pass run 3,
       whole sign-off
     - GDS, SIGNOFF OPEN: 28 groups pass; antenna 66, electrical 1,245
       slew and 5 capacitance pins at ss
     - +0.122
     - not read
     - +0.080
     - not read
     - passes (router 0 after 11 passes on 106 nets)
     - 628,172
     - 170b7a5
   * - :doc:`b0_eco`, B0 in the same ``make signoff``
     - GDS, SIGNOFF OPEN: 28 groups pass; antenna 67, slack, electrical
       1,270 and 7; li1 differs in 3 places
     - -0.862 (lane A's recurrence)
     - -1.413
     - +0.080
     - not read
     - passes (after ``eco/b0_clean.tcl``)
     - 628,172
     - 170b7a5
   * - :doc:`slew_estimates`, V1 (slow corner's layer values)
     - route stage: the first global route stopped with GRT-0116
     - -0.218 (clock tree, slow corner's values)
     - -0.535
     - +0.121
     - 5
     - not run
     - not read
     - f8782b2
   * - :doc:`slew_estimates`, V2 (V1 with a 30% placement margin), first
       route stage
     - route stage: the incremental global route stopped with GRT-0232
     - -0.503 (global route, bound)
     - not read
     - +0.082
     - stopped (GRT-0232)
     - not run
     - not read
     - f8782b2
   * - :doc:`slew_estimates`, V2, second route stage (setup repair on the
       platform's values)
     - as the first
     - -0.124 (global route, bound)
     - not read
     - +0.085
     - stopped (GRT-0232)
     - not run
     - not read
     - 3a65b4d
   * - :doc:`slew_estimates`, V2, third route stage (a new global route
       after the repairs)
     - route stage: GRT-0116 after 50 congestion iterations
     - not read
     - not read
     - not read
     - 42
     - not run
     - not read
     - 7a9a113
   * - :doc:`slew_estimates`, V1 again, its first global route's overflow
       allowed
     - route stage: stopped in the incremental global route, which took
       the clock nets' non-default rules off (GRT-0273)
     - -0.073 (global route, bound)
     - not read
     - +0.083
     - 5 (first route)
     - not run
     - not read
     - de55e55
   * - :doc:`slew_estimates`, V3 (the slow corner's values in the route
       stage's slew repair alone)
     - route stage routed clean (0 after 33 passes); 275 slew pins at ss
       on its extracted routes, worst 9.71 ns; 504 antenna nets
     - -0.773 (global route, bound)
     - -3.116
     - +0.062
     - 0
     - passes (router 0)
     - not read
     - de55e55
   * - :doc:`sram_pin_buffers`, first (registers and buffers at both
       macro kinds' pins, outline sized from the netlist)
     - first global route failed (GRT-0116)
     - -0.413 (placement, bound)
     - -1.048
     - +0.085
     - 20
     - not run
     - not read
     - e9d5148
   * - :doc:`sram_pin_buffers`, second (outline frozen)
     - first global route failed (GRT-0116)
     - -0.217 (placement, bound)
     - -0.618
     - +0.117
     - 432
     - not run
     - not read
     - f8a39dd
   * - :doc:`slew_estimates`, second slew repair after the incremental
       global route (8908650's placement)
     - route stage failed in the second incremental global route
       (GRT-0232)
     - -0.101 (global route, bound)
     - not read
     - +0.085
     - 0 in the first global route
     - not run
     - not read
     - 8908650
   * - :doc:`carry_select_run`
     - route stage (extracted routes); the diode stage after it failed
       (133 violations, then DRT-0218)
     - -0.316
     - not read
     - -1.838
     - 0
     - 0 (router, 40 passes)
     - not read
     - 973c59b
   * - :doc:`clock_detours`
     - sign-off of A0: SIGNOFF FAIL (clocks: port skew 0.603 ns; record);
       antenna 296 nets, electrical 326 slew and 25 capacitance pins at
       ss; B0 (ECO at 4b79135): SIGNOFF FAIL, setup -0.740 ns on AXI-Lite
       paths, an open tie net and a short
     - +0.050
     - not read
     - +0.093
     - 0
     - passes
     - 638,360
     - aac53ff
   * - :doc:`detours`
     - sign-off of A0: SIGNOFF OPEN after the clocks row's removal
       (antenna 288 nets, electrical 178 slew and 4 capacitance pins at
       ss, record); B0: SIGNOFF OPEN after the removal of four rows
       (setup -0.176 ns, antenna 290, electrical 212 / 10, record), and
       with the status bit's spare buffers (ECO at a9c1ab8) SIGNOFF OPEN
       with setup -0.014 ns on lane B's rounded half
     - +0.112
     - not read
     - +0.107
     - 0
     - passes
     - 638,340
     - 31929d8
   * - :doc:`reset_crossings`, from synthesis
     - route stage: first global route failed (GRT-0116)
     - +0.206 (clock tree)
     - 0 (clock tree)
     - +0.101 (clock tree)
     - 20
     - not run
     - not read
     - 9e40d72
   * - :doc:`reset_crossings`, met2 0.15, met3 and met4 0.05
     - route stage: global route after the repair failed (GRT-0232)
     - +0.206 (clock tree)
     - 0 (clock tree)
     - +0.101 (clock tree)
     - 0 before the repair, 61 in a new route after it
     - not run
     - not read
     - 05956be
   * - :doc:`reset_crossings`, met1 0.20, met2 0.10, met3 and met4 0
     - route stage: detailed routing, 4,057 router violations after pass
       8, stopped in pass 10
     - -0.842 (global route, bound; lane B 0.258 against ``clk``)
     - -6.207 (global route, bound)
     - +0.082 (global route)
     - 0
     - not read
     - not read
     - 77653d0
   * - :doc:`reset_crossings`, second start of the route stage
     - route stage: detailed routing, 1,169 router violations after pass
       14, stopped in pass 15
     - -0.842 (global route, bound)
     - -6.207 (global route, bound)
     - +0.082 (global route)
     - 0
     - 1,169 (router, pass 14)
     - not read
     - 7efd411
   * - :doc:`reset_crossings`, scratch: met1 at 0.30
     - route stage: detailed routing, 44,575 router violations after
       pass 1 (stopped in pass 2)
     - -0.684 (global route, bound)
     - -4.813 (global route, bound)
     - +0.079 (global route)
     - 0
     - 44,575 (router, pass 1)
     - not read
     - 7efd411 with met1 0.30
   * - :doc:`reset_crossings`, scratch: routability-driven placement
     - placement: detailed placement failed (DPL-0036)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - 7efd411 with ``-routability_driven``
   * - :doc:`reset_crossings`, scratch: stepper cells padded at
       detailed placement
     - placement
     - -0.267
     - -0.716
     - +0.114
     - not run
     - not run
     - not read
     - 7efd411 with one site of padding
   * - :doc:`reset_crossings`, scratch: the same padding set before
       global placement
     - placement
     - -0.268
     - -0.718
     - +0.114
     - not run
     - not run
     - not read
     - 7efd411 with one site of padding
   * - :doc:`reset_crossings`, scratch: met1 at 0.40 and 0.50
     - route stage, global route
     - not read
     - not read
     - not read
     - 0 at 0.40 (40.1% usage); 46 at 0.50
     - not run
     - not read
     - 7efd411 with met1 at 0.40 or 0.50
   * - :doc:`reset_crossings`, scratch: one site of global-placement
       padding on every cell
     - detailed placement failed (DPL-0036)
     - -1.748 (global placement)
     - not read
     - not read
     - not run
     - not run
     - not read
     - 0df00c1 with ``-pad_left 1 -pad_right 1``
   * - :doc:`reset_crossings`, third start of the route stage (RTL of
       9dc2699, met1 0.30)
     - route stage, detailed routing pass 27 (no database)
     - -0.547 (global route, bound)
     - -2.299 (global route)
     - +0.102 (global route)
     - 0
     - 133 router violations after pass 26
     - not read
     - 0df00c1
   * - :doc:`reset_crossings`, scratch: the route stage stopped after
       pass 12, violating nets routed again in three sessions
     - route stage failed (87 violations after three tries)
     - -0.547 (global route, bound)
     - -2.299 (global route)
     - +0.102 (global route)
     - 0
     - 87 router violations, 84 in the stepper's window
     - not read
     - 048a356 with ``-droute_end_iter 12`` and retries
   * - :doc:`reset_crossings`, scratch: partial placement blockage at
       50% over the stepper's window
     - detailed placement failed (DPL-0036)
     - +0.056 (global placement)
     - not read
     - not read
     - not run
     - not run
     - not read
     - bdd0368 with ``create_blockage``
   * - :doc:`reset_crossings`, fourth start: every reset flop padded at
       legalisation (RTL of bdbf3ff)
     - route stage, first global route failed (GRT-0116)
     - +0.050 (clock tree, bound)
     - 0.000 (clock tree)
     - +0.120 (clock tree)
     - 50 gcells
     - not run
     - not read
     - 70625a9
   * - :doc:`reset_crossings`, scratch: the stepper's reset flops padded
       at legalisation
     - route stage, detailed routing read up to pass 41; its end not read
     - -0.226 (global route, bound)
     - -0.655 (global route)
     - +0.086 (global route)
     - 0
     - 4 router violations after pass 41 (from pass 32)
     - not read
     - 4c18c83
   * - :doc:`reset_crossings`, scratch: soft blockages east of both
       ray-state macros and a partial blockage over the stepper's window
     - placement stage failed (RSZ-3006 after port buffering)
     - -0.362 (global placement)
     - not read
     - not read
     - not run
     - not run
     - not read
     - 4c18c83 with ``create_blockage``
   * - :doc:`reset_crossings`, fifth start: the flow of the padding
       from synthesis (RTL of bdbf3ff)
     - route stage, detailed routing stopped in pass 53
     - -0.226 (global route, bound)
     - -0.655 (global route)
     - +0.086 (global route)
     - 0
     - 4 router violations after pass 32, 1 after pass 43
     - not read
     - 4c18c83
   * - :doc:`reset_crossings`, sixth start: the route stage ending
       after pass 32, then the rehang stage (RTL of bdbf3ff)
     - rehang stage failed (14 router violations after six tries)
     - -0.226 (global route, bound)
     - -0.655 (global route)
     - +0.086 (global route)
     - 0
     - route stage 4 after pass 32; rehang stage 28, 23, 13, 21, 21, 14
       after its six tries, all in the stepper's window
     - not read
     - 7030f16 and 3de69da; 3de69da with six tries
   * - :doc:`reset_crossings`, seventh start: the route stage from
       synthesis on a slower machine, stopped in detailed routing
     - route stage, detailed routing after pass 14 (stopped; no database)
     - -0.226 (global route, bound)
     - -0.655 (global route)
     - +0.086 (global route)
     - 0
     - 267 after pass 14, each pass's count equal to the fourth to
       sixth starts'
     - not read
     - c8e8a4c
   * - :doc:`reset_crossings`, eighth start: the route stage from the
       seventh start's clock-tree database, then the rehang stage with
       its pushes (RTL of bdbf3ff)
     - rehang stage, first route of the pushed cells' nets after pass
       16 when recorded (no rehang database yet)
     - -0.226 (global route, bound)
     - -0.655 (global route)
     - +0.086 (global route)
     - 0
     - route stage 4 after pass 32 (each pass's count equal to the
       sixth start's); rehang stage's first route 829 after pass 0, 41
       after passes 14 and 15, 21 after pass 16
     - not read
     - 310863c

``runs/signoff.csv`` is written by ``signoff run signoff/weser_vr.toml
--record`` (``signoff/weser_vr_b0.toml`` for B0). It holds release 1.0's
figures, with B0's slack rows renewed from the B0 on s6's database (setup
-0.899 ns, hold +0.080 ns). Release 1.0 and the clean checkouts that did
not rebuild its databases are summed up in :doc:`release_history`.

Other records
-------------

- :doc:`bench_and_mutants`: the testbench, its throughput window and the
  surviving mutants
- :doc:`own_checks`: each own check on a passing and a failing input
- :doc:`read_order`: the order of a read against a write on the AXI-Lite
  port, in the testbench's read model and its directed cases
- :doc:`b0_trial`: the trial of both B0 changes on the second routed
  run's database
- :doc:`placement_repeat`: the flow's own mirroring pass, and whether the
  scan and clock-tree stages repeat from session to session
- :doc:`release_history`: release 1.0's figures and the flows that did not
  repeat

Pictures
--------

Each picture shows met1 to met5 of a final A0 database
(``flow/layout_picture.py`` on its ``final.gds``). The eight voxel banks
stand in two rows, the ray-state macros at the east end, and the standard
cells fill the central channel, the strips and the gaps.

``final.png`` is of the third routed run (release 1.0),
``final_timing_eco.png`` of timing ECO try 8 (SHA-256 of the database
bc4be68c764fc781...), ``final_timing_eco2.png`` of the second pass of
:doc:`route_repair` (254dd477761f6ae6..., with 553 antenna diodes),
``final_timing_eco3.png`` of run s6 of :doc:`eco_antennas` (three passes,
12fcdb4bb611b304..., with 89 antenna buffers and 66 more diodes),
``final_timing_eco4.png`` of the fourth pass signed off at 170b7a5
(f59007fda9ceffad..., with 38 more diodes), ``final_clock_detours.png``
of the whole run of the carry select at aac53ff (9bfb69eb6df3a575...), the
first final database of the carry-select RTL, and ``final_detours.png``,
below, of the run with the detoured nets routed again at 31929d8
(e683b1c068adb984...).

.. image:: final_detours.png
   :width: 700
