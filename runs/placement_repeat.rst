Placement that repeats
======================

The sign-off from a clean checkout (:doc:`clean_checkout_signoff`) did not
rebuild the release databases: its placement log agreed with the release
build's line for line up to the placer's mirroring pass, which mirrored
26,021 cells against 26,022, and every later stage differed. These runs
find the stage's source of difference and replace it.

All runs read the release build's floorplan database (SHA-256 3e5021d6...)
in scratch folders, with the placement stage script of commit 13d70c5,
4 threads each, two sessions side by side.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement stage
     - Cells mirrored
     - ``place.odb`` (SHA-256, first 16 digits)
   * - A, under ``setarch -R`` (address-space randomisation off)
     - as committed (``optimize_mirroring``)
     - 26,023 (wirelength 1,984,779.9 to 1,947,462.3 um, -1.9%, by the
       placer's count)
     - 5bb4db7ef2f10382
   * - B, under ``setarch -R``
     - as committed
     - 26,022 (to 1,947,457.5 um)
     - f1d5db3af16c6952
   * - C
     - without ``optimize_mirroring``
     - none
     - 935d972323a423fa
   * - D
     - without ``optimize_mirroring``
     - none
     - 935d972323a423fa

With address-space randomisation off the placer's pass still differed
between two sessions; without it two sessions wrote the same database. The
two logs of A and B differ only in the two mirroring lines. The OpenROAD
pull request "dpl: make optimize_mirroring deterministic" describes the
cause: the pass takes the nets from a hash keyed on their addresses and
sorts them by wirelength alone, so nets of equal wirelength come in a
different order each session, and its greedy choices follow that order.

The fix: ``flow/mirror.tcl``
----------------------------

A mirroring pass of the flow's own replaces the placer's: the placed cells
that allow it are taken in order of their names, and each is turned about
its vertical axis (R0 to MY, MX to R180) when that shortens the summed
half-perimeter wirelength of its nets, counting nets of at most 64 pins.
Every decision depends only on the placement. Run on database C in two
sessions of one thread each:

.. list-table::
   :header-rows: 1

   * - Session
     - Cells mirrored
     - Wirelength of the 63,342 nets counted
     - Run time
     - Output (SHA-256, first 16 digits)
   * - 1
     - 24,185 of 62,999
     - 1,980,082.3 to 1,942,992.4 um (-1.87%)
     - 40.2 s
     - b167e1a70addcb93
   * - 2
     - 24,185 of 62,999
     - the same
     - 39.9 s
     - b167e1a70addcb93

``check_placement`` passed after the pass in both. The placement stage of
commit b2767ef (this pass in place of the placer's), run with 8 threads in
a clean checkout as part of ``make signoff`` (:doc:`clean_checkout_signoff`),
wrote the same database, b167e1a70addcb93: the same result at 4 and 8
threads and from one session or two. The gain is the same as
the placer's pass (-1.9%) within the difference of what the two count.
Commit b2767ef puts the pass into the placement stage in place of
``optimize_mirroring``; the release databases therefore no longer rebuild
from the flow, and a sign-off from a clean checkout of that commit gives
the flow's databases from then on (:doc:`clean_checkout_signoff`).

Scan and clock-tree stages
--------------------------

From the clean checkout's placement database (b167e1a7...), in scratch
folders, 2 threads each:

.. list-table::
   :header-rows: 1

   * - Run
     - Stage scripts
     - ``dft.odb``
     - ``cts.odb``
   * - clean checkout of b2767ef, 8 threads
     - b2767ef
     - 163ba6c1ff6af309
     - c8195b79258b73be
   * - E
     - b2767ef
     - 163ba6c1ff6af309
     - 8c5109356afe2e97
   * - F (from E's ``dft.odb``)
     - b2767ef
     - 
     - c8195b79258b73be
   * - G, H (from E's ``dft.odb``, side by side)
     - with the fix below
     - 
     - c8195b79258b73be, both

The scan stage repeated. The clock-tree stage did not: E's log first
differs from the others at the mean clock latency before the ``axil_clk``
balancing (4.021 ns against 4.022 ns), after the SRAM clock buffers were
hung. The stage's own script chose each SRAM port's clock leaf as the
leaf of most of its capture registers, with ties taken in the order of
``lsort -unique`` over the registers' object handles, whose text holds
their addresses, so a tie went another way in another session. The
registers are now ordered by name and a tie goes to the leaf's name; the
mean latency is summed in order of value. G and H then wrote the same
database as each other, as F and as the clean checkout.

Not shown here
--------------

* Whether the route stage repeats: its detailed route takes about 3 h 30
  min at 8 threads, and it has been run once from these inputs (the clean
  checkout of b2767ef). The router is run at a pinned thread count.
