Repair stage on the routed database
===================================

``flow/repair.tcl`` (``make repair``) was written to close A0's antenna and
electrical items on the routed database without a detailed route of the
whole block: diodes for the nets over the antenna ratio on their detailed
routes, buffers and larger cells for the nets over the slew and capacitance
limits on the route stage's extracted routes, and only the nets of the
changed cells, and the nets whose wires cross them on li1, mcon or met1,
routed again with ``flow/route_alone.tcl``. Every run below started from
the rehang stage's database (SHA-256 2c441fa3...fe5be) in a scratch build
folder, with 8 threads. It is not in the flow: the route left hundreds of
violations (last row), so the final stage stays ``finish``.

What the stage changed
----------------------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``check_antennas`` on the routed database
     - 515 nets, 634 pins over the ratio
   * - ``repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1
       -ratio_margin 10`` on the detailed routes, cells present locked
     - 581 nets with the margin; 1,950 diodes in 17 s, and
       ``check_antennas`` on the same routes then counts 0 nets (diodes
       credited before any route changes); GRT-0243 on one net
   * - ``repair_design -slew_margin 20 -cap_margin 20`` on the route
       stage's SPEF
     - 1,336 slew and 8 capacitance violations found; 1,153 cells resized
       and 85 buffers in 456 nets
   * - legalisation with unchanged cells locked
     - 13 resized flops found no room (DPL-0036, 10 then 3) and got their
       own cell and place back; 2,035 new, 1,135 resized and 7 moved cells
   * - nets to route
     - 6,969: 3,828 on the changed cells and 3,141 whose wires on met1 or
       below cross them; 59,167 nets held with 812,434 shapes

Faults found and fixed on the way
---------------------------------

Each try stopped at the step named, was read, and the fix went into the
next.

.. list-table::
   :header-rows: 1

   * - Try
     - What stopped it
     - Cause and fix
   * - 1
     - ``check_placement``: 702 overlaps
     - the resized cells were locked with the rest; cells whose cell
       changed are now left free
   * - 2
     - DPL-0036 on 10 resized flops
     - no room among locked cells; those cells get their own cell back and
       legalisation runs again (two rounds)
   * - 3
     - padding check on 5 tie cells (``conb_1``)
     - the legaliser honours a tie cell's padding only if it may move it;
       tie cells are left free
   * - 4
     - 8 router passes, 35,439 violations after the first and 4,989 after
       the last; then 3,641 nets left without wires
     - no DRT-0300: every access point in the database is now cleared
       before a route with fresh pin access (``route_alone_clear_access``),
       which removed the write-back failure of the rebuffer experiment
       (:doc:`third_routed_run`). The unrouted nets had no guides: the
       incremental global route gives guides only to nets whose pins
       changed
   * - 5
     - a pin of every net to route taken off and put back: 2,790 nets
       still without guides
     - ``repair_antennas`` opens and closes an incremental global route
       of its own, which ended the stage's; route_alone now stops before
       routing if a net to route has no guide
   * - 6
     - session opened after the antenna repair: 2,539 nets without guides,
       and the incremental route took the wires of 4,914 more
     - the nets to route now get their guides from a plain ``global_route``
       of the nets without wires (``route_alone ... full_global``), which
       leaves every wired net alone; it does not count their wires as
       usage
   * - 7
     - completed the route; see below
     -

Route of the seventh try
------------------------

All 6,969 nets had guides (198,488). With the router's whole schedule of
64 passes, the violations went 26,860, 13,536, 12,236, 5,812, 4,276 in the
first five passes, 2,104 at the twentieth, 1,620 at the thirtieth, 658 at
the fiftieth, and 600 after the last (65 passes, 1 h 54 min of routing). The route stage's own detailed
route of the whole block, with every net free, went from 62,686 to 1,033
in ten passes and to 0 in 36. Here the held wires, which the router may not
move, and guides that ignore their tracks leave hundreds of violations.

The 600 left (``repair_drc.rpt``) are 595 shorts and 5 metal spacing
violations, 333 on met1 and 267 on met2, among 42 nets. 582 of them are
shorts between a routed net and an SRAM macro's obstruction:
``bank[2]`` 274, ``ray_memory[1]`` 211, ``bank[7]`` 54 and ``bank[6]`` 43;
the rest are shorts of ``pixels/net12460``, a met1 wire near the south edge
(y = 53.14 um), with the nets that it crosses. The route stage had none at
the macros. The guides explain them: ``axil/_193_`` joins two cells above
``bank[2]`` (at y = 1,273 and 1,292 um, the macro's top edge at
1,253.46 um), and 7 of its 47 guides run down through the macro on met1
and met2 (for example met1 from x = 1,035.0 to 1,331.7 um at y =
1,166.1 um). The plain global route of the nets without wires thus did
not keep out of the macros' obstructions on met1 and met2, and the router
followed its guides. Why that global route differs from the route stage's
at the macros was not found.

