Sign-off from a clean checkout
==============================

``make signoff NUM_CORES=8`` ran in a fresh clone of commit f11259a (the
flow of release 1.0 with its later records; no stage script of A0 differs
from the release), with ``build/`` a link to an empty folder, from
00:58:27 UTC. Every stage was built from the committed files: synthesis,
floorplan, placement, scan, clock trees, route, rehang, finish, GDS, then
A0's sign-off, A0's own scripts and B0 (``signoff-b0``).

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis, floorplan
     - 1 min
     - 59,723 cells (as in the release)
   * - place
     - 11 min
     - see "Placement differs by one mirrored cell" below
   * - dft, cts
     - 4 min
     - clock-tree stage slack +0.036 ns with the recurrence bound, as in
       the release build
   * - route
     - 3 h 30 min, 3 h 18 min of it detailed routing
     - global-route repair left -0.796 ns (release build: -1.007 ns);
       detailed routing reached 0 violations after 46 passes (release: 36)
   * - rehang, finish, final, GDS
     - 2 min
     - 2 nets routed again alone, 0 violations
   * - A0 sign-off (``signoff run signoff/weser_vr.toml -j 8``)
     - 21 min (DRC 1,067 s)
     - SIGNOFF FAIL, see below

A0's sign-off
-------------

22 groups pass (design, size, structure, placement, grid, bench, equiv,
crossings, coverage, macros, parasitics, corners, exceptions, constrained,
sdc, power, rtl, gatesim, ir, mutants, lvs, goals); lock, frozen, rebuilt,
levels and faults do not apply in the clone. Against the release
database's 27:

.. list-table::
   :header-rows: 1

   * - Group
     - Clean checkout
     - Release database
   * - slack
     - fails: setup -0.756 ns at ss, ``pixels/stage_valid[7]`` to
       ``ray_states/pixel_state[42]`` (1 of 20,067 endpoints); hold
       +0.039 ns
     - passes: +0.054 ns, hold +0.019 ns
   * - clocks
     - fails: port-register skew 0.647 ns on ``clk``
       (``ray_states/read_capture[35]`` at 4.739 ns against a mean of
       4.092 ns; 2 of 313 registers over 0.5 ns)
     - passes (0.393 ns)
   * - routing, drc
     - fail: one met1 spacing between ``clknet_leaf_194_clk_regs`` and
       ``sample_path[0].reader/net9812`` at (921.06, 1274.49) um, which
       the router's own check did not report (m1.2 in the deck)
     - pass
   * - record
     - fails: setup differs from the recorded +0.054 ns by more than
       0.25 ns
     - passes
   * - antenna (open)
     - 510 nets
     - 515 nets
   * - electrical (open)
     - 1,078 slew pins and 14 capacitance pins at ss, 59 slew pins at tt
     - 1,108, 14 and 59

Own scripts of A0: four-state, scan flush (8 chains, longest 1,137),
SRAM capture skew and targets pass; the recurrence fails with lane A at
0.533 ns and lane B at 1.216 ns (release: 0.622 and 1.101).

Placement differs by one mirrored cell
--------------------------------------

The synthesis netlist and every stage input matched the release build
(same input hashes), and the placement logs are equal line for line up
to the mirroring pass, which mirrored 26,021 cells here and 26,022 in the
release build, at the same 8 threads (``DPL-0020``). From there every
database differs. The two routed runs of the same committed flow thus end
0.81 ns apart in setup slack at ss, and one has a met1 spacing miss that
the other lacks: release 1.0's figures are one sample of a flow whose
margin lies within its own spread. A flow that repeats exactly needs the
mirroring pass to repeat (or to be left out, which costs wire length); that
was not done here.

B0
--

B0's ECO, GDS and sign-off ran on this A0 database as ``make signoff``
builds them (``signoff-b0``). The ECO took the same 6 spares and routed 23
nets, with 14 more that its global route took; its router left met3
shorts of ``registers/_0217_`` with ``net12482`` and
``bank[3].memory/net11013`` at (1509.1, 803.9) um, 8 um from where the
release's B0 keeps its short, in the same channel mouth.

