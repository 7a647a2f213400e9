Clock detours and wires lost in the repairs
===========================================

This record follows :doc:`carry_select_run` on the same route database
(flow of 973c59b up to the route stage). It reads the two causes that the
diode stage of that run ran into and the changes made for them.

Clock nets round the SRAMs
--------------------------

On the route stage's database the clock nets were listed by their wire
length against the half perimeter of their cells (a scratch query with the
path iterator of ``route_alone``). Four stood out:

.. list-table::
   :header-rows: 1

   * - Net
     - Wire (um)
     - Half perimeter (um)
     - Where the wire runs
   * - ``clknet_6_13__leaf_clk_regs``
     - 7,726
     - 979
     - from its driver below ``bank[2]`` down to the south edge, along it,
       up the west edge on met2 and east along the north strip on met3,
       to ``bank[2]``'s two clock buffers and the leaf buffers
       ``clkbuf_leaf_202`` to ``205`` in the north strip
   * - ``clknet_4_8_0_clk_regs``
     - 2,248
     - 454
     - round ``bank[6]`` by the south edge
   * - ``clknet_6_43__leaf_clk_regs``
     - 2,583
     - 959
     - along the south edge under ``ray_memory[1]``
   * - ``clknet_6_16__leaf_clk_regs``
     - 1,860
     - 591
     - round ``bank[4]``

The first is the net whose leaves see 4.4 ns of slew and whose registers
(``registers/acknowledge_data``) took their clock up to 7.04 ns at ss
against a mean of about 4.2 ns: the hold and removal misses of the route
stage's extraction (-1.838 ns at ff) and the 77 hold buffers of the diode
stage come from it. No other clock net is over 2.5 times its half
perimeter by more than 500 um.

The rehang stage now routes such nets again, with every other net held
and guides from a global route of every net (``route_alone``'s
full_global, the route stage's layer adjustments). In a scratch trial on
the route database, the three worst went to 2,171, 563 and 650 um, with
two met1 shorts left after 20 passes at the mouth of the ``bank[2]`` /
``bank[3]`` channel (``clknet_leaf_234_clk_regs`` and ``net12589``
against the rerouted net).

Retries in a session of their own
---------------------------------

In the rehang stage itself (8 threads, with the four pin moves of that
stage), the two worst went from 7,726 to 2,172 um and from 2,248 to
573 um; ``clknet_6_16__leaf_clk_regs`` (1,856 um) and
``clknet_6_43__leaf_clk_regs`` (2,618 um) kept their routes round the
macros, which the new global route gave them again. The first route of
the touched nets left the same two shorts.

The stage routed the named nets of those two shorts again in the same
session, three ways, and each stopped the router:

- guides from the nets' own wires, pin access computed again: DRT-0218
  (``Pin clkload428/A not covered by guide``, guide not connected for
  both nets), as the diode stage's retry had stopped on
  ``stepper/net7880``;
- guides from a new global route, the first call's pin access: DRT-0053
  (``updateGCWorker cannot find frNet in DRWorker``);
- guides from a new global route, pin access computed again: DRT-0218.

Each of these ways had passed as the first ``detailed_route`` of a
session. The retry (``route_alone_retry``) now writes the database and
starts a new session (``flow/route_retry.tcl``), which routes the named
nets with guides from a new global route and the database's pin access,
and ends the stage. In the rehang stage the second session left one short
(``net12589`` against ``stepper/open_rays[3]`` at the same mouth), and the
third routed clean: the stage ended with 0 violations.

Wires lost in the repairs
-------------------------

A scratch copy of the diode stage on the old rehang database counted the
nets without a wire after each step: none after the diodes went in, none
after the incremental global route was opened, 588 after the sizing and
hold repairs. Those nets were then routed with their pins' box on met1 to
met3 as guide, which crosses the SRAMs for a long net; the router began
with 21,587 violations, and of the 133 left most were shorts with
``bank[2]``'s obstructions or in the stepper east of it. The repair stages
now copy every wire before the repairs and put it back on each net left
without one: an unchanged net keeps its route, and a changed net takes its
guides from its old wire. Cells that the legaliser takes over 20 um from
where the repair put them are now listed (one went 156 um in that stage).

The diode stage on the new rehang database
------------------------------------------

``make gds`` at 12 threads took the rehang database on (the rehang stage
ran again at 12 threads, with the same pin moves and reroutes, and routed
clean at its third try). On its extracted routes, before the diode
stage's repairs (the stage's own report, against the recurrence bound):

