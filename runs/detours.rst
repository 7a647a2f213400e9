Detours routed again, port registers, and B0's tie nets
=======================================================

This record follows :doc:`clock_detours` on the same route database
(flow of 973c59b up to the route stage). It reads three causes on that
run's databases and the changes made for them, and then the run of the
changed stages from the rehang stage on.

Detoured nets
-------------

A scratch query on the final database of :doc:`clock_detours` listed the
nets with more than 2.5 times the half perimeter of their cells' centres
in wire and over 500 um more: 65, of them 63 signal nets (the longest
``registers/net11287``, 4,661 um for 406 um, and 2-pin nets of the
north strip's AXI-Lite unit, ``net11363`` 1,939 um for 125 um) and the two
clock nets that the rehang stage had kept.

Routing all 65 again on the rehang database with guides from a global
route of every net (``route_alone``'s full_global, 8 threads, about 25
minutes) took their wire from 148,306 to 124,093 um with 4 violations
left after 20 passes, but not all ways: 35 went to about their half
perimeter (4,661 to 431 um, 3,814 to 612, 2,116 to 308), while the
north strip's nets went further round the SRAMs (``net11363`` 1,939 to
6,783 um, ``net11327`` 1,797 to 6,503, ``sample_path[0].reader/capture[22]``
2,324 to 5,611), and both clock nets kept their routes. A second scratch
run measured the guides that such a global route gives each net (the sum
of each guide's longer side less its shorter): they matched the routed
wire of the first trial within about 10% on every one of the 65.

The rehang stage therefore takes a net as a candidate by its pins' own
half perimeter (the cells' centres hid a detour at a macro pin: see the
next section), over 2.5 times that and over 300 um more, and routes a
candidate again only where the global route's guides are under 0.8 times
its wire and over 300 um shorter, with exactly those guides
(``route_alone``'s new "given" mode). A first try of the stage that ran
the global route once for the choice and once more for the routing
showed why the guides must be the ones routed: the second global route
sent ``net11363`` to 6,726 um after the first had given it 138 um of
guides, ``net11351`` 193 to 6,588 um and ``net11545`` 170 to 6,589 um.
That try also kept ``clknet_6_13__leaf_clk_regs`` at 7,726 um (guides of
4,966 um, where the earlier rehang stage had routed it in 2,172 um), so
the stage now runs three global routes, with the route stage's layer
adjustments and with those less by 0.05 and by 0.10, and each candidate
takes the shortest guides of the three. (Capacities perturbed by
``set_global_routing_random`` stopped the router with an assertion in
``GlobalRouter::perturbCapacities``, and layer adjustments more by 0.05
kept the router removing overflow for 40 minutes, one clock net's
non-default rule turned off after another, so that try was stopped.)

SRAM output capacitance
-----------------------

The one voxel-bank output over its capacitance limit on the sign-off of
:doc:`clock_detours`, ``bank[2]``'s ``dout1[6]`` (49.01 fF against
27.56), drives ``bank_read1_data[22]`` to its capture register 15 um
away. On the route database that net had 440 um of wire; the antenna
buffer stage put a diode for the capture register's input under that
wire, 176 um east of the pin (``ANTENNA_ECO_234`` at (1496.4, 1271.6)
um), and when the net was routed again the detour went but the wire to
the diode stayed (234 um on the final database). With the macro's centre
as one end of the half perimeter (293 um) the net was no detour for the
rehang stage's rule; with the pins' own shapes it is 17 um, and the net
is a candidate. In the stage's first try its guides were 14 um, and it
was routed in 18 um.

Port registers
--------------

The sign-off's clock check holds the registers on port paths within
0.5 ns of their mean clock arrival at ss; it counted 313 and failed on
``ray_states/read_capture[32]`` (0.603 ns). The rehang stage's own list
(a flop with D or Q within ten buffers of a port's net) held 79 and not
that register, whose data reach an output through logic. The stage now
takes the timer's endpoints of every input's fanout and startpoints of
every output's fanin, flops on ``clk``: 315 on the route database, mean
4.223 ns. ``read_capture[32]`` (4.940 ns there, on a leaf of
``clknet_6_43__leaf_clk_regs``) moves to ``clknet_leaf_578_clk_regs``,
120 um away at 4.366 ns.

B0's tie net
------------

On B0 of :doc:`clock_detours` the tie net ``spare_16_low`` was open. In
A0 it ran from a met2 riser down to ``spare_16_11``'s ``A2`` (a via at
(1203.59, 656.03) um) and on from a second via on the same pin's li1 to
``spare_16_10``'s three inputs: the pin's own li1 joined the two parts.
The ECO took ``spare_16_11`` for the status bit, and with its pins off
the tie net the trim left ``spare_16_10`` on a piece of its own. A spare
whose trimmed tie net no longer joins its other pins (``trim_connected``
in ``eco/b0_wires.tcl``: the kept shapes and pins, connected by touching
shapes on one layer) is now passed over, and the ECO stops if a trimmed
net is left in pieces. On A0's database that check finds
``spare_16_low`` joined as it stands and in pieces after the trim of
``spare_16_11``, and on that B0's database in pieces.

The ECO at this commit on the old A0 final database (a scratch folder, 3
threads) passed over 11 spares, took ``spare_15_11`` for
``status_keep_n``, routed its 16 nets with 0 violations after the ECO's
route, and ``scripts/b0_base_layers.sh`` on the two GDS files passed (13
layers equal). ``eco/b0_clean.tcl`` now routes violations left in up to
three sessions of their own, as the repair stages' retries do.

The rehang stage of this run
----------------------------

``make gds`` at 12 threads (flow of commit 723853e) ran the rehang stage
on the route database (about 25 minutes): 315 port registers, mean clock
4.223 ns at ss, three of them moved (``ray_states/read_capture[32]``,
``registers/acknowledge_data[23]`` and ``[2]``) with both lanes'
``load_start``; 78 candidates, of which 63 were routed again with given
guides (14 from the first global route, 16 from the second, 33 from the
third) and 15 kept, among them stepper nets whose guides were no shorter.
The 63 went from 151,388 to 40,887 um of wire; every one ended within 1.2
times its guides and 50 um but ``sample_path[0].sampler/net12396`` (421
um of guides, 674 um routed). Among them:

.. list-table::
   :header-rows: 1

   * - Net
     - Wire before (um)
     - Guides (um)
     - Wire after (um)
   * - ``clknet_6_13__leaf_clk_regs``
     - 7,726
     - 1,973
     - 2,029
   * - ``clknet_6_43__leaf_clk_regs``
     - 2,583
     - 1,332
     - 1,351
   * - ``registers/net11287``
     - 4,661
     - 428
     - 436
   * - ``net11524`` (to ``output11528``)
     - 4,441
     - 317
     - 332
   * - ``net11363``
     - 1,939
     - 138
     - 151
   * - ``bank_read1_data[22]``
     - 440
     - 14
     - 20

The north strip's ``net11523`` (to ``output11527``, 3,271 to 1,968 um),
``net10491`` (4,313 to 1,936 um) and ``sample_path[0].reader/capture[23]``
(2,494 to 2,127 um) found no route near their half perimeter in any of the
three global routes. The first session left 7 violations after 20 passes,
the second (8 nets, guides of a new global route and their own wires) 3,
and the third routed clean. On the stage's extracted routes hold was met
at ff (+0.102 ns), setup against the recurrence bound -0.197 ns (lane B,
0.903 ns against the clock), and the worst slew pin at ss was
``output11527/A`` at 3.21 ns (7.86 ns on the sign-off of
:doc:`clock_detours`).

Recurrence bound in the repair stages
-------------------------------------

The repair stages' sizing was tried against 11.2 ns (1.3 ns under the
clock) instead of 11.4, since in :doc:`clock_detours` each stage brought
the bound's slack to about +0.04 ns on the routes that it started from,
its new routes gave most of it back, and lane B ended at 0.885 ns with the
carry-in at 0, under the 1.0 ns that the recurrence check asks for. On
this run's rehang database it made lane B worse at every stage (carry-in
0, against the clock, on each stage's extracted routes):

