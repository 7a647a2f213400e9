Timing ECO on the routed database
=================================

``flow/timing_eco.tcl`` (``make timing-eco``) repairs setup on the
extracted routes of the rehang stage by sizing alone (``repair_timing
-sequence sizeup,swap``, margin 0.05 ns, with the recurrence bound of the
other repairs, so that each lane's opacity recurrence is held to 1.1 ns of
slack against ``clk``), then hold where it is missed, legalises the changed
cells with every other cell locked, routes only the nets of the changed
cells and those whose wires cross them (``route_alone``, every other net
held), and fills. It is meant as the last, scripted repair of the flow; it
is not the final stage yet.

All tries below ran on the release build's rehang database (SHA-256
2c441fa3...), with the route stage's extracted parasitics standing in for
the rehang stage's (the rehang stage moved two clock pins), 2 threads, in a
scratch folder.

Timing of the repair
--------------------

The same in every try (the repair is deterministic on the same input):

.. list-table::
   :header-rows: 1

   * - Figure (ss, route stage's extracted parasitics)
     - Before
     - After sizing
   * - Worst setup slack against the recurrence bound
     - -0.478 ns (lane A ``accumulator[0]``)
     - +0.014 ns
   * - Lane A recurrence against ``clk``
     - 0.622 ns
     - 1.114 ns (the bound's +0.014 plus 1.1)
   * - Lane B recurrence against ``clk``
     - 1.101 ns
     - not reported separately; within the bound
   * - Hold
     - +0.019 ns
     - met (no repair with margin 0)
   * - Cells
     -
     - 75 resized up, pins swapped on 45 cells, no buffer

The "after" figures are the resizer's, with the old wires' parasitics kept
for the resized cells' nets. Lane A's recurrence would meet the
specification's 1.0 ns on these figures; no extraction of a routed result
has been made, since no try routed clean.

Routing of the changed nets
---------------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Nets routed
     - Result
   * - 1
     - no incremental global route open
     - not reached
     - the resizer's first cell swap crashed the session (signal 11 in
       ``GlobalRouter::addDirtyNet``); the stage now opens one, as the
       rebuffer stage does
   * - 2
     - hold margin 0.02 ns
     - 295 (1 new, 74 resized, 1 moved cell)
     - 2 violations after the passes, and 75 nets of swapped pins left
       without wires: a pin swap leaves the cell where it was, so those
       nets were not routed again, and closing the incremental global
       route took their wires. Cells whose pins changed nets now count as
       changed (``eco_changed``)
   * - 3
     - as 2, pin swaps counted
     - 487 (42 cells rewired)
     - 2 violations after 49 passes: one met3 short between
       ``net11201`` (routed again; its pins lie near x = 1,425 um) and
       the held ``sample_path[0].reader/net9804`` at (1501.05, 802.59) um,
       on the held net's via. Routing the held net again as well stopped
       with DRT-0218 (its guide did not reach its register pin)
   * - 4
     - hold margin 0 (no hold buffer)
     - 479
     - the same short at the same place after 49 passes. The place is the
       mouth of the channel between bank[2] and bank[3], where B0's ECO
       also keeps its short (:doc:`b0_eco`); the global route of every
       net sent ``net11201``, whose old wire does not enter that window,
       through it
   * - 5
     - the held nets with wires on met1 to met3 in a window of 25 x 25 um
       round that place routed again too
     - 575 (96 more)
     - worse: 2,907 violations after the first pass and 86 after 29;
       stopped
   * - 6
     - guides of each net from its own wire (``route_alone`` mode
       ``wire``: the wire's shapes grown by 3 um, a box round each cell
       pin on met1), no global route
     - 479
     - 1 violation from the 27th pass to the 46th; stopped for time before
       the router's 64 passes ended, so its place is not known

The stage now uses the guides of try 6 and, for violations left, routes
the nets that they name (held ones included) again alone with guides from
their wires, up to two more times in the same session; a second detailed
route in one session stopped with DRT-0053 in B0's ECO, so that step may
fail the same way. That version has not been run.

Not done
--------

* No try of this stage routed clean, so it is not the final stage, no
  database of it was extracted or signed off, and the recurrence figure
  above is the resizer's estimate.
* The stage has not been run on the databases of the flow with the new
  mirroring pass (:doc:`placement_repeat`).
