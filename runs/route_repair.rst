Repairs before detailed routing, diodes on the detailed routes and the recurrence start
======================================================================================

The flow's final A0 database since the timing ECO (:doc:`timing_eco`, try
8) left three items open at sign-off: 529 nets over the antenna ratio,
1,146 pins over the 0.75 ns slew limit at ss, and lane A's recurrence at
0.877 ns against the specification's 1.0 ns. This record holds the
diagnosis read from that sign-off's reports, the changes to the route,
rehang and timing ECO stages, and the runs that judged them.

What the reports show
---------------------

Read from the sign-off reports of the clean checkout's final database
(``antenna/antenna.rpt``, ``timing/func/ss_100C_1v60/max_slew.rpt``) and
from the route stage's log of the same run:

.. list-table::
   :header-rows: 1

   * - Item
     - Figures
     - Reading
   * - slew at ss
     - 1,088 logic pins over 0.75 ns (SRAM pins, listed under the macro
       pin limits, left out); 959 of them below 0.9 ns, 27 above 1.1 ns;
       343 in the stepper, 151 in the ray states, 146 in the registers
     - the route stage's ``repair_design`` on global-route parasitics
       found no pin over the limit: the detailed routes are slower than
       their estimate by up to about a fifth, more on detours
   * - antennas
     - 529 nets, 655 gate pins, 690 pin and layer entries (met3 509, met4
       83, met2 79, met1 19); 438 nets with one pin over the ratio; the
       side-area limit is 400 on 535 entries, and 155 entries already
       have diffusion on the net (limits 2,778 to 4,026) and still exceed
       it, up to 13,910
     - one diode raises a bare gate's side-area limit from 400 to about
       2,770 in the checker, which covers every entry at 400 (worst
       709); the 155 others are long wires that a diode does not cover
   * - lane A recurrence
     - 0.877 ns from ``load_start`` (leaf ``clknet_leaf_342``) to
       ``accumulator[0]`` (leaf ``clknet_leaf_338``); below the last
       common buffer the launch clock takes 1.047 ns (late) and the capture
       clock 0.922 ns (early)
     - 0.125 ns of clock skew, as much as the shortfall (0.123 ns); the
       data path (``or2_2`` 0.689 ns, ``maj3_2`` 0.691 ns, ``or2_2`` 0.639
       ns, a flop setup of 0.909 ns) has no cell left that sizing speeds up
