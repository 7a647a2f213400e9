Placement: legalisation failure and pinned capture registers
============================================================

The first placement of the real netlist ran global placement at a target
density of 0.55 and moved the bank read capture registers to their ``dout``
pins only after it. Detailed placement then failed::

    [INFO GPL-1004] Minimum Feasible Density        0.5500 (cell_area / free_area)
    [INFO GPL-1014] Final placement area: 608940.28 (+6.35%)
    Total Placement Failures:         15
    [ERROR DPL-0036] Detailed placement failed.
    stage place failed: DPL-0036

The 15 cells were enable scan flops (``sky130_fd_sc_hd__sedfxbp_1``) of
``pixels`` and ``ray_states``, piled into the north-east corner above the
ray-state macro. The target density equalled the minimum feasible density
(the soft blockages over the gaps between macros count as used area), so
global placement had no room to spread local overflow, and the timing repair
inside it then added 6% of area. The stage left ``place-failed.odb`` and
``place-failed.sdc`` as intended.

A second defect showed in the same run. Timing-driven global placement had
already buffered the long ``dout`` and address nets, so about 20 of the 128
capture registers no longer sat on a ``dout`` net and were not moved.

Fixes in flow/place.tcl:

- the target density is 0.65,
- the capture registers, and those address registers that serve one bank
  only, are placed beside their macro pins before global placement and held
  FIRM through it, then released for repair and legalisation.

.. list-table::
   :header-rows: 1

   * - Run
     - Density
     - Registers pinned
     - Legalisation
     - Max displacement
   * - before
     - 0.55
     - 107 after placement
     - 15 cells failed
     -
   * - after
     - 0.65
     - 147 before placement
     - all 62,301 cells
     - 207.5 um

The 147 pinned registers are the 128 capture registers and 19 lane A address
registers. Synthesis merges address registers whose value is equal for
several banks (the x, y and z parts of a bank address depend on one bank
index bit each), so the other lane A address registers drive up to four
banks and are left to the placer.

Checking the result
-------------------

``make check-floorplan`` passed on the placed design, with all 128 capture
registers within 100 um of their ``dout`` pins. To see it fail, a copy of the
placed database was written with bank 2 rotated to R180 and the pin
``s_axis_voxel_tdata[5]`` moved to the north edge, and checked with
``PLACED=<copy> BUILD=build/weser_vr openroad -exit scripts/check_floorplan.tcl``.
It exited with status 1::

    FAIL: bank\[2\].memory/u_macro: orientation R180, not R0
    FAIL: s_axis_voxel_tdata[5] is on no die edge, not on the west edge
    FAIL: sample_path\[0\].reader/capture\[23\]$_DFF_P_ is 620.1 um from bank\[2\].memory/u_macro/dout1[7]
    18 floorplan checks failed
