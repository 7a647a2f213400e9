Repair stage on the routed database
===================================

``flow/repair.tcl`` (``make repair``, removed since, kept at commit
972eadb) was meant to close A0's antenna and electrical items on the
routed database without a detailed route of the whole block. It put
diodes on the nets over the antenna ratio, buffers and larger cells on the
nets over the slew and capacitance limits of the route stage's extracted
routes, and routed only the nets of the changed cells, and those whose
wires cross them on li1, mcon or met1, with ``flow/route_alone.tcl``.
Every try started from the rehang stage's database of the third routed
run (SHA-256 2c441fa3...fe5be) with 7 or 8 threads. It never went into the
flow.

What the stage changed
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``repair_antennas`` on the detailed routes, margin 10
     - 1,950 diodes on 581 nets (515 nets over the ratio before)
   * - ``repair_design -slew_margin 20 -cap_margin 20`` on the SPEF
     - 1,336 slew and 8 capacitance violations; 1,153 cells resized, 85
       buffers
   * - legalisation, unchanged cells locked
     - 2,035 new, 1,135 resized and 7 moved cells (13 resized flops found
       no room and got their own cell back)
   * - nets to route
     - 6,969: 3,828 on the changed cells and 3,141 whose wires cross them;
       59,167 nets held

The first six tries each stopped on a fault that was fixed for the next:
overlaps of locked resized cells, DPL-0036 on resized flops, padding of
tie cells, DRT-0300 when the pin access was written back (every access
point is now cleared first, ``route_alone_clear_access``), and nets left
without guides. The incremental global route gives guides only to nets
whose pins changed, and after the repair 2,539 nets had none, so the nets
to route took their guides from a plain global route of the nets without
wires.

Why the guides crossed the macros
---------------------------------

The seventh try's route left 600 violations after 65 passes, 582 of them
shorts between a routed net and an SRAM macro's obstruction on met1 and
met2 (``bank[2]`` 274, ``ray_memory[1]`` 211). ``axil/_193_``, which joins
two cells above ``bank[2]``, had 7 of its 47 guides running down through
the macro. A probe of that global route found that it skips every net with
a wire and takes those wires as obstructions: met1 resources of 230,425
against 410,977 in the route stage's global route.

.. list-table::
   :header-rows: 1

   * - Global route probe
     - Overflow after 50 iterations
     - Guides inside a macro
   * - A: as in the seventh try, wires held
     - 4,095 (GRT-0115)
     - 623 of 88 nets
   * - C: smaller adjustments (0.10, 0.10, 0.05, 0.05)
     - 2,307
     - 337 of 59 nets
   * - D: every wire taken off its net for the global route
     - 138
     - 8 of 2 nets
   * - E: as D, adjustments 0.20, 0.15, 0.05, 0.05
     - 28
     - none

``route_alone ... full_global`` now takes every wire off its net for the
global route and puts it back after, and the stage set E's adjustments.

Route of the later tries
------------------------

.. list-table::
   :header-rows: 1

   * - Try
     - Nets routed
     - Violations
   * - 7
     - 6,969, guides from the global route of the nets without wires
     - 26,860 after the first pass, 2,104 at the twentieth, 600 after the
       last (65 passes)
   * - 8
     - 6,969, guides from a global route of every net (0 overflow)
     - 39,987 after the first, 506 after 16; rose to 1,015 and was
       stopped after 18 passes; 436 of the 506 in the stepper's window
       x = 1,400 to 1,600 um, y = 500 to 800 um
   * - 9
     - 10,416, also every held net crossing that window
     - 221 after 17 passes, 184 in the window; stopped for lack of
       session time
   * - 10
     - 13,387, the held nets of a 400 x 400 um window
     - 0 after 49 passes (2 h 46 min of detailed routing)

Cells cover 63% of the stepper's window in the rehang database, and the
repair added only 78 cells there. The route stage routed it clean with
every net free, and with its wires held the router finds no room.

Sign-off of the tenth try
-------------------------

The tenth try's final database went to ``signoff run -j 7``, which was
stopped after 23 groups, before DRC and LVS.

.. list-table::
   :header-rows: 1

   * - Group
     - Release database
     - Tenth try
   * - antenna
     - 515 nets
     - 230 nets
   * - electrical
     - 1,108 slew and 14 capacitance pins at ss
     - 794 slew pins at ss (worst 11.75 ns at ``pixels/_1517_/A``), 62
       capacitance pins
   * - slack
     - +0.054 ns, hold +0.019 ns
     - setup -5.000 ns at ss (32 endpoints), hold -0.485 ns
   * - clocks
     - pass
     - port-register skew 1.236 ns, clock pin slew 1,797.2 ps at tt
   * - routing
     - pass
     - 15 met1 and 21 met3 spacings that the router did not report
   * - recurrence, lane A and B
     - 0.622, 1.101 ns
     - 0.617, 1.113 ns

The net at ``pixels/_1517_/A`` (five pins in a box of 307 um) has 3,229 um
of wire against 421 um before: held to the global route's guides and to
the room left among the held wires, the router took many freed nets the
long way round the dense windows. The stage routes clean once enough held
nets are freed, but trades the antennas and slew of the old wires for
detours that break setup, hold, clocks and slew. The repairs belong before
detailed routing, where every net is routed together.

What failed or went unchecked
-----------------------------

``make repair-reroute`` routed the 42 nets of the seventh try's
violations again alone in a session of its own, with guides from a plain
global route. That route ended in congestion (GRT-0115), and the router
stopped before its first pass with DRT-0218 on guides that do not reach
the SRAM address pins. The repaired database of the seventh to ninth
tries was never extracted or signed off, and the tenth try's DRC and LVS
were not run.
