Testbench, throughput window and mutants
========================================

The sign-off bench was rearranged for the cases of the second plan review
(see the design review). It has ten runs, sees the design only at its ports
and also runs on the gate netlists. Probes bound inside the design run in
``scripts/internal_checks.sh`` (every bench run and the B0 rounding run).

Throughput
----------

The figure was taken from the performance counters since their clear,
which include the first brick, whose fill comes before the first issue.
With five bricks that read 1.8079 samples per cycle, above the 1.76 that a
steady state with one 512-cycle fill per brick can reach. The workload now
has seven bricks, and the counters are read as the first beat of each brick
is accepted. The figure is taken between the reads at bricks 4 and 7:

.. list-table::
   :header-rows: 1

   * - Design
     - Figure (ports)
     - Counters since the clear
   * - RTL of 355ba62
     - 1.7646 (about 2,175 cycles a brick)
     - 1.7956
   * - scratch copy, lane B held off 292 more cycles after each fill
     - 1.6536, fails
     - 1.6958, would pass

Mutants
-------

``signoff run --only bench,coverage,mutants`` on 355ba62: 27 of 30 caught,
18 of 20 in control logic, coverage 99.76% of lines and 99.40% of
branches. A mutant that dropped the in-flight mark of ray 197 survived
before case ``crossing_groups`` was added, because case ``crossing``
exposes only ray 12. The scoreboard is unrolled over 256 rays, and the
cases expose 21 of them, so a fault in another ray's mark would still go
unseen.

Five mutants survive. None of them can be seen at the ports, for the
reasons below, which were worked out from the RTL and not proved by a tool:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why no port shows it
   * - loader skid buffer ``out_valid`` never reset
     - While the core domain is in reset the flag's input is 0, and the
       reset synchronizer holds the domain in reset for at least one
       ``clk`` edge after ``rst_n`` rises, so the flag is 0 when the domain
       leaves reset. Only a reset pulse without a clock edge in test mode
       would show it.
   * - lane B, bit 6 of ``margin - 1`` inverted
     - The value is used only when the carry-in is 1, and in A0 the carry-in
       is the kept tie-low cell. The probe run ``b0_rounding`` fails on a
       scratch copy of this fault.
   * - ``held[1]`` stuck at 1 in ``release_now``
     - ``setup_done[b]`` implies ``held[b]`` in every state, so the term is
       redundant.
   * - two mutants of the stepper's ``setup_active`` (hold value, take term)
     - The mutated register differs only between the end of a brick's
       set-up and the next take, when no open ray is unserved and no request
       is pending, so the selection and the take are unchanged.

The sign-off's proof left the last three undecided within its time limit.
