Timing ECO on the routed database
=================================

``flow/timing_eco.tcl`` (``make timing-eco``) repairs setup on the
extracted routes of the rehang stage by sizing alone (``repair_timing
-sequence sizeup,swap``, margin 0.05 ns, with the recurrence bound of the
other repairs, so that each lane's opacity recurrence is held to 1.1 ns of
slack against ``clk``), then hold where it is missed, legalises the changed
cells with every other cell locked, routes only the nets of the changed
cells and those whose wires cross them (``route_alone``, every other net
held), and fills. It is the final stage of the flow since try 8.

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
specification's 1.0 ns on these figures; on the extracted routes of try 7
(another database, below) it reached 0.887 ns, so the resizer's figures
on the old parasitics are optimistic.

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

Try 7 ran the stage (guides from the wires, 8 threads) on the rehang
database of the second clean checkout (:doc:`clean_checkout_signoff`,
SHA-256 92e67b79...), with that database's own extracted parasitics
(``flow/extract.tcl``, 3 corners):

* sizing took the worst slack against the recurrence bound from -1.087 ns
  (the ``pixel_state[42]`` endpoint; lane A's recurrence 0.772 ns against
  ``clk``) to +0.058 ns with no endpoint left under the margin: 106 cells
  resized up, pins swapped on 34, no hold buffer;
* 105 resized and 29 rewired cells, 470 nets routed with guides from
  their wires: 527, 196, 137, 19, 5, 2, 1, 1 and 0 violations after the
  ninth pass (55 s for the last pass);
* its final database (``flow/final.tcl`` with ``FINAL_STAGE=timing_eco``,
  GDS and extraction by the make rules) went to ``signoff run
  signoff/weser_vr.toml -j 7``: slack **passes** (setup and hold at every
  corner and mode), clocks pass; recurrence (own script) lane A 0.887 ns,
  lane B 1.119 ns; routing fails with 4 violations the router had not
  reported: the rehang stage's met1 spacing, a met3 spacing between
  ``net9483`` and ``sample_path[1].sampler/_4589_`` at (1834.72, 776.22)
  um and two met1 shorts between ``sample_path[0].sampler/u_product/_0391_``
  and ``_0521_`` at (2016.09, 789.97) um, which LVS also finds; DRC finds
  the two spacings (m1.2, m3.2). SIGNOFF FAIL with 24 groups passing;
  open: antenna (529 nets), electrical (1,147 slew pins at ss, worst
  1.766 ns, against 3.408 ns before the ECO).

The cause of the short: the held net ``_0391_`` has a met1 patch (DEF
``RECT ( -335 -70 0 70 )`` at (2016.41, 789.97) um, x from 2016.075 um),
and ``route_alone`` copied the held wires with the path iterator, which
returns segments and vias but no patches, so the router never saw it and
put ``_0521_``'s new via on it. The rehang stage's met1 spacing has the
same cause (a patch of ``reader/net9812``). Commit efde95b copies every
patch too (4,138 on this database; the stage stops on a patch it cannot
decode).

Try 8: the flow's final stage
-----------------------------

With the patches copied (efde95b), the rehang stage and then this stage
ran again from the clean checkout's route database (scratch folder, the
stage scripts of efde95b, 8 threads):

* rehang: the same two clock pin moves, 2 nets routed alone, 0 violations
  after 2 passes, with 1,097,637 held shapes (patches included);
* timing ECO: extraction of the new rehang database, then the same sizing
  (106 cells up, 34 pin swaps, +0.058 ns against the bound), 470 nets
  routed: 534, 205, 146, 19, 5, 2, 1, 1 and 0 violations after the ninth
  pass; fill (90,977 cells);
* ``flow/final.tcl`` with ``FINAL_STAGE=timing_eco``, GDS and extraction
  by the make rules, then ``signoff run signoff/weser_vr.toml -j 8``
  (11:22 to 11:37 UTC).

**SIGNOFF OPEN, 27 groups pass** (design, size, structure, placement,
grid, equiv, crossings, bench, parasitics, corners, slack, macros,
coverage, routing, clocks, constrained, exceptions, sdc, power, gatesim,
ir, rtl, mutants, lvs, drc, goals, record); open: antenna (529 nets) and
electrical (1,146 slew pins at ss, worst 1.766 ns at
``ray_states/_3502_/S``; 5 capacitance pins at ss, on SRAM ``dout1``
pins of ``bank[2]``; 26 slew pins at tt). Setup +0.159 ns, hold
+0.093 ns; standard-cell area 625,630 um2, wire 2,899,500 um, power
127.4 mW (estimate). Recurrence (own script): lane A 0.877 ns, lane B
1.119 ns, so lane A still misses the specification's 1.0 ns.

This database is what ``make signoff`` should build at 8 threads from a
clean checkout of the commit that makes this stage the final one: its
stages up to the clock tree write the databases shown equal in
:doc:`placement_repeat`, and the route stage's inputs are unchanged since
b2767ef. That the route stage's detailed route repeats at the same thread
count is not shown: it has been run once from these inputs. The final
database has SHA-256 bc4be68c764fc781... (first 16 digits).

The stage now uses the guides of try 6 and, for violations left, routes
the nets that they name (held ones included) again alone with guides from
their wires, up to two more times in the same session; a second detailed
route in one session stopped with DRT-0053 in B0's ECO, so that step may
fail the same way. That version has not been run.

Not done
--------

* The retry of violations' nets in the same session (above) has not
  been needed since try 6 and has not been run.
* No second run of the route stage from the same clock-tree database, so
  the repeat of the whole flow from a clean checkout is not shown.