::

  worst slack max -0.374
  worst slack min 0.091
  tns max -1.821
  recurrence lane 0, carry-in 0: slack -0.046 ns against the bound, 1.054 ns against clk
  recurrence lane 1, carry-in 0: slack -0.214 ns against the bound, 0.886 ns against clk
  recurrence lane 0, carry-in 1: slack 0.016 ns against the bound, 1.116 ns against clk
  recurrence lane 1, carry-in 1: slack -0.383 ns against the bound, 0.717 ns against clk

Hold is met at ff (+0.091 ns, from -1.834 ns on the old rehang database),
and hold repair found nothing to do. The stage put in 526 diodes, resized
34 cells and swapped pins on 13; 111 wires were put back after the
repairs, so no net was left without one, and 626 nets were routed (against
1,864). The router went from 9,241 violations after its first pass to 7
after 64 passes (133 before).

Those 7 (shorts and spacings of stepper nets round (1490, 690) um,
``terminate_ray[7]`` against a VSS via pad at (1488.7, 571.4) um) went to
a second session. With guides from a new global route alone that session
stopped with DRT-0218 on five stepper nets (``Pin stepper/_27015_/B2 not
covered by guide``), so the retries take the guides of the new global
route and of the nets' own wires together, with pin access computed again
as in the first attempt: the second try left 2 violations, both
``terminate_ray[7]`` against the same VSS pad. There the net drops from
met3 to met2 and met1 beside the via stack of a met4 strap to pass east
among the stepper's held wires; with the new global route's guides alone
it kept the same spacing in a third try (a scratch trial at 3 threads).
Routing the nets whose wires on met1 to met3 pass within 5 um of its
violations with it (48 nets, in the stage's third try) left 6 violations
after 36 minutes, with single-threaded passes of several minutes each, so
that run was stopped, and neither change stayed in the flow.

A query on the rehang database (``dense_windows``, 90 windows) puts all
seven violations of the first route in dense windows, and every net named
in them has wire in one. Those nets were routed again only because each
got a diode. The diode stage now gives no diode to a net whose wire enters
a dense window (``diode_skip_window_nets``, as the met1 diode stage did
already), so that such a net keeps its wire and its antenna miss is left
to the later stages.

The diode stage with dense-window nets left out, at 12 threads: 232 diodes
(against 526), 17 and then 17 cells resized with the carry-in at 0 and at
1 (the bound's worst slack to +0.041 and +0.043 ns on the rehang stage's
extracted routes), no hold violation, 419 nets routed, and the router at
0 violations after 31 passes in its first attempt (3,267 after the first
pass). The antenna check went from 496 nets (648 pins) to 343 nets (449
pins). The stage took 13 minutes.

The antenna buffer stage after it (12 threads) put in buffers and 337
diodes along wires and routed 485 nets: 6 violations after 64 passes, 5
after the second try and 2 after the third, all among stepper nets in the
same dense windows (shorts of ``stepper/net6937`` with ``stepper/net7031``
and ``stepper/net7298`` at (1485.0, 679.4) um on met2, spacings with
``stepper/_05955_`` at (1501.6, 725.5) um), so the stage failed. The
buffers of that stage did not honour ``diode_skip_window_nets``; now no
antenna pin whose net has wire in a dense window gets a buffer or a diode
in the repair stages that set it (diodes, antenna buffers, met1 diodes).

The repair stages with dense-window nets left out
-------------------------------------------------

``make gds`` at 12 threads at commit aac53ff ran the diode stage again
(the same 232 diodes; 385 antenna pins on nets with wire in a dense window
left without one) and the later stages, each routed clean in its first
attempt and no hold repair needed; the stages took 4 to 7 minutes each,
from 22:04 to 22:23:

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells new / resized / rewired
     - Nets routed
     - Router passes to 0
     - Antenna nets after
     - Bound's worst slack on the stage's input (ns)
   * - diodes
     - 232 / 34 / 13
     - 419
     - 31
     - 343
     - -0.374 (rehang)
   * - antenna buffers
     - 43 / 18 / 26 (21 buffers, 22 diodes)
     - 210
     - 10
     - 310
     - -0.275 (diodes)
   * - sizing
     - 0 / 16 / 15
     - 160
     - 14
     - 308
     - -0.227 (antenna buffers)
   * - met1 diodes
     - 16 / 12 / 19
     - 178
     - 10
     - 296
     - -0.208 (sizing)

On the sizing stage's extracted routes the recurrence was 1.084 / 0.892 ns
with the carry-in at 0 (lane A / B) and 1.128 / 0.707 ns with it at 1.
Each stage's sizing brings the bound's slack to about +0.04 ns on the
routes it starts from, and the new routes give back most of it, so lane
B stays under the 1.0 ns that the recurrence check asks for. Antennas are
worse than release 1.0's (66 nets at its sign-off): leaving the dense
windows' nets out made the routes converge, but about 386 of their pins
keep their misses. Diodes on the global routes, before detailed routing,
as the route stage's repair, are the next step for them.

Sign-off of A0 on this run
--------------------------

``signoff run signoff/weser_vr.toml -j 8`` on the final database of
commit aac53ff (22:27 to 22:44) ended SIGNOFF FAIL, excerpt in
``clock_detours_signoff.txt``:

- slack passed at every corner and mode: setup +0.050 ns at ss, hold
  +0.093 ns (paths through the SRAMs are estimates on their typical view);
  drc, lvs, equiv, bench, gatesim, mutants, routing, power and ir passed;
- clocks failed: port skew at ss 0.603 ns against 0.5 on
  ``ray_states/read_capture[32]`` (clock at 4.708 ns, mean 4.105 ns),
  whose leaf hangs on ``clknet_6_43__leaf_clk_regs``, the detour under
  ``ray_memory[1]`` that the rehang stage's second route kept;
- record failed: cell area and wire length differ from release 1.0's
  figures in ``runs/signoff.csv`` (the design has changed since);
- antenna open: 296 nets (release 1.0: 66);
- electrical open: 326 slew pins at ss (release 1.0: 1,245), worst
  7.864 ns on AXI-Lite nets of the north strip, and 25 capacitance pins
  (release 1.0: 5), worst ``place11264/X`` 824.4 fF; one of them is a
  voxel-bank output, ``bank[2]``'s ``dout1[6]`` at 49.01 fF against 27.56,
  despite the capture register or buffer beside every voxel-bank dout pin
  (its wire was not read).

The project's own scripts on this database: recurrence failed (lane A
1.148 ns and lane B 0.885 ns with the carry-in at 0, against 1.0 ns; 1.140
and 0.722 ns with it at 1, against 0), SRAM capture skew, targets, scan
flush (8 chains, longest 1,137) and four-state passed; the internal checks
ran in CI on 41500e8. These ran side by side with the sign-off, not as
one ``make signoff``.

