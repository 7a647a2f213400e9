Second routed run and the first whole sign-off
==============================================

The second routed run takes the RTL of c7378fa (the opacity loop's load
select in a register of its own) through every stage, with the flow of
355ba62: macros with their pin edges on the gcell grid, global routes with
0.25, 0.20, 0.10 and 0.10 on met1 to met4, and the route stage ending after
detailed routing. Stages ran with 8 threads in ``build/weser_vr``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Notes
   * - floorplan
     -
     -
     -
     - core 2,744.36 x 1,283.84 um, 45.93% starting utilization, aspect 2.138
   * - place
     - +0.571
     - 0
     - +0.065
     - recurrence 0.571 (lane A), 0.843 (lane B)
   * - cts
     - +0.226
     - 0
     - +0.120
     - clk mean insertion 3.63 ns, 2.80 to 3.90 ns
   * - route, global
     - -0.346
     - -2.067
     - -0.164
     - 0 overflow; -1.633 before repair
   * - route, detailed
     - -0.033
     - -0.040
     - -0.279
     - 0 violations after 19 passes (1 h 38 min); extracted with the
       platform's rules, one RC at both corners
   * - eco
     -
     -
     -
     - stopped with DRT-1231, see below
   * - finish (signed off)
     - -0.491
     - 
     - -0.274
     - sign-off figures, slow corner setup and hold

Detailed routing converged without trouble once the macro pins no longer
sat in blocked gcells::

    [INFO DRT-0199]   Number of violations = 61630.
    [INFO DRT-0199]   Number of violations = 41863.
    [INFO DRT-0199]   Number of violations = 40523.
    [INFO DRT-0199]   Number of violations = 14064.
    ...
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.

The eco stage
-------------

The eco stage added a tap to each of 838 rows that tapcell had left bare,
repaired setup and hold on the extracted routes (172 cells resized, 24
buffers), took out the wires of 1,718 nets on changed cells and routed
again. The first pass of that detailed route had 23,264 violations, and it
stopped with::

    [ERROR DRT-1231] Pin ray_states/in_flight\[134\]$_DFFE_PN0P_/RESET_B does not have access point
    stage eco failed: DRT-1231

That flop had not moved. Too little time was left for another routing of
that size, so the sign-off run below took the routed database with fillers
and the spares' supply connections only (``FINAL_STAGE=finish``). Rows
without a tap now get one in the floorplan (0f9b4a6), so the next eco stage
adds none and moves far fewer cells.

Sign-off
--------

``signoff run signoff/weser_vr.toml`` on that database gave:

.. list-table::
   :header-rows: 1

   * - Group
     - Result
   * - lock, design, bench, coverage, mutants, gatesim, size, structure,
       equiv, rtl, crossings
     - pass (mutants 27 of 30 and 18 of 20)
   * - parasitics, corners, sdc, constrained, exceptions
     - pass
   * - macros, grid, routing, power, ir
     - pass
   * - placement
     - fail: 158 cells in rows without a tap
   * - antenna
     - fail: 550 nets, worst ratio 627.5 against 400 (met3)
   * - slack
     - fail: setup -0.491 ns at ss (9 endpoints, lane B's ``value`` to
       ``alpha``); hold -0.274 ns at ss (``scan_in[6]`` to a spare flop's
       SCD) and -0.100 ns at ff (pixel divider)
   * - electrical
     - fail: 1,077 pins over the 0.75 ns slew limit at ss, worst 2.594 ns
       in the loader; 3 pins over capacitance; 83 ports without a buffer
   * - clocks
     - fail: clock-pin slew at tt up to 1,459.6 ps (3,279 of 8,057 pins
       over 150 ps); port registers up to 1.268 ns from the mean (ss)
   * - lvs
     - fail: VDD in 73 pieces, from the wells of the untapped rows
   * - drc
     - see the runs table

The slew, capacitance, hold and antenna misses are what the eco stage was to
repair, and the taps and the well opens are what the floorplan now fixes.
The clock-pin slew and port-register skew need a tree with smaller clusters
and its own slew target. The read-capture registers of the north-east
ray-state macro sit on a leaf 1.1 ns later than its clock pin (own SRAM
skew check, worst lead 1.088 ns against 0.5 ns), which is also the worst
port register.

Own checks on the same database: scan flush passes through all 8 chains
(with unit-delay flops, see :doc:`own_checks`), the four-state simulation
passes, the targets pass (utilization 53.6%, spares 3.31% of cell area,
farthest point 93.6 um, clk skew 1.10 ns on estimated parasitics), and the
SRAM capture skew fails as above. SRAM timing and power rest on the
typical-only views and are estimates.
