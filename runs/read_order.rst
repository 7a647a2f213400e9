Read order on the AXI-Lite port
===============================

``axil_interface`` performs requests one at a time in the order they are
accepted. A write counts as accepted when both its address and its data
are in, and a write and a read accepted at the same ``axil_clk`` edge go
write first (Weser-VR interface, section Order and outcome where requests
meet). The register ``read_first`` is set when a read is accepted while
no complete write is held, and it lets that read go ahead of a write
whose second half arrives later.

Cause
-----

The testbench predicts a read's data when the read is accepted, from the
writes accepted until then. It also applied a write that was offered in
the read's own cycle and still waited for one of its halves, as if that
write were performed first. The interface gives the opposite order. No run
reached the case, because every write that a run offered together with a
read was accepted at the same edge.

Change
------

The read model now follows the order of acceptance alone (commit
c5edd63). The ``registers`` test gained five directed cases on
``ORIGIN_Y``. Each case also checks that the acceptance order it needs
was reached, so a case that misses its timing fails instead of passing
unseen. The twelve write and read pairs offered from idle now check that
both were accepted at one edge, where the written value must be read.

.. list-table::
   :header-rows: 1

   * - Case
     - Read and write accepted (cycle)
     - Read returns
   * - data held back 7 ``axil_clk`` cycles, read after the address
     - 11275, 11285
     - the value before the write
   * - address held back 7 cycles, read after the data
     - 11331, 11341
     - the value before the write
   * - write offered with the read while an earlier write holds the
       write channels
     - 11373, 11379
     - the earlier write's value
   * - ``bready`` low after a first write, a second write accepted whole,
       then the read
     - 11429, 11425
     - the second write's value
   * - ``bready`` low after a first write, the second write's data held
       back, read after its address
     - 11493, 11503
     - the first write's value

The ``registers`` run now takes 74,259 cycles, and the ten runs together
simulate in 10.1 s. The run list is unchanged.

Bad inputs
----------

In the scratch copy of the RTL, ``select_read`` and both updates of
``read_first`` test ``write_address_held | write_data_held`` in place of
the complete write. A write with one half in then holds back a read
accepted after that half, and goes first once its second half arrives.
Each row is ``signoff run --only design,bench`` on a scratch copy of the
project.

.. list-table::
   :header-rows: 1

   * - Testbench
     - RTL
     - Result
   * - new model and cases
     - project RTL
     - 10 of 10 runs pass
   * - new model and cases
     - scratch copy
     - ``registers`` fails with 6 errors, two in each case with a late
       half (both the model and the directed check)
   * - old model and cases (commit 7efd411)
     - scratch copy
     - 10 of 10 runs pass, so the fault went unseen
   * - old model, new cases
     - project RTL
     - ``registers`` fails with 1 error, in the case of a write offered
       with the read behind an earlier write

Lines from the failing ``registers`` runs, on the scratch copy and then
with the old model::

    error: cycle 11303: read of ORIGIN_Y: expected 000879dd got 00078622
    error: cycle 11303: read before a write's late data: ORIGIN_Y reads 00078622, expected 000879dd
    error: cycle 11387: read of ORIGIN_Y: expected 0002e4b1 got 000d1b4e

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only lock,design,bench,coverage,mutants`` (A0)
     - bench 14 of 14 items, coverage 99.76% of lines and 99.40% of
       branches, mutants 26 of 30 and 18 of 20 in control logic
   * - ``make b0-function NUM_CORES=2`` (B0)
     - bench 15 of 15 items (11 runs), coverage 99.76% of lines and
       99.40% of branches, mutants 28 of 30 and 18 of 20 in control logic
   * - ``scripts/internal_checks.sh`` (probes bound inside the design)
     - 11 runs pass

A0 keeps the six survivors of the record "Reset crossings of the AXI-Lite
hand-off", and B0 four of them. No mutant of ``read_first`` was drawn.
The lock check had nothing to compare, because the work tree has no
shared lock beside it. The gate-level runs were not repeated with the new
cases, and the response order of a read and a write is not checked,
because the interface does not bind it. Every case uses one register.
