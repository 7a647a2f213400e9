Runs
====

The first table holds the early runs, a row each, which stopped at
placement with ideal clocks and placement parasitics. Each later table is one
routed run, a row for each stage it reached, and says which parasitics its
figures use. Setup figures are at ss_100C_1v60 with 5% OCV (10% on the SRAMs) and
0.375 ns of uncertainty, hold at ff_n40C_1v95 with 0.05 ns. SRAM timing
rests on the kit's typical view and is an estimate. Area is the standard-cell area, taps and repair buffers
included.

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
   * - :doc:`synthesis_lane_count`
     - synthesis, both lane counts
     -
     -
     -
     -
     -
     - 452,270 (2 lanes, before scan)
   * - :doc:`placement_legalisation`, first
     - detailed placement failed (DPL-0036)
     - -1.164 (global)
     -
     -
     - not run
     - not run
     -
   * - :doc:`placement_legalisation`, second
     - placement
     - -0.378
     - -1.485
     - 0.070
     - not run
     - not run
     - 565,340
   * - :doc:`placement_timing`
     - placement
     - -0.376
     - -1.215
     - 0.064
     - not run
     - not run
     - 565,329

The first routed run takes the RTL with the reworked threshold compare and
AXI-Lite readies through every stage (``make route``; global and detailed
routing in a scratch build from the same clock-tree database, see
:doc:`global_route`). Placement figures use placement parasitics, clock-tree
figures propagated clocks on placement parasitics.

.. list-table::
   :header-rows: 1

   * - First routed run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - place
     - placement
     - +0.556
     - 0
     - 0.059
     - not run
     - not run
     -
   * - dft (164 spare clusters, 8 chains)
     - scan and spares
     -
     -
     -
     - not run
     - not run
     -
   * - :doc:`clock_tree`
     - clock tree
     - +0.119
     - 0
     - +0.121
     - not run
     - not run
     - 606,857
   * - :doc:`global_route`, first adjustments
     - global route, stopped
     -
     -
     -
     - not resolved after 25 min
     - not run
     -
   * - :doc:`global_route`
     - global route and repair
     - -0.163
     - -0.542
     - -0.071
     - 0
     - not run
     -
   * - :doc:`global_route`, detailed routing
     - detailed route, optimization passes (not finished)
     -
     -
     -
     - 0
     - 44,327 after the first pass
     -

The second routed run takes the RTL of c7378fa through every stage with
the flow of 355ba62 (see :doc:`second_routed_run` and
:doc:`macro_pin_alignment`). Global-route figures use global-route
parasitics, detailed-route figures the platform's extraction, and the last
row the sign-off run.

.. list-table::
   :header-rows: 1

   * - Second routed run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - place
     - placement
     - +0.571
     - 0
     - +0.065
     - not run
     - not run
     -
   * - cts
     - clock tree
     - +0.226
     - 0
     - +0.120
     - not run
     - not run
     -
   * - route, global
     - global route and repair
     - -0.346
     - -2.067
     - -0.164
     - 0
     - not run
     -
   * - route, detailed
     - detailed route
     - -0.033
     - -0.040
     - -0.279
     - 0
     - 0 router violations
     -
   * - eco
     - stopped, DRT-1231
     -
     -
     -
     -
     - 23,264 in its first pass
     -
   * - finish, sign-off
     - GDS, whole sign-off
     - -0.491
     -
     - -0.274
     - 0
     - deck passes
     - 608,756

``runs/signoff.csv`` is written by ``signoff run signoff/weser_vr.toml
--record`` (and ``signoff/weser_vr_b0.toml`` for B0). It now holds the
final database of the third routed run, below.

The third routed run keeps the RTL of c7378fa and changes the tree, ports,
corners and repairs (see :doc:`third_routed_run`). Placement and tree
figures use placement parasitics, global-route figures global-route
parasitics; setup figures include the flow's recurrence bound.

