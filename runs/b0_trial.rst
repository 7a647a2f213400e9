Revision B0 trial on the A0 routed database
===========================================

Revision B0 is built from spare cells on the routed database of A0. This
record covers the trial of both changes on the database of the second routed
run (finish stage, ``build/weser_vr/finish.odb``, the same RTL as now), which
was copied with its SPEF, DEF, GDS, netlist and spare map to a folder of its
own before the next A0 run started. Every session ran with 2 threads.

Tap nets
--------

Each net that B0 reads was found in the A0 netlist by evaluating its cone
from the cells' Liberty functions (exhaustively for the decode nets, on
16,384 random vectors for the product bits). None was removed or merged by
synthesis, so A0's RTL needs no change to keep one.

.. list-table::
   :header-rows: 1

   * - Use
     - Net in A0
     - Driver
   * - ``p[7]`` of lane A, lane B
     - ``sample_path[L].sampler/product[7]``
     - ``u_product/_1742_`` (buf_4), no load in A0; it buffers
       ``u_product/full_product[7]`` (xor2_1)
   * - carry-in of lane A, lane B
     - ``sample_path[L].carry_in``
     - ``carry_tie/u_cell`` (conb_1, LO); 3 loads in lane A, 2 in lane B
   * - STATUS write decode, active low
     - ``registers/_0936_``
     - nand3_1, ``~(perform_write & address == 0x04 & wstrb[0])``
   * - STATUS address decode
     - ``registers/_0935_``
     - nor2_1
   * - no read performed
     - ``registers/_0217_`` and its buffered copies
     - inv_2
   * - write data bit 4
     - ``request_data[4]``
     - ``axil/request_data[4]`` register
   * - read path of bit 4
     - ``registers/_0673_``, the complement of ``acknowledge_data[4]``'s D
     - nand2_1; B0 replaces the inverter after it
   * - tile active, inverted
     - ``stepper/_05298_``
     - inv_1 of ``stepper/tile_active``
   * - a brick held
     - ``stepper/_05295_``
     - nand2_1 of the inverted ``stepper/held[1:0]``
   * - core reset
     - ``core_reset_n`` and its buffer tree
     - ``core_reset/_7_`` (nand2_4)

The wait condition of the status bit is ``tile_active`` with no brick held,
as the B0 RTL patch defines it (``brick_wait`` in ``ray_stepper``). No single
net carries it in A0, but its two halves above do.

Spares in reach
---------------

Each cluster holds one spare of each kind, so the distances below are those
of the nearest cluster (Manhattan distance from the driver of the tap net to
the spare's centre). The trial listed every kind for every tap
(``b0_trial_spares.txt`` in the trial folder).

.. list-table::
   :header-rows: 1

   * - Tap
     - Nearest cluster
     - Distance (um)
   * - lane A ``p[7]`` (2040.6, 763.0)
     - 30
     - 22 to 34
   * - lane B ``p[7]`` (2064.9, 651.4)
     - 29
     - 17 to 40
   * - STATUS write decode (1236.5, 730.3)
     - 17
     - 72 to 106
   * - ``acknowledge_data[4]`` (1282.2, 1268.9)
     - 115
     - 9 to 46
   * - write data bit 4 (1218.8, 1274.3)
     - 112
     - 6 to 33

The register file is spread over 540 um in y: the write decode lies near the
stepper, and the read registers under the AXI-Lite edge. The status bit
therefore takes its gates from three clusters.

Gates for each change
---------------------

.. list-table::
   :header-rows: 1

   * - Change
     - Spare cells
     - Logic
   * - rounding
     - 0
     - the loads of each lane's carry-in move from the tie cell to ``p[7]``
   * - status bit
     - 6
     - sdfrtp_1 (the bit), inv (``~wdata[4]``), o21ai (keep), o21ai
       (next), nand2 and o21ai (read path)

The next state is ``brick_wait | (bit & ~(clear & wdata[4]))``, formed as
``o21ai(~tile_active, held_any, o21ai(clear_n, ~wdata[4], bit))``, so a
hardware set wins over the clear. The new D of ``acknowledge_data[4]`` is
``o21ai(~read, nand2(address_is_status, bit), ~D_A0)``, which equals A0's D
except when STATUS is read, and then returns the bit. The flop keeps its
clock leaf and its place in scan chain 1, and its reset moves from the tie
cell to the nearest copy of ``core_reset_n``.

Timing of the rounding swap
---------------------------

``eco/b0_trial.tcl`` made the swap on a scratch copy and routed it, then the
flow's extraction (``flow/extract.tcl``, the kit's maximum rules at ss) and
``eco/b0_timing.tcl`` gave the slack. Both databases were extracted the same
way. Setup is at ss_100C_1v60 with the SDC's derates. Both scripts were
taken out of the repository after the carry moved to the last gates of
the recurrence, and commit 972eadb holds them.

.. list-table::
   :header-rows: 1

   * - Recurrence setup slack (ns)
     - Lane A
     - Lane B
   * - A0, placement estimates
     - 1.108
     - 1.336
   * - B0 from ``product[7]``, placement estimates
     - -0.505
     - 0.895
   * - B0 from ``full_product[7]``, placement estimates
     - -0.879
     - 0.798
   * - A0, routed, extracted
     - 0.410
     - 0.651
   * - B0 from ``product[7]``, routed, extracted
     - **-1.099**
     - 0.251

The swap closes on lane B and fails on lane A by 1.1 ns. The failing path
ends at the terminated bit (``accumulator[0]``) of lane A::

    10.911 ^ sample_path[0].sampler/u_product/_1714_/X (xor2_1)      p[7]
    11.233 ^ sample_path[0].sampler/u_product/_1742_/X (buf_4)
    11.556 v sample_path[0].sampler/_8356_/Y (nand3_1)               carry-in load
    ...      14 gates of the threshold compare
    16.801 v sample_path[0].sampler/accumulator[0]$_DFFE_PP_/D
    -1.099   slack (VIOLATED)

In A0 the carry-in comes from a tie cell, which the timer takes as a
constant, so no path through it is timed (``eco/b0_timing.tcl`` finds none).
Synthesis therefore placed the carry at the start of the compare's deepest
chain, and the 1.0 ns that the A0 specification keeps on the recurrence does
not bound B0's path from ``p[7]``. A0 also keeps less than that margin: 0.410
and 0.651 ns extracted with the kit's rules (0.551 and 0.810 ns with the
platform's rules of the routed run).

Routing on the A0 database
--------------------------

A plain ``detailed_route`` after the incremental global route reroutes the
whole block: on the A0 database its first pass reached 14,698 violations at
40% after 20 minutes with 2 threads, and was stopped. The trial therefore
routed the touched nets alone, with every other signal net marked special
for the run, its wire detached and its guides cleared. This first version
copied the shapes of the held nets near the touched ones onto one shared
special net, and kept the database's pin access (``-no_pin_access``).

The trial route of the swap (4 nets) took 6 minutes: 115 um of wire and 16
vias, 0 violations after the fourth pass. The antenna check counted the same
550 nets as A0, none of them touched by B0.

On the third routed run this first version left 17 violations on the whole
B0 change (23 nets) and 21 on two clock pin moves, which no further pass
removed. It is now ``flow/route_alone.tcl`` (see :doc:`b0_eco`), in which
each held net keeps its shapes on special wires of its own: on one shared
net, every held shape that lands on a pin of its own net is a short to the
router.