.. list-table::
   :header-rows: 1

   * - After stage
     - Lane A
     - Lane B
     - Lane B, carry-in 1
   * - rehang
     - 1.062
     - 0.903
     - 0.736
   * - diodes (49 and 50 cells resized, 864 nets routed)
     - 1.119
     - 0.768
     - 0.583
   * - antenna buffers (18 and 36 resized)
     - 1.099
     - 0.616
     - 0.484
   * - sizing (63 and 75 resized)
     - 1.123
     - 0.012
     - -0.136

The diode stage routed 864 nets against 419 in :doc:`clock_detours` with
the 11.4 ns bound: the sizing's own estimate of the changed nets is too
low, and more resizing means more nets routed anew. The run was stopped
in the last repair stage, the bound went back to 11.4 ns (commit
31929d8), and the repair stages ran again from the same rehang database.

Repair stages with the 11.4 ns bound
------------------------------------

``make gds`` at 12 threads (commit 31929d8) took the same rehang database
on; each stage routed clean in its first attempt and found no hold
violation:

.. list-table::
   :header-rows: 1

   * - Stage
     - New cells
     - Cells resized (carry-in 0 / 1)
     - Nets routed
     - Antenna nets after
     - Lane B on the stage's input (ns against clk)
   * - diodes
     - 241 diodes
     - 11 / 13
     - 364
     - 327 (479 before)
     - 0.903 (rehang)
   * - antenna buffers
     - 20 buffers, 17 diodes
     - 7 / 4
     - 152
     - 300
     - 1.045 (diodes)
   * - sizing
     - none
     - 11 / 14
     - 209
     - 300
     - 1.028 (antenna buffers)
   * - met1 diodes
     - 14 diodes
     - 7 / 12
     - 247
     - 288
     - 0.825 (sizing)

About 370 antenna pins on nets with wire in a dense window got neither a
buffer nor a diode in each stage. The layout picture of the final
database (SHA-256 e683b1c068adb984...) is ``final_detours.png``.

Sign-off of both revisions
--------------------------

