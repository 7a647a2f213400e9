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

Opacity held behind a termination
---------------------------------

Mutant 16 of the sign-off's draw, ``held[6]`` stuck at 1 in lane A's
``carry_select``, survived every run up to 7efd411. ``carry_select``
passes the held opacity and terminated bit for every sample that is not
counted. While ``valid[8]`` is low the accumulator is not loaded, so the
fault acts only on a sample that reaches the lane behind its ray's
termination in the same segment. That sample sets bit 6 of the opacity
the ray keeps, and the pixel's opacity field carries it to the port. In
A0 the opacity never passes 255, and every case had a threshold of 194 or
more, so each terminated ray held 194 to 255, where bits 6 and 7 are
already 1. A stuck-at-1 on ``held[7]`` would have survived for the same
reason.

The interface allows any threshold from 0 to 511. Case ``low_threshold``
renders one brick of smooth random data in two tiles, with
``OPACITY_THRESHOLD`` 150 and then 40. All 512 rays terminate with a
sample behind them in the segment, at 150 to 166 in tile 0 and at 40 to
72 in tile 1. The ``terminate`` run takes it after ``rounding``, which
lengthens that run from 681 to 750 us of simulated time (1.10 to 1.16 s).
Lane A takes the even rays, and the mutant's run fails on the case's
first pixel::

    error: cycle 45245: case low_threshold pixel 0 (tile 0 ray 0): expected 6a40000736a667ca got 6e40000736a667ca, expected/got: opacity 164/228

.. list-table::
   :header-rows: 1

   * - ``signoff run --only lock,design,bench,coverage,mutants``
     - 7efd411
     - 42f6093 (``low_threshold``)
   * - bench
     - 14 of 14
     - 14 of 14
   * - coverage, lines and branches
     - 99.762% and 99.401%
     - 99.762% and 99.401%
   * - mutants, all
     - 26 of 30
     - 27 of 30
   * - mutants, control logic
     - 18 of 20 (97 and 101 set aside)
     - 18 of 20 (97 and 101 set aside)
   * - survivors
     - 6, 16, 19, 22, 95, 111
     - 6, 19, 22, 95, 111
   * - ``make b0-function``
     - not run
     - passes: bench 15 of 15, 28 of 30 and 18 of 20 mutants

The five survivors left are those explained under Mutants. The lock
check of those two runs was not applicable in the scratch checkout that
ran them.
B0 runs the case against its own expected pixels. Its opacity can reach
256, where bit 6 is 0, and its mutant 16 was caught in a ``mix`` run.

A scratch copy of the RTL with ``held[6]`` or ``held[7]`` forced to 1 in
one lane fails the ``terminate`` run in case ``low_threshold`` for each
lane and bit, first on that lane's ``terminated_holds`` assertion. With
assertions off (``+verilator+noassert``) each of the four gives 26 pixel
errors and BENCH FAIL, on the even rays for lane A and the odd ones for
lane B, in tile 0 for bit 6 and tile 1 for bit 7::

    error: cycle 45247: case low_threshold pixel 1 (tile 0 ray 1): expected 6990000533a98bbb got 6d90000533a98bbb, expected/got: opacity 153/217
    error: cycle 47332: case low_threshold pixel 256 (tile 1 ray 0): expected 639000021b7e6790 got 6b9000021b7e6790, expected/got: opacity 57/185

The bench with the probes (``make internal-checks``) passes all 11 runs.

Still not covered: thresholds 0 to 39, and 257 to 510 apart from 300 and
511 (threshold 0 terminates every counted sample, even at opacity 0);
``held[8]`` stuck at 0 in A0, whose opacity never reaches 256, so only
B0's runs can show it; and ``make ci-model`` checks each case's A0 pixels
against the model but not its B0 pixels, which only the generator writes.
