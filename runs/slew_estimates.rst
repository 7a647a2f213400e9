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
