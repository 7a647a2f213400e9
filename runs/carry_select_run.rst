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

Detailed routing started on these guides. Its result, the repair stages
and the sign-off of both revisions are not part of this record.
