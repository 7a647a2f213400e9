Checks of the project's own
===========================

Each script was run on the design and once on an input that must fail.

.. list-table::
   :header-rows: 1

   * - Script
     - Design
     - Bad input and result
   * - ``scripts/check_floorplan.tcl``
     - passes on the placed database (first routed run)
     - bank 2 rotated to R180 and ``s_axis_voxel_tdata[5]`` moved off its
       edge in a copy of the placed database: "18 floorplan checks
       failed", exit 1 (:doc:`placement_legalisation`)
   * - ``scripts/four_state.sh``
     - ``FOUR-STATE PASS`` on the synthesized netlist, 200 cycles after
       reset, 8 s in Icarus
     - every ``RESET_B`` of the netlist tied inactive: ``FOUR-STATE FAIL:
       200 cycles with an unknown control output``, exit 1
   * - ``scripts/scan_flush.sh``
     - ``SCAN FLUSH PASS: 8 chains, longest 1160`` on the stitched netlist
       of the first scan stage (chains 1,159 to 1,160 flops, chain 7 104
       ``axil_clk`` flops), 2.5 minutes in Icarus
     - chain 0 given one flop less than it has: ``SCAN FLUSH FAIL: 584
       mismatches``, exit 1
   * - ``scripts/sram_capture_skew.tcl``
     - worst lead 0.098 ns on the clock tree of the first routed run
     - the first clock tree, with the SRAMs on a tree of their own: worst
       lead 1.085 ns, FAIL, exit 1 (:doc:`clock_tree`)
   * - ``scripts/targets.tcl``
     - fails on the clock tree of the first routed run: spare cells take
       4.60% of the cell area against about 3% (accepted from 2.5 to 3.5%)
     - the same run is the failing case; outline, aspect (2.138) and
       spare coverage (farthest point 90.4 um) pass

The four-state and scan simulations use behavioural SRAM models of the
project's own (tb/sram_models.v), because Icarus cannot elaborate the kit's
models. The scan flush ran on the netlist after scan stitching, not yet on
the routed netlist.

Scan flush of the first routed run
----------------------------------

On the stitched netlist of the first routed run (``build/weser_vr/dft.v``)
the flush failed on chain 7 alone::

    chain 7 cycle 110: scan_out x, expected 1
    SCAN FLUSH FAIL: 1632 mismatches

The AXI-Lite ready registers, which form part of chain 7, were reset by
``core_active``, a ``clk`` register in chains 0 to 6, so shifting through
it cleared them in the middle of the shift. This is the fault of the plan
review's finding 6 in a new place. The RTL now bypasses ``core_active`` in
those resets while ``scan_mode`` is 1, the testbench passes 12 of 12 runs
on it, and the flush passes on the stitched netlist of the corrected RTL
(commit 6e84d85, synthesis to scan stage in a scratch build, placement WNS
+0.515 ns)::

    SCAN FLUSH PASS: 8 chains, longest 1160

The routed database of the first routed run predates the correction.

Spare clusters of one cell of each kind
---------------------------------------

With two flops and doubled nand, nor, inverter and buffer cells, the 164
clusters took 4.60% of the cell area. With one cell of each kind, the scan
stage of the corrected RTL (scratch build) gives::

    164 spare clusters
    spare cells 20109 um2, 3.48% of the cell area
    farthest standard-cell point from a spare cell 92.6 um
    SCAN FLUSH PASS: 8 chains, longest 1137

The share is taken before the clock tree and hold repair add cells, so it
will fall somewhat. It has not been measured after a clock tree yet.

On the routed database
----------------------

On the routed netlist of the second routed run the flush first failed on
chains 1 and 2::

    chain 1 cycle 1139: scan_out 0, expected 1
    SCAN FLUSH FAIL: 2292 mismatches

With zero-delay flop models, a clock through the tree's buffers reached
some flops after the Q of their neighbours had changed, so bits raced
through the chain in simulation. The script now gives the flops a unit
delay, and the flush passes::

    SCAN FLUSH PASS: 8 chains, longest 1137

With one flop taken out of chain 1's list in a scratch copy, it fails
(573 mismatches).

The other own scripts on the same database (flow of 355ba62, fill and
supply connections only):

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/targets.tcl``
     - pass: aspect 2.138, utilization 53.6% of the core less macros and
       halos, spares 3.31% of the cell area, farthest point 93.6 um, clk
       insertion 3.630 ns mean (2.797 to 3.899 ns, placement parasitics),
       axil_clk 3.625 ns with 0.014 ns of skew
   * - ``scripts/sram_capture_skew.tcl`` (extracted parasitics)
     - fail: ``ray_memory[0]`` clk1 leads ``ray_states/read_capture[22]``
       by 1.088 ns; the other 17 ports lead by at most 0.052 ns
   * - ``scripts/four_state.sh`` (synthesized netlist)
     - pass
   * - ``scripts/internal_checks.sh``
     - pass, 11 runs (in CI on 0f9b4a6)