``make signoff NUM_CORES=8`` in this checkout (03:13 to 04:04, with B0's
ECO run beside it at 6 threads) signed off A0, ran A0's own checks and
then B0's sign-off and own checks; excerpts in ``detours_signoff.txt``
and ``detours_signoff_b0.txt``. It is not a run from a clean checkout.

A0 ended SIGNOFF FAIL only because the pending row of clocks had nothing
left to cover; that row is removed, which leaves A0 open on antenna,
electrical and record:

- clocks passed: port skew 0.379 ns at ss (0.603 ns on
  :doc:`clock_detours`), clock skew 0.984 ns, clock-pin slew 97.9 ps at
  typical;
- slack passed at every corner and mode: setup +0.112 ns at ss, hold
  +0.107 ns (paths through the SRAMs are estimates on their typical
  view); DRC, LVS, routing, equivalence, bench, gatesim, mutants, power
  (127.8 mW, an estimate) and IR passed;
- electrical open: 178 slew pins at ss (326 on :doc:`clock_detours`),
  worst ``output11527/A`` 3.169 ns, on ``net11523`` of the north strip
  that no global route took round its detour; 15 at tt and 8 at ff; 4
  capacitance pins at ss (25), worst ``place11265/X`` 401.7 fF against
  198.7, and no SRAM pin;
- antenna open: 288 nets (296);
- record open: the wire length is back within release 1.0's record
  (2,914,300 um), the cell area 638,340 um2 is not.

Own checks: recurrence failed, lane A 1.060 ns and lane B 0.771 ns with
the carry-in at 0 (1.0 ns asked), 1.109 and 0.617 ns with it at 1; scan
flush (8 chains, longest 1,137), SRAM capture skew, targets, four-state
and the internal checks (11 runs) passed.

B0 (ECO at 31929d8: 11 spares passed over, ``spare_15_11`` taken for
``status_keep_n``, 16 nets routed with 0 violations, no clean-up route
needed) ended SIGNOFF FAIL only on the pending rows of routing, LVS,
parasitics and clocks, which had nothing left to cover and are removed:
the tie net is whole and no short is left. Open after that: setup -0.176
ns at ss on 2 endpoints (-0.740 on :doc:`clock_detours`), from
``axil/request_address[0]`` through A0's decode and the status bit's
spares to its flop ``spare_14_1``: ``registers/_1329_`` (nor2_1, 70 fF,
1.65 ns), ``registers/_1330_`` (nand3_1, 62 fF, 1.88 ns),
``spare_15_11`` (o21ai_1 on 66 fF of new wire, 2.27 ns) and
``spare_12_11`` (o21ai_1, 56 fF, 1.68 ns); electrical 212 slew and 10
capacitance pins at ss; antenna 290 nets; record (cell area, and setup
against release 1.0's -0.899 ns). Hold +0.107 ns. B0's own checks passed:
spare gates, base layers (13 layers equal; one li1 sliver on
:doc:`clock_detours`) and the checks' selftest.

B0 with spare buffers on the status bit's long nets
---------------------------------------------------

The status bit's next-state chain now has a spare ``buf_2`` after each of
its two ``o21ai_1`` gates, which drives the long new net, and a buffer's
input wire counts four times in the choice of spares, so that it stands
by the weak gate (commit a9c1ab8). On the same A0 database the ECO took
``spare_15_13`` beside ``spare_15_11`` and ``spare_12_13`` beside
``spare_12_11`` (8 spare cells for the status bit), left 3 violations
after its route, and ``b0_clean`` routed their nets clean in its first
session. ``signoff run signoff/weser_vr_b0.toml -j 6`` (04:10 to 04:29)
ended SIGNOFF OPEN with 27 groups passing; excerpt in
``detours_signoff_b0_buffers.txt``:

- slack open: setup -0.014 ns at ss on 1 endpoint, lane B's rounded half
  from ``sample_path[1].sampler/load_start`` to ``terminate_valid``; the
  status bit's path is no longer among the misses (-0.176 ns before the
  buffers); hold +0.107 ns;
- electrical open: 203 slew and 9 capacitance pins at ss (212 and 10
  before), worst A0's ``output11527/A`` at 3.178 ns;
- antenna open: 292 nets; record open (cell area, setup);
- routing, LVS, parasitics, clocks, DRC and 22 more groups passed.

B0's own checks passed: spare gates (status bit 8 cells), base layers
(13 layers equal) and the checks' selftest (4 bad inputs each failed).

What is left
------------

- The north strip above the north macro row (30 um of rows between the
  halo and the core edge) holds the AXI-Lite unit, its ports' buffers and
  ``bank[2]``'s capture registers; its nets that no global route takes
  round their detours give the worst slew pins of both revisions. Room
  there is a floorplan change and a run from the floorplan.
- Antennas: about 370 pins on nets with wire in a dense window; diodes on
  the global routes in the route stage are still to be tried again.
- Lane B's recurrence: 0.771 ns on the final database against 1.0 ns.
- B0's setup: lane B's rounded half, -0.014 ns at ss, which rests on
  A0's lane B recurrence.
