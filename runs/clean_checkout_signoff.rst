Sign-off from a clean checkout
==============================

``make signoff`` builds every stage from the committed files, signs off
A0, runs A0's own checks and then builds and signs off B0. It ran three
times in a fresh clone with ``build/`` a link to an empty folder. The
first did not rebuild the release databases, the second showed the flow's
own mirroring pass repeating, and the third rebuilt the flow's final
databases of the time byte for byte.

First clean checkout: commit f11259a
------------------------------------

The clone of f11259a (the release's A0 stage scripts with later records)
ran ``make signoff NUM_CORES=8`` for 4 h 40 min and ended with exit
status 2. Synthesis and every stage input matched the release build, and
the placement logs are equal line for line up to the mirroring pass
(``DPL-0020``), which mirrored 26,021 cells here and 26,022 in the release
build at the same 8 threads. From there every database differs.

.. list-table::
   :header-rows: 1

   * - A0 group
     - Release database
     - Clean checkout
   * - verdict
     - 27 groups pass
     - SIGNOFF FAIL, 22 groups pass
   * - slack
     - +0.054 ns, hold +0.019 ns
     - setup -0.756 ns at ss, ``pixels/stage_valid[7]`` to
       ``ray_states/pixel_state[42]``; hold +0.039 ns
   * - clocks
     - 0.393 ns
     - port-register skew 0.647 ns on ``clk``
   * - routing, drc
     - pass
     - one met1 spacing between ``clknet_leaf_194_clk_regs`` and
       ``sample_path[0].reader/net9812`` at (921.06, 1274.49) um (m1.2)
   * - antenna, electrical
     - 515 nets; 1,108 slew and 14 capacitance pins at ss
     - 510 nets; 1,078 and 14
   * - recurrence (own), lane A / B
     - 0.622 / 1.101 ns
     - 0.533 / 1.216 ns

Two routed runs of the same committed flow thus ended 0.81 ns apart in
setup slack at ss, so release 1.0's figures are one sample of a flow whose
margin lies within its own spread. B0 on this A0 ended SIGNOFF FAIL with
22 groups passing: setup -1.541 ns at ss on lane A's recurrence, A0's
met1 spacing, two met3 spacings, and met3 shorts of ``registers/_0217_``
at (1509.1, 803.9) um, 8 um from the release B0's short in the same
channel mouth. Its antennas were 511 nets and its slew and capacitance
pins at ss 1,095 and 15, and its li1 differed from A0's in 14 places.

Second clean checkout: commit b2767ef
-------------------------------------

The clone of b2767ef, whose placement uses the flow's own mirroring pass
(:doc:`placement_repeat`), ran ``make signoff NUM_CORES=8`` for 3 h 32 min.
Synthesis and floorplan gave the release's databases, placement wrote
database b167e1a7... (the same as two sessions of the stage at 4
threads), and detailed routing reached 0 violations after 36 passes.

A0's sign-off ended SIGNOFF FAIL with 23 groups passing. Setup missed by
1.087 ns at ss on the endpoint that failed in the first checkout, whose
last net is driven by ``ray_states/_3500_`` with 407 fF. The met1 spacing
at (921.06, 1274.49) um was there again: the rehang stage routed the leaf
again, and the held net's wire has a patch that ``route_alone`` did not
copy, so the router did not see it (fixed in efde95b, :doc:`timing_eco`).
Antennas were 530 nets and slew 1,145 pins at ss. The clocks group and
hold (+0.093 ns) passed. The own checks passed but the recurrence (lane A
0.772 ns, lane B 1.090 ns). B0 on this A0 ended SIGNOFF FAIL with 24
groups passing, setup -1.235 ns at ss, and li1 differences in 4 places.

Clean checkout of e57e34a, continued at 56b466a
-----------------------------------------------

A clone of e57e34a ran ``make signoff NUM_CORES=8`` until its route stage
had written its database, then the clone was brought to 56b466a (the
timing ECO's second pass with antenna buffers, the third pass and B0's
second route session, with no script up to the route changed), and ``make
signoff NUM_CORES=14`` built the rest.

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - route (8 threads)
     - the same database as the clean checkout of b2767ef (SHA-256
       e76da15d70fb296d...): the route stage repeats exactly
   * - rehang, timing ECO first pass (14 threads)
     - the same databases as run 4 of :doc:`route_repair` (a33f682732008ebd...
       and 85a01426cd39238c...)
   * - second and third passes, final, GDS
     - the same final database as run s6 of :doc:`eco_antennas`
       (12fcdb4bb611b304...), which ran at 7 threads
   * - A0's sign-off (``-j 14``)
     - SIGNOFF OPEN, 27 groups pass; open: antenna (95 nets), electrical
       (1,240 slew pins at ss, worst 1.705 ns; 5 capacitance pins); setup
       +0.122 ns, hold +0.080 ns
   * - own checks
     - four-state, scan flush, SRAM capture lead (0.496 ns), recurrence
       (lane A 1.024 ns, lane B 1.111 ns), targets and internal checks
       pass
   * - B0: ECO, second route session, GDS, synthesis, sign-off
     - the ECO's route left the met2 spacing between ``registers/_0217_``
       and ``registers/net12415``, and ``eco/b0_clean.tcl`` routed their
       nets to 0 violations; the same B0 database as in :doc:`b0_eco`
       (a7f18f3852cc31e7...); SIGNOFF OPEN, 27 groups pass; open: antenna
       (96 nets), slack (setup -0.899 ns), electrical (1,267 slew pins)
   * - B0 scripts
     - spare gates and self-test pass; ``b0-base-layers`` fails (li1
       differs in 2 places), so ``make signoff`` ended with exit status 2

The same stages at 8 and 7 threads in the scratch runs gave byte-identical
databases from the rehang stage to B0's final one, so these stages repeat
across those thread counts and from session to session. The hand-off
views of both revisions were rebuilt from these databases, each checked
when written. No clean checkout has run ``make signoff`` since, so the
fourth pass's sign-off at 170b7a5 (:doc:`eco_antennas`) stands on stages
built in the main build folder.