.. list-table::
   :header-rows: 1

   * - Third routed run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - place
     - placement
     - -0.541
     - -2.491
     - +0.117
     - not run
     - not run
     - 569,590
   * - cts
     - clock tree
     - +0.036
     - 0
     - +0.120
     - not run
     - not run
     - 635,404
   * - route, global
     - global route and repair
     - -1.007
     - -3.061
     - -0.029
     - 0
     - not run
     -
   * - route, detailed
     - detailed route
     -
     -
     -
     - 0
     - 0 router violations after 36 passes
     -
   * - finish, sign-off
     - whole sign-off of the route stage's database
     - passes
     -
     - +0.018
     - 0
     - deck passes
     - 624,750
   * - :doc:`eco_stage`
     - detailed route of the whole block, completed in 6 h; not the
       final stage
     -
     -
     -
     -
     - 5,016 router violations after 65 passes
     -
   * - rehang (clock pin moves, routed alone)
     - 2 leaf nets routed again
     -
     -
     -
     - 0
     - 0 router violations after 4 passes
     -
   * - final (rehang and fill), sign-off with ``--record``
     - whole sign-off: 27 groups pass; antenna and electrical open
     - +0.054
     -
     - +0.019
     - 0
     - deck passes
     - 624,748
   * - :doc:`b0_eco`, sign-off with ``--record``
     - B0's whole sign-off: 25 groups pass; setup, one short (routing and
       LVS), antenna and electrical fail
     - -1.220
     -
     - +0.020
     - 0
     - deck passes; 1 short in the routing check
     - 624,748
   * - :doc:`repair_stage` (diodes, buffers and resized cells on the
       rehang database, 6,969 nets routed alone); an experiment, not in
       the flow
     - route with 64 passes completed
     -
     -
     -
     -
     - 600 router violations after 64 passes
     -
   * - :doc:`repair_stage`, eighth try (guides from a global route of
       every net, its wires taken off for it); an experiment, not in the
       flow
     - route stopped after 18 passes, not converging
     -
     -
     -
     - 0 (global route of every net)
     - 506 router violations after 16 passes, 436 in one window of the
       stepper
     -
   * - :doc:`repair_stage`, ninth try (also the held nets of one dense
       window of the stepper routed again, 10,416 nets)
     - route stopped after 18 passes for lack of session time
     -
     -
     -
     - 0 (global route of every net)
     - 221 router violations after 17 passes, 184 in that window
     -
   * - :doc:`repair_stage`, tenth try (13,387 nets, the held nets of a
       400 x 400 um window of the stepper routed again)
     - route completed, final database signed off in part (stopped
       before DRC)
     - -5.000
     -
     - -0.485
     - 0 (global route of every net)
     - 0 router violations after 49 passes; sign-off: 15 met1 and 21
       met3 spacings; antennas 230, 794 slew pins
     -
   * - :doc:`timing_eco`, tries 1 to 6 (release database)
     - route of the changed nets; 1 to 2 violations left each time
     - +0.014 (resizer, against the recurrence bound)
     -
     -
     -
     - 1 to 2 router violations (one met3 short in the bank[2]/bank[3]
       channel mouth)
     -
   * - repair_reroute (the nets of those violations routed again alone in
       a session of their own)
     - stopped before the first pass with DRT-0218 (a guide that does
       not reach an SRAM pin)
     -
     -
     -
     -
     - not routed
     -
   * - :doc:`b0_eco`, ``make b0-clean`` (the short's two nets routed again
       alone in a session of their own)
     - route completed
     -
     -
     -
     -
     - the same met3 short after 8 passes
     -
   * - :doc:`b0_eco`, ``make b0-variant`` (five variants: another copy
       of ``read_idle``, the second-nearest spare, the global route's
       taken wires put back, and pairs)
     - route completed, each
     -
     -
     -
     -
     - 1 to 3 violations each, always a met3 short within 2 um of
       (1501, 803.5) um
     -

The sign-off from a clean checkout (:doc:`clean_checkout_signoff`) ran
every stage again from the committed files of f11259a with 8 threads. Its
placement mirrored one cell differently from the release build, so its
databases differ from the release's; its figures are on extracted routes
at sign-off.

.. list-table::
   :header-rows: 1

   * - Clean checkout
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - route (global-route repair)
     - global route
     - -0.796
     - -4.398
     - +0.039
     - 0
     - not run
     -
   * - A0 sign-off
     - GDS, SIGNOFF FAIL (22 pass; fail: routing, drc, slack, clocks,
       record; open: antenna 510, electrical 1,078)
     - -0.756
     -
     - +0.039
     -
     - 1 met1 spacing
     - 626,290
   * - B0 sign-off
     - GDS, SIGNOFF FAIL (22 pass; fail: drc, clocks, record; open:
       routing, lvs, antenna 511, electrical 1,095, slack)
     - -1.541
     -
     - +0.039
     -
     - 1 met1 and 2 met3 spacings; met3 shorts in routing and LVS
     - 626,290

