SRAM pin edges and the gcell grid
=================================

The route stage of the second routed run (RTL of 8f657d8, adjustments 0.25,
0.20, 0.10 and 0.10 on met1 to met4) stopped at global routing with 22
overflowing gcells after 50 extra iterations::

    met2            282898        148009           52.32%             0 /  1 /  8
    met3            244211         93326           38.22%             1 /  0 / 12
    Total           970079        409510           42.21%             1 /  2 / 22
    [ERROR GRT-0116] Global routing finished with congestion.

Every one of them had a capacity of 0 and a usage of 1, and lay on an SRAM
edge: a single net leaving a pin. The gcells are 6.9 um (15 met2 tracks)
from the die origin, and the south banks' top edges, where their port-0
pins lie, stood 1.34 um past a boundary. The gcell that holds the pins is
then crossed by the macro's obstruction, and global routing counts its
tracks across that edge as blocked.

The macros of the placed design were moved in a scratch session by at most
half a gcell, so that the channel-side edge (top for the south row, bottom
for the north row) and the east edge lay a given distance past a gcell
boundary, and routed globally with 0.45, 0.35, 0.15 and 0.10 and 30 extra
iterations:

.. list-table::
   :header-rows: 1

   * - Edge past the boundary
     - Overflowing gcells
     - Of which with no capacity
   * - as placed (0.5 to 3.3 um)
     - 228
     - 138
   * - 0.8 um
     - 125
     - 43
   * - 0.3 um
     - 34
     - 15
   * - 0.0 um
     - 139
     - 41
   * - -0.4 um
     - 123
     - 34

At 0.3 um no SRAM pin on the channel side was left in a blocked gcell. What
remained was horizontal overflow of one track in the middle of the channel
(x 1,440 to 1,500 um, y 520 to 740 um, the stepper) and a few gcells on
the strip side of the north row, whose edges cannot be lined up as well
because the bank height is 4.86 um past a multiple of 6.9 um.

The floorplan now places each macro with those edges 0.3 um past a gcell
boundary (flow/floorplan.tcl). Macros move by at most 3.45 um from their
nominal place, and the floorplan check allows that much. Global routing
plans with 0.45 and 0.35 on met1 and met2, because detailed routing of the
same clock-tree database planned with 0.25 and 0.20 (and the overflow
allowed) still had 37,076 violations after its third pass::

    [INFO DRT-0199]   Number of violations = 59518.
    [INFO DRT-0199]   Number of violations = 39138.
    [INFO DRT-0199]   Number of violations = 37076.