.. list-table::
   :header-rows: 1

   * - Group or target
     - Clean checkout
     - Release B0
   * - sign-off
     - SIGNOFF FAIL, 22 groups pass; fail: drc, clocks, record; open:
       routing, antenna, lvs, slack, electrical
     - 25 groups pass
   * - slack
     - setup -1.541 ns at ss, lane A ``load_start`` to
       ``accumulator[0]``, 4 of 20,068 endpoints
     - -1.220 ns, 2 endpoints
   * - clocks
     - port-register skew 0.646 ns (A0's)
     - passes
   * - routing, drc
     - A0's met1 spacing, and two met3 spacings at (1034.08, 789.14) and
       (1058.69, 774.86) um between ``bank[2]`` address nets and their
       neighbours (m3.2 in the deck)
     - one met3 short (routing); DRC passes
   * - lvs
     - one short joining ``net12482`` (``bank[2]`` ``addr1[9]``),
       ``bank[3].memory/net11013`` (``bank[3]`` ``din0[2]``) and
       ``registers/_0217_``
     - the one short of the routing row
   * - antenna, electrical
     - 511 nets; 1,095 slew and 15 capacitance pins at ss
     - 517; 1,128 and 15
   * - ``b0-spare-gates``
     - passes (rounding 0, status bit 6)
     - passes
   * - ``b0-base-layers``
     - fails: li1 differs in 14 places
     - fails: 8
   * - ``b0-checks-selftest``
     - passes
     - passes

Whole run
---------

``make signoff`` ended at 05:38:08 UTC with exit status 2 after 16,781 s
(4 h 40 min): A0's and B0's sign-offs fail, A0's recurrence fails, B0's
base-layer target fails; every other own script passes.

Hand-off views from the same clone: ``make handoff`` (2 threads) built all
of A0's views in 327 s and ``make handoff-b0`` all of B0's in 294 s, each
view checked when written. None is committed.

Second clean checkout: commit b2767ef
=====================================

``make signoff NUM_CORES=8`` in a fresh clone of b2767ef (placement with
the flow's own mirroring pass, :doc:`placement_repeat`), ``build/`` a link
to an empty folder, from 07:43:05 UTC.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
     - Result
   * - synthesis, floorplan
     - 1 min
     - the release's netlist and floorplan database (same SHA-256)
   * - place
     - 12 min
     - mirroring 24,185 cells; worst slack -0.539 ns against the
       recurrence bound (placement parasitics); database b167e1a7...,
       the same as two sessions of the stage at 4 threads
   * - dft, cts
     - 4 min
     - clock-tree stage slack +0.056 ns against the bound; recurrence
       lane A 1.156 ns, lane B 1.166 ns against ``clk``
   * - route
     - 2 h 31 min, 2 h 10 min of it detailed routing
     - global-route repair left -0.734 ns against the bound (lane A's
       recurrence 0.366 ns against ``clk`` on global-route parasitics);
       513 antenna violations on the global routes after jumpers;
       detailed routing 0 violations after 36 passes
   * - rehang, finish, final, GDS
     - 2 min
     - 0 violations in the rehang stage's route
   * - A0 sign-off, own scripts, B0
     - 42 min
     - below; ``make signoff`` ended at 11:15:17 UTC with exit status 2
       after 12,732 s (3 h 32 min)

A0's sign-off: SIGNOFF FAIL, 23 groups pass; failed: routing, drc,
slack, record; open: antenna (530 nets), electrical (1,145 slew pins at
ss, worst 3.408 ns at ``ray_states/pixel_state[42]/D``; 6 capacitance
pins, worst ``ray_states/_3500_/X`` 407.4 fF). The clocks group passes
(port-register skew and pin slew), and so does hold (+0.093 ns).

* slack: setup -1.087 ns at ss on one endpoint, ``pixels/stage_valid[7]``
  to ``ray_states/pixel_state[42]``, the endpoint that failed in the first
  clean checkout (-0.756 ns). Its last net is driven by
  ``ray_states/_3500_`` with 407 fF, the worst slew pin above.
* routing and drc: one met1 spacing between ``clknet_leaf_194_clk_regs``
  and ``sample_path[0].reader/net9812`` at (921.06, 1274.49) um (m1.2 in
  the deck), as in the first clean checkout. The rehang stage moved a port
  register to that leaf and routed the leaf again; the held net's wire
  has a patch (DEF ``RECT``, 920.705 to 921.045 um) that ``route_alone``
  did not copy, so the router did not see it. Fixed in efde95b
  (:doc:`timing_eco`).
* record: setup differs from the recorded +0.054 ns.

Own scripts: four-state, scan flush, SRAM capture skew (worst lead
0.449 ns), targets (utilization 55.0%, spares 3.23%, 93.0 um) and the
internal checks pass; recurrence fails (lane A 0.772 ns, lane B 1.090 ns).

B0 on this A0 (``signoff-b0``): SIGNOFF FAIL, 24 groups pass; failed: drc
(A0's met1 spacing), lvs (only because the pending row of B0's short
names nothing that fails: the short of the release's B0 is not there);
open: routing (A0's met1 spacing), antenna, slack (setup -1.235 ns at ss,
lane A ``load_start`` to ``accumulator[0]``, 3 endpoints), electrical.
Spare gates pass (rounding 0, status bit 6 of 2,132 spares);
``b0-base-layers`` finds li1 differences in 4 places (release: 8).

Clean checkout of e57e34a, continued at 56b466a
-----------------------------------------------

A fresh clone of e57e34a with ``build/`` a link to an empty folder ran
``make signoff NUM_CORES=8`` from 18:12:23 UTC. Once its route stage had
written its database (21:21:25), that make was stopped in the route's
extraction, the clone was brought to 56b466a (the timing ECO's second
pass with antenna buffers, the third pass, B0's second route session;
no script of the stages up to the route differs between the two
commits), and ``make signoff NUM_CORES=14`` ran from 21:21:46 UTC. That
make found the stages up to the route current by the content of their
inputs and built the rest.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Result
   * - synthesis, floorplan
     - 18:13
     -
   * - place, dft, cts
     - 18:23, 18:23, 18:27
     -
   * - route (8 threads, beside other runs)
     - 21:21
     - the same database as the clean checkout of b2767ef (SHA-256
       e76da15d70fb296d...): the route stage repeats exactly
   * - rehang (14 threads)
     - 21:24
     - the same database as in :doc:`route_repair` run 4 (SHA-256
       a33f682732008ebd...)
   * - timing ECO, first pass
     - 21:35
     - the same database as run 4's first pass (85a01426cd39238c...)
   * - second and third passes, final, GDS
     - 21:43, 21:47, 21:47
     - the same final database as run s6 of :doc:`eco_antennas`
       (12fcdb4bb611b304...), which ran its passes at 7 threads
   * - A0's sign-off (``-j 14``)
     - 22:05
     - SIGNOFF OPEN, 27 groups pass; open: antenna (95 nets), electrical
       (1,240 slew pins at ss, worst 1.705 ns; 5 capacitance pins); setup
       +0.122 ns, hold +0.080 ns; lock not applicable (the clone has no
       copy of the locked limits' source beside it)
   * - own scripts
     - 22:11
     - four-state, scan flush, SRAM capture skew (0.496 ns worst of 18
       ports), recurrence (lane A 1.024 ns, lane B 1.111 ns), targets and
       the internal checks pass
   * - B0: ECO, second route session, GDS, synthesis, sign-off (``-j 14``)
     - 22:39
     - the ECO's route left the met2 spacing between
       ``registers/_0217_`` and ``registers/net12415``;
       ``eco/b0_clean.tcl`` routed their nets again to 0 violations; the
       same B0 database as the trial in :doc:`b0_eco` (SHA-256
       a7f18f3852cc31e7...). SIGNOFF OPEN, 27 groups pass (routing, DRC,
       LVS and record among them); open: antenna (96 nets), slack (setup
       -0.899 ns at ss, lane A's recurrence), electrical (1,267 slew pins
       at ss)
   * - B0 scripts
     - 22:40
     - spare gates pass (rounding 0, status bit 6), the checks'
       self-test passes, ``b0-base-layers`` fails (li1 differs in 2
       places), so ``make signoff`` ended with an error (exit 2)

The first make ran 3 h 9 min to the end of the route stage, beside the
experiments of :doc:`eco_antennas` on the other cores; the second ran
1 h 18 min at 14 threads. The same stages at 8 and 7 threads in the
scratch runs gave byte-identical databases from the rehang stage to B0's
final one, so these stages repeat across those thread counts as well as
from session to session. Afterwards ``make handoff`` and ``make
handoff`` with ``HANDOFF_BUILD=build/weser_vr_b0`` rebuilt the views of
both revisions from these databases (each view checked when written).
