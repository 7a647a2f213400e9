Slew on the routes against the flow's estimates
===============================================

The final databases missed the 0.75 ns slew limit at ss on about 1,240
pins, while the route stage's repair on global-route parasitics left no
pin over it. This record measures where the difference comes from, and
holds the runs that gave the repairs more margin or the slow corner's own
wire values.

Measurement on the route stage's database
-----------------------------------------

``scripts/slew_correlation.tcl`` (a diagnosis, not a check, which commit
972eadb holds) ran on the
route stage's database of a rebuild of 456e1e1 at 8 threads (the clean
checkout's route database, SHA-256 e76da15d70fb296d...) with its extracted
routes at three corners. It lists every net with a pin over the limit at
ss on the extracted routes and estimates the same nets both ways.

.. list-table::
   :header-rows: 1

   * - Figure
     - Extracted routes
     - Global-route estimate
     - Placement estimate
   * - pins over 0.75 ns at ss
     - 1,125 (on 337 nets)
     - 77
     - 0
   * - wire capacitance of the 337 nets at ss
     - 32.0 pF
     - 26.6 pF (0.83)
     - 16.0 pF (0.50)

Net by net, the extracted wire capacitance is a median 1.22 times the
global-route estimate (tenth percentile 1.11, third quartile 1.29,
ninetieth 1.36). The extraction at ss uses the kit's calibre maximum rules,
a median 0.213 fF per um of route, while the flow's layer values (one set
for all corners) are 0.136 to 0.215 fF/um by layer. The 337 nets are
routed 1.36 times their pins' half perimeter in all, and 15 of them beyond
twice (worst ``ray_states/_3381_``, 2,040 um for a box of 292 um,
3.41 ns). Their worst slews are 129 under 0.80 ns, 169 from 0.80 to
0.90 ns, 31 from 0.90 to 1.0 ns and 8 above.

So most violating pins are less than 20% over the limit on nets routed
near their box, and the cause is the estimate's wire capacitance at the
slow corner, with detours adding to it on about 65 nets. The route stage's
repair meets the limit on an estimate that is low by about the miss.

Placement repair with a slew margin
-----------------------------------

``PLACE_SLEW_MARGIN=30`` (removed since, kept at commit 972eadb) had the
placement repair meet the limits less 30%. ``make route NUM_CORES=6`` in a
worktree of dbfb618:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow
     - Margin 30%
   * - placement repair
     - 14 resized, 65 buffers on 57 nets
     - 266 resized, 185 buffers on 147 nets
   * - route stage, after its repairs at global route
     - setup -0.734 ns (bound), hold +0.085 ns
     - setup -1.009 ns (lane B ``value`` to ``alpha``, TNS -12.4 ns),
       hold -0.045 ns
   * - detailed route
     - 0 violations
     - 0 violations
   * - nets over the antenna ratio
     - 530
     - 522

Detailed routing converged, and setup at global route is 0.28 ns worse,
on a path that the flow's run meets. Slew on the margin run's extracted
routes was not measured, because a
later ``make`` in the worktree deleted its route database. A SPEF from its
DEF lost more than 1,000 names in the timer (STA-1650) and is not used.

Slow-corner layer values in the estimates
-----------------------------------------

``EST_SLOW_RC=1`` gave the slow corner its own layer values in the
estimates: the platform's capacitance times 1.29 (the third quartile
above) and its resistance times 1.35 (the kit's maximum against nominal
rules, 1.33 to 1.36 on met1 to met4). The typical and fast corners keep
the platform's values. V1 and V2 ran in worktrees of f8782b2 with 7
threads, the later runs at the commits named.

.. list-table::
   :header-rows: 1

   * - Run
     - Setting
     - Result
   * - V1
     - the values in every stage
     - setup -0.218 ns after the clock tree on these values; the first
       global route stopped with GRT-0116, 5 overflow at an SRAM pin,
       (1228.2, 1248.9) um
   * - V2
     - as V1, with a 30% placement margin
     - the setup repair went from -2.118 to -0.503 ns against the bound
       and resized 1,320 cells (the flow: 447); the incremental global
       route stopped with GRT-0232 beside the south-east SRAM
   * - V2, second route stage (3a65b4d)
     - setup repair on the platform's values
     - setup repair from -0.970 to -0.124 ns, 779 resized; GRT-0232
       again after about 35 minutes
   * - V2, third route stage (7a9a113, ``ROUTE_NEW_GR=1``)
     - a new global route of every net after the repairs
     - GRT-0116 with 42 overflow, 20 of the 25 congested gcells in the
       south-east corner, 128 of the 141 nets named in the pixel unit
   * - V1 again (de55e55, ``ROUTE_ALLOW_CONGESTION=1``)
     - its first route's overflow allowed
     - setup repair from -0.901 to -0.073 ns; the incremental route took
       the clock nets' non-default rules off (GRT-0273) and was stopped
   * - V3 (de55e55)
     - the flow's placement and tree, the values in the route stage's
       slew repair alone
     - routed clean (0 violations after 33 passes at 14 threads)

