Whole run with the carry select and the voxel-bank pin buffers
==============================================================

This run takes the flow from synthesis with every change since 170b7a5
that could be justified before routing: the recurrence formed for both
carry values and selected by the carry-in and the sample's count in
``carry_select``, the rounded sum as one adder, the timing repairs run a
second time with the carry-in at 1, a buffer beside every voxel-bank
signal pin without a capture register there, the outline frozen at
release 1.0's, and the route stage's slew repair on the slow corner's wire
values (V3 of :doc:`slew_estimates`). Synthesis, floorplan and placement
ran at 8 and 12 threads, the clock-tree and route stages at 14 threads,
each by ``make`` in one checkout, at commits 8908650 (placement) and
973c59b (route stage); the stage scripts are those of 973c59b.

Placement and clock tree
------------------------

The placement stage moved 147 capture and address registers to their
voxel-bank pins and put 248 buffers beside the other bank pins. The
recurrence was timed with the carry-in at 0 (A0) and at 1 (the rounded
half that B0 turns on), against the clock at ss:

.. list-table::
   :header-rows: 1

   * - Stage (parasitics)
     - Lane A, carry-in 0
     - Lane B, carry-in 0
     - Lane A, carry-in 1
     - Lane B, carry-in 1
   * - placement (placement)
     - 1.138 ns
     - 0.900 ns
     - 0.932 ns
     - 0.753 ns
   * - clock tree (placement)
     - 1.268 ns
     - 1.187 ns
     - 1.175 ns
     - 1.176 ns
   * - route stage, before detailed routing (global routes)
     - 0.680 ns
     - 0.501 ns
     - 0.668 ns
     - 0.394 ns

``make b0-carry-trial`` on this run's placement moves each lane's two
carry-in loads to ``p[7]`` and times B0's path from it with 3.668 ns (lane
A) and 3.411 ns (lane B) to spare at ss. With the swap the recurrence
gives 0.932 and 0.753 ns, the figures of the timer with the carry-in at 1
above, so the flow's second repair sees the paths that B0 will have.
The same trial on an earlier placement of the same RTL but for the
rounded sum (commit 29174cb) timed the path from ``p[7]`` with 3.13 and 3.54 ns to spare, while the recurrence of lane
A fell from 0.669 to -0.037 ns once the swap turned the rounded half on.
That was the finding that the tie's constant hides the rounded half from
the timer (the design review of the carry-select recurrence). On A0's
fourth-pass database the same trial fails with -0.362 ns on lane A, as it
should.

Route stage
-----------

The first global route ended with no overflow. The slew repair on the
slow corner's values found 913 slew and 30 capacitance violations and put
in 636 buffers on 922 nets, resizing 815 cells. The setup repair took the
bound's worst slack from -1.507 to -0.101 ns with the carry-in at 0 and
from -0.713 to -0.165 ns with it at 1, and hold took 19 buffers. The
incremental global route passed, with the non-default rule of
``delaynet_4_clk`` turned off (GRT-0273). After the antenna jumpers the
global routes give:

::

  worst slack max -0.599
  tns max -4.291
  worst slack min -1.370
  recurrence lane 1, carry-in 0: slack -0.599 ns against the bound, 0.501 ns against clk

The final global routes at ss with the slow corner's values have 360
lines over the slew limit in ``route_electrical_grt.rpt``, the worst
8.17 ns at ``output11528/A`` and 8.05 ns at
``axil/request_data[11]$_DFFE_PN0P_/D``, with the AXI-Lite unit's nets in
the north strip above ``bank[2]`` and ``bank[3]`` among the worst. Leaf
clock buffers of that area (``clkbuf_leaf_202`` to ``205``) and the clock
buffer of ``bank[2]``'s port 1 see 4.4 ns on their input net, and the
worst removal check, from ``core_reset/stage2`` to
``registers/acknowledge_data[3]``, misses by 0.793 ns at ff with 1.29 ns
of clock skew. These are the detours that the incremental global route
makes after the repairs, now reaching the clock tree as well.

Detailed routing at 14 threads converged to 0 violations after 40
passes (63,738 after the first, 109 from the 16th to the 18th, then 77,
33, 19 and down to 0 at the 40th), as V3's did after 33. The route stage
ended at 16:56 after 2 h 28 min, of it about 1 h 45 min of detailed
routing, with 499 nets over the antenna ratio in its own check. Its
database, extracted at each corner by the flow (``route.parasitics``),
was timed with the flow's SDC and no recurrence bound:

.. list-table::
   :header-rows: 1

   * - Figure at the route stage, extracted routes
     - V3 (flow's placement, 456e1e1)
     - This run
   * - setup at ss against the clock
     - +0.362 ns
     - -0.316 ns (``sample_path[0].sampler/value[2]``, 5 endpoints under 0)
   * - hold at ff
     - +0.148 ns
     - -1.838 ns; removal -0.69 ns on ``registers/acknowledge_data``,
       and -0.6 ns on ``bank[2]``'s ``din0``
   * - recurrence, carry-in 0 (lane A / B)
     - not read
     - 1.060 / 0.876 ns
   * - recurrence, carry-in 1 (lane A / B)
     - not run
     - 1.116 / 0.673 ns
   * - pins over the slew limit (worst corner)
     - 275 at ss, worst 9.71 ns
     - about 320, worst 7.76 ns at
       ``axil/request_data[11]$_DFFE_PN0P_/D``
   * - antenna nets (route stage's check)
     - 504
     - 499

The hold misses sit where the clock leaf net over ``bank[2]`` is detoured,
so the capture clocks there arrive late.

Repair stages
-------------

``make gds`` at 14 threads took the route database on. The clock pin
moves (``rehang``) routed their nets. The diode stage put 532 diodes
beside gates over the antenna ratio, outside 90 dense windows, and sized
22 and then 25 cells (the second pass with the carry-in at 1), which left
the bound's worst slack at +0.009 and +0.022 ns on the rehang stage's
extracted routes (recurrence before it: 1.054 / 0.886 ns with the
carry-in at 0 and 1.116 / 0.717 ns with it at 1). Hold took 77 buffers
and 31 resized cells for 104 endpoints, from -1.834 ns (TNS -97.1 ns) to
0. The stage then routed 1,864 nets alone, 588 of them left without a
wire by the repairs, against 65,112 held nets. The router went from
21,587 violations after its first pass to between 156 and 255 from the
45th pass on, where the fourth pass of 170b7a5 had routed about 300 nets
clean in 18 passes. The many hold buffers that the bank[2] clock detour
calls for are the likely reason. The first route ended with 133
violations after its 64 passes, and the second try, on the 18 nets
named in them, stopped with DRT-0218 (guide not connected to the design
for ``stepper/net7880``, a pin of ``stepper/_27588_`` not covered by its
guide), so the stage failed and wrote ``diodes-failed.odb``. The three
repair stages after it and the sign-off of both revisions did not run,
so neither revision has figures of this run on a final database.