Why the guides crossed the macros
---------------------------------

The stage was run again up to its global route with ``REPAIR_PROBE=1``
(4 threads; 6,969 nets to route: 3,827 on the changed cells and 3,142
crossing them, one net apart from the 8-thread run), and
``flow/repair_grt_probe.tcl`` (2 to 4 threads) ran the global route on
that database in several ways. The global route skips every net that has
a wire and takes those wires as obstructions: it found no clock net to
route, and its met1 resources were 230,425 against 410,977 in the route
stage's global route of the same floorplan (met2 219,415 against
381,291). The channels then look full, and the nets to route go through
the macros.

.. list-table::
   :header-rows: 1

   * - Probe
     - Adjustments met1 to met4
     - Overflow after 50 iterations
     - Guides inside a macro (met1 to met3)
   * - A: as in the seventh try (wires held, ``-allow_congestion``)
     - 0.25, 0.20, 0.10, 0.10
     - 4,095 (GRT-0115, routes kept)
     - 623 of 88 nets
   * - B: the same without ``-allow_congestion``
     - 0.25, 0.20, 0.10, 0.10
     - 4,095 (GRT-0116)
     - 623 of 88 nets
   * - C: smaller adjustments
     - 0.10, 0.10, 0.05, 0.05
     - 2,307
     - 337 of 59 nets
   * - D: every wire taken off its net for the global route (66,085 nets
       routed, resources as in the route stage)
     - 0.25, 0.20, 0.10, 0.10
     - 138
     - 8 of 2 nets
   * - E: as D
     - 0.20, 0.15, 0.05, 0.05
     - 28
     - none

Most of D's overflow lies in the strip above ``bank[2]`` (x = 1,159 to
1,311 um, y = 1,249 to 1,283 um), at the mouth of the channel between
``bank[2]`` and ``bank[3]`` (x = 1,477 to 1,484 um, y = 794 to 814 um) and
along the east edge by the ray-state macros (x = 2,691 um); the diodes
and the larger cells add pins there. ``route_alone ... full_global`` now
takes every wire off its net for the global route and puts it back after,
and the repair stage sets E's adjustments. The eighth try ran with both.

Eighth try
----------

The stage ran with both changes (``BUILD`` a scratch folder with links
to the rehang stage's database and the route stage's SPEF, 7 threads,
every pass's violations written every second pass). The repair and the
nets to route came out as in the seventh try (6,969 nets). The global route
of every net ended with 0 overflow, and every net to route had guides.
The router's passes left 39,987, 22,357, 20,123, 6,004, 2,671, 1,815,
1,554, 1,377, 1,223, 1,045, 791, 639, 555, 519, 519, 506, 506 and then
1,015 violations (a first run of the same try, stopped at its fourteenth
pass to add the pass reports, went 40,556 to 528). The seventh try had
2,104 left after 20 passes; this one stood at 506 after 16 but no longer
fell, so it was stopped after its eighteenth pass (about 55 minutes of
routing).

Of the 506 violations in the report of the sixteenth pass, 436 lie in one
window, x = 1,400 to 1,600 um and y = 500 to 800 um, the stepper's cells
below the channel between ``bank[2]`` and ``bank[3]``: 347 met1 shorts,
66 met2 shorts and 70 spacing violations, on 357 nets, 222 of the met1
shorts between a routed net and a held one. Cells cover 63% of that
window's area in the rehang database (37,966 um2 of 60,000, fill and taps
left out) and the repair added only 78 cells there (75 diodes), so the
window was already that dense: the route stage routed it clean with
every net free, and with its wires held the router finds no room.

Ninth try
---------