B0: the first ``make signoff-b0`` stopped in the B0 ECO (b0_eco.tcl)
before routing, since ``registers/place8278/X`` needs A0's via at
(1160.350, 1268.370) um and its access point is shared by its access
pattern with a pin that another cell placed 30 nm lower in the master's
frame; a scratch count found no other such pin. The ECO now gives such a
pin the shared point and reports it ("off A0's via"), and
``b0-base-layers`` judges the li1 that moves. The ECO then routed 16 nets
and left 5 violations to ``eco/b0_clean.tcl``, whose session stopped
with DRT-0218 on three of the five nets with the kept pin access and the
wires' guides, alone or with a new global route's. With pin access
computed again and both kinds of guides it routed them, leaving 1 short
(``request_data[4]`` against ``sample_path[1].reader/capture[21]`` on met1
at (1041.6, 809.6) um, the ``bank[1]``/``bank[2]`` channel mouth), which
stays in the database for sign-off to judge; 3 new li1 vias were moved
inside their pins.

The layout picture of this final database is ``final_clock_detours.png``.

Sign-off of B0 on this run
--------------------------

``make signoff-b0`` at 8 threads (commit 4b79135's ECO on the final A0
database of aac53ff; 23:12 to 23:30) ended SIGNOFF FAIL, excerpt in
``clock_detours_signoff_b0.txt``:

- slack open: setup -0.740 ns at ss on 3 endpoints, none a recurrence
  endpoint: from ``axil/request_address[4]`` through
  ``registers/wire12485`` (buf_16 on 630 fF, 2.449 ns in the nor2_8 after
  it) and the status bit's spare gates (``spare_16_11``, ``spare_15_11``,
  slews 1.9 and 0.87 ns) to its new flop ``spare_14_1``, and to
  ``registers/acknowledge_data[4]`` (-0.467 ns) and ``[0]`` (-0.352 ns).
  B0's rounding carry is no longer among the setup misses (on the fourth
  pass's B0 it was the worst path, -0.862 ns); hold passed;
- routing, lvs and parasitics failed on two nets: ``spare_16_low``, a tie
  net that the ECO trimmed, is open (its li1 at ``spare_16_10/A1`` does
  not reach ``spare_16_7/A``), and the short that ``b0_clean`` left
  (``request_data[4]`` against ``sample_path[1].reader/capture[21]``);
- clocks failed as A0's (0.602 ns), record on the moved figures;
- antenna 301 nets, electrical 363 slew and 29 capacitance pins at ss.

B0's own checks: spare gates passed (rounding 0 gates, status bit 6),
the selftest of both checks passed (4 bad inputs each failed), and
``b0-base-layers`` failed with one li1 difference, a 0.005 x 0.170 um
sliver at (1059.525, 771.205) um beside ``spare_15_11``.
