Slew on the routes against the flow's estimates
===============================================

The final databases miss the 0.75 ns slew limit at ss on about 1,240
pins, while the route stage's repair on global-route parasitics leaves no
pin over it. This record measures where the difference comes from and
holds a placement run with a slew margin.

Measurement on the route stage's database
-----------------------------------------

``scripts/slew_correlation.tcl`` (a diagnosis, not a check) on the route
stage's database of a rebuild of 456e1e1 from synthesis at 8 threads
(the same route database as the clean checkout's, SHA-256
e76da15d70fb296d...), with its extracted routes at all three corners,
3 threads. It lists every net with a pin over the limit at ss on the
extracted routes, then routes the block globally again with the route
stage's layer adjustments and estimates both ways. One line a net is in
``build/weser_vr/route.slew_correlation.txt``; the totals:

.. list-table::
   :header-rows: 1

   * - Figure
     - Extracted routes
     - Global-route estimate
     - Placement estimate
   * - pins over 0.75 ns at ss (whole block)
     - 1,125 (on 337 nets)
     - 77
     - 0
   * - wire capacitance of the 337 nets at ss
     - 32.0 pF
     - 26.6 pF (0.83)
     - 16.0 pF (0.50)

- Extracted over global-route wire capacitance, net by net: median 1.22,
  tenth percentile 1.11, ninetieth 1.36. The extraction at ss uses the
  kit's calibre maximum rules and gives a median 0.213 fF per um of
  route (tenth and ninetieth percentiles 0.186 and 0.240); the flow's
  layer values (the platform's ``setRC.tcl``, one set for all corners)
  are 0.136 to 0.215 fF/um by layer.
- Detailed route length of the 337 nets is 154,968 um against a pin-box
  half perimeter of 114,196 um (1.36). 272 nets are routed within 1.5
  times their box, 50 within 2 times, 15 beyond (the worst
  ``ray_states/_3381_``, 2,040 um for a box of 292 um, 3.41 ns).
- Worst slew of the nets: 129 under 0.80 ns, 169 from 0.80 to 0.90 ns,
  31 from 0.90 to 1.0 ns, 8 at 1.0 ns or more. Drivers: ``buf_4`` 89,
  ``buf_2`` 42, ``nand2_1`` 27, ``sedfxbp_1`` 21, ``o21ai_0`` 19,
  ``nor2_1`` 18, the rest spread.

Reading: most violating pins sit less than 20% over the limit on nets
routed near their box, and the global-route estimate gives their wires
about a fifth less capacitance than the extraction at ss. The cause is the
estimate's wire capacitance per length at the slow corner, with detours
adding to it on about 65 nets. The route stage's repair meets the limit
on an estimate that is low by about the amount by which the pins miss
it. The placement estimate (``set_wire_rc -signal -layer met2`` on
Steiner trees) gives half the extracted capacitance.

Not done: the flow's estimates with layer values for the slow corner
taken from this measurement (``set_layer_rc -corner slow``). That
changes the route stage's repair, so it needs a whole run from the route
stage. The route-stage margins of 20% and 30% tried before
(:doc:`route_repair`) are the same correction for every net and left
global routing with overflow or detours.

Placement repair with a slew margin (experiment)
------------------------------------------------

``PLACE_SLEW_MARGIN=30`` has the placement stage's ``repair_design``
meet the slew and capacitance limits less 30% on placement parasitics,
so that the long nets are buffered before global routing rather than
after it. On the placement database of the flow, no pin is over 0.75 ns
on the placement estimate and 1,198 pins on 394 nets are over 0.525 ns.
Run: ``make route NUM_CORES=6 PLACE_SLEW_MARGIN=30`` in a worktree of
456e1e1 with this option (dbfb618), synthesis and floorplan copied from
the rebuild above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (margin 0)
     - Margin 30%
   * - placement repair: violations found, cells resized, buffers
     - 42 slew, 15 capacitance; 14 resized; 65 buffers on 57 nets
     - 360 slew, 17 capacitance; 266 resized; 185 buffers on 147 nets
   * - design area after placement, after the clock tree
     - 2,764,853 um2; 2,830,217 um2
     - 2,767,002 um2; 2,832,582 um2
   * - global route wire length
     - 3,936,436 um
     - 3,924,899 um
   * - route stage, after its repairs on global-route parasitics
     - setup -0.734 ns (lane A's recurrence bound), hold +0.085 ns
     - setup -1.009 ns (lane B ``value`` to ``alpha``, TNS -12.4 ns),
       hold -0.045 ns
   * - detailed route
     - 0 violations; the route stage took 2 h 53 min at 8 threads
     - 0 violations; the route stage took 2 h 3 min at 6 threads
   * - nets over the antenna ratio on the detailed routes
     - 530
     - 522

Slew on the extracted routes of the margin run was not measured. A
``make`` in the worktree without the option rebuilt placement and the
clock tree and began the route stage again, which deleted the run's route
database. Its DEF was read back and extracted, but the timer found no net
or pin for more than 1,000 of the SPEF's names (STA-1650). That
measurement gave 80 violators and setup +2.4 ns at ss, which is not a
reading of the design, so it is not used. What the run shows: the margin
more than doubles the buffers at placement, the routes are no longer,
detailed routing converges (in fewer passes), and setup at global route
is 0.28 ns worse, on a path that the flow's run meets.

Slow-corner layer values in the estimates (experiment)
------------------------------------------------------

``EST_SLOW_RC=1`` (``slow_corner_rc`` in ``flow/setup.tcl``, off by
default) gives the slow corner its own layer values in every stage's
estimates: the platform's capacitance times 1.29, the third quartile of
the extracted over global-route ratio measured above, and its resistance
times 1.35, the ratio of the kit's maximum to nominal extraction rules on
met1 to met4 (1.33 to 1.36; read from the rules files, ``RESOVER``
tables). The typical and fast corners keep the platform's values. Runs
in worktrees of f8782b2, synthesis and floorplan copied from the main
build folder (the rebuild of 456e1e1; the floorplan stage ran again and
took the same inputs), 7 threads each, side by side.

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow (run of 456e1e1)
     - ``EST_SLOW_RC=1`` (V1)
     - with ``PLACE_SLEW_MARGIN=30`` (V2)
   * - placement repair: slew and capacitance violations; resized;
       buffers
     - 42, 15; 14; 65 on 57 nets
     - 82, 11; 53; 82 on 93 nets
     - 440, 21; 342; 234 on 200 nets
   * - design area after placement, after the clock tree (um2)
     - 2,764,853; 2,830,217
     - 2,776,194; 2,842,362
     - 2,778,863; 2,845,248
   * - setup after the clock tree (slow corner's own values in V1, V2),
       lane A / lane B recurrence against clk
     - +0.056 ns; 1.156 / 1.166 ns
     - -0.218 ns; 1.080 / 0.882 ns
     - -0.136 ns; 1.092 / 0.964 ns
   * - first global route
     - 0 overflow, 3,936,436 um
     - stopped with GRT-0116: 5 overflow after 50 congestion iterations,
       on ``bank_read1_data[18]`` through a gcell of no capacity at an
       SRAM pin, (1228.2, 1248.9) um; 4,095,984 um
     - 0 overflow, 4,076,968 um
   * - route stage's slew repair on global-route parasitics
     - 415 slew, 25 capacitance; 335 resized; 373 buffers on 429 nets
     -
     - 417 slew, 32 capacitance; 360 resized; 456 buffers on 428 nets
   * - route stage's setup repair
     - -1.343 to -0.717 ns (against the recurrence bound); 447 resized,
       25 buffers
     -
     - -2.118 to -0.503 ns; 1,320 resized, 108 buffers, 6 cloned
   * - incremental global route after the repairs
     - passes
     -
     - stopped with GRT-0232 after about 25 minutes

V2's incremental global route overflowed beside the south-east SRAM: the
congestion report names ``pixels/_1358_``, ``pixels/_0248_`` and
``pixels/net14360`` in gcells of no capacity over the macro at x = 2,691
to 2,711 um, y = 165 to 331 um. Their cells stand in the 32 um strip
between the macro's east edge (x = 2,722 um) and the core's edge
(x = 2,754.48 um), which the pixel unit fills, so their routes were sent
over the macro. The setup repair on the slow corner's values resized three
times as many cells as the flow's, which the legaliser pushed into that
strip (largest move 93.7 um). The route stage was then changed
(3a65b4d): with ``EST_SLOW_RC=1`` the slew repair keeps the slow corner's
own values and the setup repair goes back to the platform's, as in the
flow, since the timing ECO passes time setup on extracted routes after it.
V2's route stage ran again with that change from its own clock-tree
database (10 threads):

- the same slew repair (417 slew and 32 capacitance violations; 360
  resized, 456 buffers);
- setup repair on the platform's values from -0.970 to -0.124 ns against
  the recurrence bound (6 endpoints left), 779 resized, 68 buffers, 2
  cloned; 23 hold buffers; largest legalisation move 93.7 um again;
- the incremental global route stopped with GRT-0232 after about 35
  minutes, as before.

So the slow corner's values at placement and in the route stage's slew
repair leave the incremental global route with overflow also with the
setup repair on the platform's values. The route stage's repairs changed
1,139 cells and added 547 buffers there, against 782 and 408 in the flow,
whose incremental route passes; the placement margin alone (previous
section) passed it too. The placement with the slow corner's values and
the margin is also 4% longer in wire at the first global route (4,076,968
um against 3,936,436). Not measured: where the second run's incremental
route overflowed (its report is written only when it completes), and the
slew on extracted routes, since no run reached detailed routing.

A third route stage from V2's clock-tree database (12 threads, commit
7a9a113, ``ROUTE_NEW_GR=1``, an experiment off by default) routed every
net globally again after the same repairs, in place of the incremental
route. After 50 congestion iterations it stopped with GRT-0116: 42
overflow (4 horizontal and 3 vertical at most in one gcell), 4,200,954 um
of wire against 4,076,968 um before the repairs. Of the 25 congested
gcells in its report, 20 lie in the south-east corner (x = 2,600 to
2,800 um, y = 100 to 400 um) and the others near (1,200 to 1,300, 1,200)
um at the north edge; 128 of the 141 nets named belong to the pixel unit,
and 16 of the gcells have no capacity (over the macro).

Reading: the pixel unit's strip east of the south-east SRAM has no room
for the buffers and larger cells that a slew repair on the slow corner's
own values adds, whichever way the block is then routed globally. A
floorplan change there (more width for the pixel unit, or a blockage that
keeps other logic out of the strip) would come before these values. V1
was not run again. The option stays off in the flow.

Two more route stages were started from clock-tree databases at
de55e55:

- V1 again with ``ROUTE_ALLOW_CONGESTION=1`` (its first global route
  allowed to end with its 5 overflow; 6 threads): the slew repair on the
  slow corner's values found 620 slew and 57 capacitance violations
  (510 resized, 676 buffers on 650 nets), the setup repair went from
  -0.901 to -0.073 ns (667 resized, 51 buffers), 21 hold buffers. Its
  incremental global route then took the non-default rules off clock
  nets to reduce congestion (GRT-0273, ``clknet_0_axil_clk`` among them)
  and had not ended after about 25 minutes; it was stopped, since a
  clock tree without its rules is not one to keep.
- V3: the flow's own clock-tree database (the main build folder's, the
  rebuild of 456e1e1; placement and tree on the platform's values) and
  the route stage with ``EST_SLOW_RC=1``, so that only the route stage's
  slew repair sees the slow corner's values (run as
  ``EST_SLOW_RC=1 ... flow/run_stage.tcl`` with ``STAGE=route``, not by
  make, so that the placement stamp stays). At 6 threads: the slew repair
  found 1,027 slew and 37 capacitance violations (the flow: 415 and 25)
  and resized 858 cells and put 725 buffers on 1,038 nets (the flow: 335
  and 373 on 429); the setup repair went from -1.339 to -0.671 ns against
  the recurrence bound (523 resized, 32 buffers; the flow: -1.343 to
  -0.717 ns); 11 hold buffers. The incremental global route passed, and
  setup after it is -0.773 ns against the bound (lane A 0.327 ns against
  the clock, lane B 0.839 ns), hold +0.062 ns. That run was stopped at the
  start of detailed routing and started again at 14 threads, to finish
  sooner.

V3 at 14 threads (the same repairs and global-route figures as at 6
threads) routed clean: the detailed router went from 64,289 violations
in its first pass to 0 in its 33rd (the flow's route: 62,165 in its
first). 504 nets are over the antenna ratio on its detailed routes (the
flow's route stage: 530). The route database (SHA-256 ccaad34d6591b61c...)
was extracted at each corner with ``flow/extract.tcl`` and timed on the
SPEF (``report_check_types -max_slew -max_capacitance -violators`` at
each corner, without the flow's recurrence bound):

.. list-table::
   :header-rows: 1

   * - Figure on the route stage's extracted routes
     - Flow (rebuild of 456e1e1)
     - V3
   * - pins over the 0.75 ns slew limit at ss
     - 1,125 (on 337 nets), worst 3.41 ns
     - 275: 142 up to 0.9 ns, 45 from 0.9 to 1.0 ns, 53 from 1 to 2 ns,
       35 over 2 ns (worst 9.71 ns at the port buffer ``output11414/A``,
       7.31 ns at ``axil/_459_/B``)
   * - capacitance pins at ss; slew and capacitance at tt, ff
     -
     - 11; 78 and 8; 55 and 5
   * - setup at ss against the clock, hold
     - -1.087 ns
     - +0.362 ns, +0.148 ns
   * - detailed route wire length
     -
     - 2,951,660 um

So the slow corner's values in the route stage's slew repair take the
violators on the extracted routes from 1,125 to 275, on the flow's own
placement and with the flow's setup repair, while global and detailed
routing still converge. What is left is a few dozen nets with slews of
several nanoseconds, which the flow's route does not have (its worst is
3.41 ns), most likely long routes of nets that the slew repair's buffers
moved; they were not read yet. Not run: the rehang stage and the timing
ECO passes on this database, and a sign-off. The next run is the whole
flow with the route stage's slew repair on the slow corner's values,
and the long nets read first.