The second sign-off from a clean checkout (commit b2767ef, placement and
clock tree that repeat; :doc:`clean_checkout_signoff`, second section,
and :doc:`placement_repeat`), and the timing ECO on its rehang database
(:doc:`timing_eco`, try 7). Figures on extracted routes at sign-off.

.. list-table::
   :header-rows: 1

   * - Clean checkout of b2767ef
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - route (global-route repair)
     - global route
     - -0.734 (against the recurrence bound)
     - -3.235
     - +0.085
     - 0
     - not run
     -
   * - A0 sign-off
     - GDS, SIGNOFF FAIL (23 pass; fail: routing, drc, slack, record;
       open: antenna 530, electrical 1,145)
     - -1.087
     -
     - +0.093
     -
     - 1 met1 spacing
     - 625,217
   * - B0 sign-off
     - GDS, SIGNOFF FAIL (24 pass; fail: drc, lvs (a pending row with
       nothing under it); open: routing, antenna, slack, electrical)
     - -1.235
     -
     -
     -
     - A0's met1 spacing
     -
   * - timing ECO (try 7), A0 sign-off
     - GDS, SIGNOFF FAIL (24 pass, slack and clocks among them; fail:
       routing, drc, lvs; open: antenna 529, electrical 1,147)
     - passes
     -
     - passes
     -
     - 4 routing violations that the router did not report; m1.2 and
       m3.2 in the deck; 1 short in LVS
     -
   * - timing ECO (try 8, patches copied; the flow's final stage), A0
       sign-off
     - GDS, SIGNOFF OPEN (27 pass; open: antenna 529, electrical 1,146)
     - +0.159
     -
     - +0.093
     -
     - passes (router 0 after 9 passes; sign-off routing, DRC and LVS
       pass)
     - 625,630
   * - B0 on that database (:doc:`b0_eco`, last section)
     - GDS, SIGNOFF FAIL (24 pass; fail: drc, lvs (a pending row with
       nothing under it); open: routing, antenna 529, slack, electrical)
     - -1.086
     -
     -
     -
     - 1 met1 spacing (``product[7]``), m1.2
     -
   * - rehang with the recurrence start and timing ECO with diodes
       (:doc:`route_repair`, runs 1 to 3)
     - timing ECO failed: 6, 2 and 1 routing violations left, the last
       two retries stopped with DRT-0053
     -
     -
     -
     -
     - 6, 2, 1
     -
   * - timing ECO without diodes (:doc:`route_repair`, run 5,
       ``ECO_DIODES=0``), A0 sign-off
     - GDS, SIGNOFF OPEN (27 pass; open: antenna 528, electrical 1,146);
       recurrence passes (1.025, 1.118 ns)
     - +0.160
     -
     - +0.093
     -
     - passes (router 0 after 8 passes)
     - 625,455
   * - timing ECO with diodes, first pass (:doc:`route_repair`, run 4),
       A0 sign-off
     - GDS, SIGNOFF OPEN (27 pass; open: antenna 217, electrical 1,235);
       recurrence fails (0.962 ns, lane A)
     - +0.123
     -
     - +0.077
     -
     - passes (router 0 after 28 passes)
     - 626,839
   * - timing ECO second pass (:doc:`route_repair`; the flow's final
       stage), A0 sign-off
     - GDS, SIGNOFF OPEN (27 pass; open: antenna 217, electrical 1,235);
       recurrence passes (1.016, 1.079 ns)
     - +0.123
     -
     - +0.077
     -
     - passes (router 0 on 113 nets)
     - 626,874
   * - B0 on that database
     - GDS, SIGNOFF FAIL (24 pass; fail: drc, record; open: routing,
       antenna 218, slack, electrical 1,259) (:doc:`b0_eco`, section on
       the second pass)
     - -0.931
     -
     -
     -
     - 1 met2 spacing (``registers/_0217_``), m2.2
     -
   * - clean checkout of e57e34a, route stage (8 threads; the rest
       stopped after it)
     - route; the same database as b2767ef's (SHA-256 e76da15d...)
     -
     -
     -
     -
     - passes (router 0 after 36 passes)
     -
   * - the same clone at 56b466a, ``make signoff NUM_CORES=14``
       (:doc:`clean_checkout_signoff`, last section)
     - GDS; A0 SIGNOFF OPEN (27 pass; open: antenna 95, electrical
       1,240), the same final database as s6; B0 SIGNOFF OPEN (27 pass;
       open: antenna 96, slack, electrical 1,267); own scripts pass but
       ``b0-base-layers`` (li1, 2 places)
     - +0.122 (B0 -0.899)
     -
     - +0.080
     -
     - passes, B0 too
     - 628,072
   * - timing ECO second pass, slew sizing (:doc:`eco_antennas`, s1, s2,
       s4)
     - stopped in the route of the changed nets: 6,030, 5,023 and 6,635
       violations left
     -
     -
     -
     -
     - 6,030, 5,023, 6,635
     -
   * - timing ECO second pass, diodes and buffers (:doc:`eco_antennas`,
       s3, s5, s6)
     - second pass routed clean; antennas 174, 141, 95 nets
     -
     -
     -
     -
     - passes (router 0 after 18, 17, 18 passes)
     -
   * - s6, second pass, A0 sign-off
     - GDS, SIGNOFF FAIL (23 pass; gate simulation, size, equivalence and
       record lacked the synthesis netlist in the scratch folder; open:
       antenna 95, electrical 1,240); recurrence fails (0.977 ns, lane A)
     - +0.122
     -
     - +0.080
     -
     - passes
     - 628,039
   * - s6, third pass (:doc:`eco_antennas`; the flow's final stage), A0
       sign-off
     - GDS, SIGNOFF OPEN (27 pass; open: antenna 95, electrical 1,240);
       recurrence passes (1.024, 1.111 ns)
     - +0.122
     -
     - +0.080
     -
     - passes (router 0 after 4 passes on 135 nets)
     - 628,072
   * - B0 on that database, the ECO's route alone (:doc:`b0_eco`, last
       section)
     - GDS, SIGNOFF FAIL (24 pass; fail: drc, record; open: routing,
       antenna 96, slack, electrical 1,267)
     - -0.899
     -
     -
     -
     - 1 met2 spacing (``registers/_0217_``), m2.2
     -
   * - rebuild of 456e1e1 from synthesis, 8 threads, to the third pass
       (:doc:`eco_antennas`, fourth pass)
     - route (SHA-256 e76da15d..., as the clean checkout's), rehang and
       three timing ECO passes; antennas 95 nets
     -
     -
     -
     -
     - passes
     -
   * - slew against the estimates on that route database
       (:doc:`slew_estimates`)
     - measurement: 1,125 slew pins on 337 nets at ss extracted, 77 on
       the global-route estimate, 0 on the placement estimate
     - -1.087 (route database, clk)
     -
     -
     -
     -
     -
   * - placement repair with a 30% slew margin (:doc:`slew_estimates`)
     - route stage; slew on extracted routes not measured (database lost
       to a rebuild)
     - -1.009 (global route)
     - -12.425
     - -0.045
     - 0
     - passes (router 0)
     -
   * - timing ECO fourth pass, runs 1 to 3 (:doc:`eco_antennas`, fourth
       pass)
     - runs 1 and 2 stopped in the route of the changed nets (6
       violations in the stepper's window); run 3 routed clean, antennas
       66 nets (sign-off antenna group alone: OPEN, 66)
     - +0.083 (flow's timing)
     -
     - +0.080
     -
     - run 3 passes (router 0 after 11 passes on 106 nets)
     -
   * - fourth pass as the final stage, whole sign-off at 170b7a5
       (:doc:`eco_antennas`, "Whole sign-off of the fourth pass")
     - sign-off: SIGNOFF OPEN, 28 groups pass; open antenna (66 nets) and
       electrical (1,245 slew and 5 capacitance pins at ss)
     - +0.122 (sign-off)
     -
     - +0.080
     -
     - passes
     - 628,172
   * - B0 on that database, same ``make signoff`` (:doc:`b0_eco`, last
       section)
     - sign-off: SIGNOFF OPEN, 28 groups pass; open antenna (67), slack,
       electrical (1,270 and 7); li1 differs from A0's in 3 places
     - -0.862 (sign-off, lane A recurrence)
     - -1.413
     - +0.080
     -
     - passes (after ``eco/b0_clean.tcl``)
     - 628,172
   * - slow corner's layer values, V1 (:doc:`slew_estimates`, last
       section)
     - route stage: the first global route stopped with GRT-0116
     - -0.218 (clock tree, slow corner's values)
     - -0.535
     - +0.121
     - 5
     - not run
     -
   * - slow corner's values and a 30% placement margin, V2, first
       route stage
     - route stage: the incremental global route after the repairs
       stopped with GRT-0232
     - -0.503 (global route, against the recurrence bound)
     -
     - +0.082
     - GRT-0232
     - not run
     -
   * - V2, second route stage (setup repair on the platform's values)
     - as the first
     - -0.124 (global route, against the recurrence bound)
     -
     - +0.085
     - GRT-0232
     - not run
     -
   * - V2, third route stage (a new global route after the repairs)
     - route stage: GRT-0116 after 50 congestion iterations
     -
     -
     -
     - 42
     - not run
     -
   * - V1 again, its first global route's overflow allowed
     - route stage: stopped in the incremental global route, which took
       the clock nets' non-default rules off (GRT-0273)
     - -0.073 (global route, against the recurrence bound, after the
       setup repair)
     -
     - +0.083
     - 5 (first route)
     - not run
     -
   * - V3: the flow's placement, the slow corner's values in the route
       stage's slew repair alone (:doc:`slew_estimates`, last section)
     - route stage, 14 threads: routed clean (0 after 33 passes); on its
       extracted routes 275 slew pins at ss (the flow's route: 1,125),
       worst 9.71 ns; 504 antenna nets
     - -0.773 (global route, against the recurrence bound)
     - -3.116
     - +0.062
     - 0
     - passes (router 0)
     -
The route-stage runs with a slew margin (:doc:`route_repair`, r4 to r9)
started from the clean checkout's clock-tree database and stopped at or
before the start of detailed routing:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - Overflow
   * - r4 (margin 30, incremental global route)
     - global route after the repair failed (GRT-0232)
     - -0.717 (repair's figure)
     - not reported
   * - r5 (margin 30, new global route)
     - global route failed (GRT-0116)
     - -0.717 (repair's figure)
     - 19
   * - r6 (margin 20, new global route, diodes)
     - global route after the diodes failed (GRT-0232)
     - -0.717 (repair's figure)
     - 0 before the diodes
   * - r7 (margin 20, new global route)
     - global route; stopped at the start of detailed routing
     - -5.539 (millimetre detours at the north edge)
     - 0
   * - r8 (margin 20, incremental global route)
     - global route, database saved; detailed route stopped early
     - -0.761 (slew 7.29 ns on a detoured net)
     - 0
   * - r9 (as r8, region adjustment on the north strip)
     - first global route failed (GRT-0116)
     -
     - 127

The figures of the B0 sign-off row are in ``runs/signoff.csv``. The B0 ECO on that
database is recorded in :doc:`b0_eco`.

The picture shows met1 to met5 of A0's final database of the third routed
run (``flow/layout_picture.py`` on ``build/weser_vr/final.gds``): the eight
voxel banks in two rows, the ray-state macros at the east end, and the
standard cells and their wiring in the central channel, the strips and the
gaps.

.. image:: final.png
   :width: 700

The second picture shows the same layers of the flow's final database
since the timing ECO (try 8 in :doc:`timing_eco`; ``flow/layout_picture.py``
on its ``final.gds``, SHA-256 of the database bc4be68c764fc781...).

.. image:: final_timing_eco.png
   :width: 700

The third shows the flow's final database since the timing ECO's second
pass (:doc:`route_repair`; SHA-256 of the database 254dd477761f6ae6...),
with 553 antenna diodes among the cells.

.. image:: final_timing_eco2.png
   :width: 700

The fourth shows the final database of three timing ECO passes (run s6 of
:doc:`eco_antennas`; SHA-256 12fcdb4bb611b304...), with 89 antenna
buffers and 66 more diodes.

.. image:: final_timing_eco3.png
   :width: 700

The fifth shows the final database of four timing ECO passes, the flow's
final stage since (fourth pass, run 3 of :doc:`eco_antennas`; SHA-256
f59007fda9ceffad...), with 38 more diodes.

.. image:: final_timing_eco4.png
   :width: 700