The pixel unit fills the 32 um strip between the south-east SRAM's east
edge and the core's edge, and it has no room for the buffers and larger
cells that a repair on the slow corner's values adds, whichever way the
block is then routed globally. A floorplan change there would come before
these values in every stage.

V3's slew repair found 1,027 slew and 37 capacitance violations (the
flow's: 415 and 25) and put 725 buffers on 1,038 nets. Setup after its
global route is -0.773 ns against the bound, hold +0.062 ns. 504 nets
are over the antenna ratio on its detailed routes (the flow's: 530). Its
route database (SHA-256 ccaad34d6591b61c...) was extracted at each corner
and timed on the SPEF:

.. list-table::
   :header-rows: 1

   * - Figure on the route stage's extracted routes
     - Flow (rebuild of 456e1e1)
     - V3
   * - pins over the slew limit at ss
     - 1,125 (on 337 nets), worst 3.41 ns
     - 275: 142 up to 0.9 ns, 45 up to 1.0 ns, 53 from 1 to 2 ns, 35 over
       2 ns (worst 9.71 ns at the port buffer ``output11414/A``)
   * - capacitance pins at ss; slew and capacitance at tt, ff
     - not read
     - 11; 78 and 8; 55 and 5
   * - setup at ss against the clock, hold
     - -1.087 ns
     - +0.362 ns, +0.148 ns

The slow corner's values in the route stage's slew repair take the
violators on the extracted routes from 1,125 to 275 with the flow's own
placement, while global and detailed routing still converge. The route
stage's slew repair has used these values since, and the options
``EST_SLOW_RC``, ``ROUTE_NEW_GR`` and ``ROUTE_ALLOW_CONGESTION`` are
removed (commit 972eadb holds them). The few dozen nets of
several nanoseconds, which the flow's route does not have, were not read
in this run, and the later stages and a sign-off were not run on V3.

The nets of several nanoseconds on V3
-------------------------------------

The 35 pins over 2 ns on V3's extracted routes sit on nine nets, read in
the route database (drivers, loads, pin positions, ``report_net`` at ss),
in its DEF (routed lengths) and against the clock-tree database (masters,
positions and dont_touch of every cell). Every one of them is a detour
round the SRAMs, 3.9 to 22 times the half perimeter of its pins. No cell
moved more than 19 um from the clock-tree database, and no driver is a
kept, tie, clock-gating or scan-only cell.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Routed / half perimeter (um)
     - Worst slew at ss (ns)
     - First global route
   * - ``net11413``
     - ``place11154`` (buf_2)
     - 6,347 / 283
     - 9.71
     - 448 um, under the limit
   * - ``registers/net8406`` (10 loads)
     - ``registers/place8406`` (buf_4)
     - 4,545 / 296
     - 5.65
     - 552 um, under the limit
   * - ``pixels/net10882``
     - ``pixels/place10882`` (buf_2)
     - 2,310 / 265
     - 3.93
     - 3,220 um, 3.31 ns
   * - ``pixels/divider[3].divisor[5]``
     - its own flop (sedfxbp_2)
     - 2,509 / 370
     - 3.87
     - 3,505 um, 3.36 ns
   * - ``bank[7].memory/port0_select_n``
     - ``bank[7].memory/_50_`` (nor2_8)
     - 2,224 / 286
     - 3.51
     - 614 um, under the limit

Six nets (24 pins) were short in the first global route and became long
only in the incremental global route after the repairs, so the slew
repair never saw them; two of them are new nets behind the repair's own
wire buffers. Three nets (11 pins) were already detoured in the first
global route, where the repair saw 2.1 to 3.4 ns and left them as they
were. The pins lie in narrow strips: 52 um above the top SRAM row, the
pixel unit's 42 um strip east of ``ray_memory[1]`` and the 41.5 um
channels between macros. A larger driver does not help, since a buf_16 on
3 mm still gives 2.2 ns at the far load.

A second slew repair on the global routes that the incremental route
leaves was tried in the route stage of the whole run at f8a39dd's flow
with 8908650's placement (14 threads on the clock-tree database). The
first global route had no overflow, the first repair found 913 slew and
30 capacitance violations (636 buffers, 815 cells resized), and the
second found 92 slew violations on the detoured routes and put in 120
buffers. The incremental global route of those then stopped with
GRT-0232 (congestion too high) after about 30 minutes, having turned off
the non-default rules of ``clk``, ``clknet_0_axil_clk`` and
``delaynet_5_clk`` (GRT-0273). The second repair was taken out again
(commit 973c59b), and the route stage now only writes the slew and
capacitance violators of its final global routes at ss
(``route_electrical_grt.rpt``). Room in the strips themselves was not
made, and why the repair left the three detoured nets alone was not
found.