The same stage with ``REPAIR_FREE_WINDOWS="1400 500 1600 800"``, which
routes again every held net whose wire on met2 or below crosses that window
(3,447 more nets, 10,416 in all; 7 threads, a scratch folder as before).
The global route of every net ended with 0 overflow. The passes left
41,773, 24,904, 22,807, 7,411, 3,816, 2,754, 2,082, 1,703, 1,333, 880,
678, 535, 388, 340, 314, 234, 221 and then 438 violations (the eighth try
stood at 506 after 16 passes and rose to 1,015 in its eighteenth). The
run was stopped after the eighteenth pass (1 h 30 min of routing), since
the session had no time left for its remaining passes and the sign-off
after them. Of the 221 violations after the seventeenth pass, 184 still
lie in the window (133 met1 shorts and 76 met1 spacing violations in all).
Freeing the window's nets more than halved what was left, but the route
did not reach 0 in the passes run; whether it would is not known. A first
start of this try stopped before routing on a Tcl error in the new window
query (a wire's bounding box is not readable from Tcl) and was run again
without it.

Tenth try
---------

The same stage with a larger window, ``REPAIR_FREE_WINDOWS="1300 450 1700
850"`` (6,418 more nets, 13,387 in all; 7 threads, scratch folder
``repair_run10``, from 07:01 UTC). The cells changed as before (2,035 new,
1,135 resized, 7 moved; 13 resized cells got their own cell back in two
placement tries); the global route of every net ended with 0 overflow.
The passes left 42,942, 26,435, 24,162, 7,828, 3,722, ... 110 (23rd), 29
(31st), 10 (36th), 2 (47th) and **0 after the 49th pass** (2 h 46 min of
detailed routing; 2 h 55 min in all). ``check_antennas`` then found 230
nets over the ratio (515 before the stage): the nets routed again have new
wires, and the diodes were placed for the old ones.

Its final database (``flow/final.tcl`` with ``FINAL_STAGE=repair``, GDS and
extraction by the make rules) went to ``signoff run signoff/weser_vr.toml
-j 7``, which was stopped after 23 groups, before DRC and LVS, once the
results below were in:

.. list-table::
   :header-rows: 1

   * - Group
     - Release database
     - Tenth try
   * - antenna (open)
     - 515 nets
     - 230 nets (worst ratio 1,299.56 on met3, ``sample_path[1].reader/net10165``)
   * - electrical (open)
     - 1,108 slew and 14 capacitance pins at ss
     - 794 slew pins at ss, worst 11.75 ns at ``pixels/_1517_/A``; 62
       capacitance pins, worst ``wire12845/X`` 632.4 fF
   * - slack
     - passes (+0.054 ns, hold +0.019 ns)
     - fails: setup -5.000 ns at ss (32 endpoints), hold -0.485 ns at ss
       and -0.350 ns at tt (``ray_states/read_address[8]`` to a ray-state
       macro)
   * - clocks
     - passes
     - fails: port-register skew 1.236 ns (``spare_162_1``), clock pin
       slew 1,797.2 ps at tt (64 pins)
   * - routing
     - passes
     - fails: 15 met1 and 21 met3 spacing violations that the router's
       own check did not report, several on clock leaves that lost their
       non-default rule for the stage
   * - recurrence (own script)
     - lane A 0.622 ns, lane B 1.101 ns
     - lane A 0.617 ns, lane B 1.113 ns

The cause of the worst slew: the net at ``pixels/_1517_/A`` (five pins,
a bounding box of 307 um) has 3,229 um of wire after the stage against
421 um in the release database; the router, held to the guides of the
global route and to room left among 52,749 held wires, routed many freed
nets the long way round the dense windows. The block's signal wire grew
from 2,982,488 to 3,093,969 um (+3.7%). The stage thus routes clean once
enough of the held nets around the changed cells are routed again, but it
trades the antennas and slew of the old wires for detours that break
setup, hold, clocks and slew elsewhere. This is the end of this line of
attempts: the repairs belong before detailed routing, in the route stage,
where every net is routed together.

Routing the violations' nets again
----------------------------------

``flow/repair_reroute.tcl`` (``make repair-reroute``, 8 threads, and again
with 6 after its cell checks moved to ``flow/cell_record.tcl``, with the
same result) read the seventh try's database and routed the 42 nets named in its DRC report again, alone,
in a session of its own (a second detailed route in the first session
stopped with DRT-0053 in B0's ECO), with guides again from a plain global
route of the nets without wires and every other net held (66,094 nets,
1,129,579 shapes). The global route ended with congestion (GRT-0115), and
the router stopped before its first pass with DRT-0218 (guide not
connected to the design) on ``bank[7].memory/net10357`` and ``net12545``, after DRT-0215 on
SRAM address pins that no guide covered (``bank[7]`` ``addr1[7]``,
``bank[2]`` ``addr1[6]``). So the plain global route also fails to reach
the SRAM pins; this way of giving guides does not serve nets at the
macros.

Not done
--------

* No extraction or sign-off of the repaired database, since it is not
  routed clean. Its slew and antenna figures are therefore not known on
  detailed routes; the antenna check above counts the diodes on the old
  routes.
* A repair before detailed routing that would make this stage
  unnecessary: ``repair_design`` with a slew margin on the global routes
  of the route stage, and diodes there, which the route stage's first
  try stalled on (see ``signoff/pending``). That needs a new route stage
  of about 3 h 40 min at 8 threads.
