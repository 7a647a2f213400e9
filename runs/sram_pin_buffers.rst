SRAM pin buffers and the first global route
===========================================

The route stage's first global route decides whether a placement can be
routed. Three placements of commit e9d5148's netlist (carry select,
rounded sum as one adder) were taken to it, each through the clock-tree
stage at 12 threads, with the layer adjustments of the route stage
(met1 0.25, met2 0.20, met3 and met4 0.10, 50 congestion iterations).

The first placement had a capture register beside every single-load
``dout`` pin and a buffer beside every other signal pin, on the voxel
banks and the ray-state macros alike (205 registers, 352 buffers), with
the outline sized from the netlist. The new netlist's cell area added a
row to the core (1,286.56 um against 1,283.84), and the north macro row
snapped a gcell higher, so the strip above it, where the AXI-Lite unit
lies, narrowed from 41.3 to 37.1 um. The global route ended with 20
overflow (GRT-0116), all in the gcells on the north edge of ``bank[2]``
and ``bank[3]`` (y 1,255.8 to 1,262.7 um), on AXI-Lite and ``dout1`` nets.

The outline was then frozen at release 1.0's 472 rows (f8a39dd). The
second placement routed with 432 overflow, 399 congested gcells, nearly
all at x 2,500 to 2,800 um, y 0 to 500 um: the strip below
``ray_memory[1]``, where its 32 ``dout1`` capture registers now stood, the
pixel unit's strip east of it and the macro's east end. 1,253 of the
congested gcells' net names are the pixel unit's.

.. list-table::
   :header-rows: 1

   * - Placement
     - Outline (core height)
     - Registers and buffers at SRAM pins
     - Recurrence at placement, lane A / B (ns against clk)
     - First global route
   * - first
     - 1,286.56 um
     - both macro kinds: 205 and 352
     - 1.091 / 0.687
     - 20 overflow (north strip)
   * - second
     - 1,283.84 um (frozen)
     - both macro kinds
     - 0.999 / 0.883
     - 432 overflow (beside ``ray_memory[1]``)
   * - third
     - 1,283.84 um (frozen)
     - voxel banks only
     - see the run record of the whole run
     - see the run record of the whole run

The ray-state macros are therefore left to the placer as before, and
their ``dout`` wires keep the capacitance misses that the fourth pass's
sign-off found on ``ray_memory[0]`` (three pins). A floorplan change that
makes room in the strips beside ``ray_memory[1]`` was not tried.
