Eco stage on the third routed run
=================================

The eco stage (``flow/eco.tcl``) was meant to be the final stage: repairs
on the extracted routes of the route stage's database, antenna diodes on
the detailed routes, and an incremental detailed route. It ran once on the
third routed run's route database (``make gds NUM_CORES=8``, flow of
c98f880 with ``flow/final.tcl`` of 503a02a) and took 6 hours. It completed,
but left 5,016 routing violations, so it is not the final stage. Figures
below are from ``build/weser_vr/eco.log`` of that run.

What it did
-----------

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - timing on the route stage's calibre SPEF, ss
     - setup -0.478 ns against the flow's recurrence bound, hold +0.018 ns
   * - ``repair_design``
     - 313 slew and 4 capacitance violations found; 236 cells resized,
       5 buffers
   * - ``repair_timing -setup``
     - 106 cells resized; 7 endpoints left (RSZ-0062)
   * - ``repair_hold``
     - 2 buffers
   * - legalisation with unchanged cells locked
     - DPL-0036 on ``pixels/stage[506]`` and ``pixels/stage[199]``; the
       fallback with every cell free moved cells by at most 10.9 um
   * - wires taken out
     - 353 cells changed, 988 nets on them, 978 wires
   * - detailed route, first attempt
     - DRT-1231 at 70% of the first pass on
       ``ray_states/write_hold[22]/RESET_B``, with 5,016 violations
   * - detailed route, second attempt (same session)
     - 41,835 to 69,009 violations in its first passes, 5,016 after 65
       passes and 1 h 33 min
   * - ``repair_antennas`` on the detailed routes
     - 483 nets over the ratio; 2,415 diodes and 11 jumpers in three rounds
   * - detailed route after the diodes
     - 5,016 violations after 65 passes, 4 h 15 min; 50 antenna nets left

The violations left are 4,022 shorts, 977 metal spacing, 7 cut spacing, 7
cut shorts and 3 minimum holes, spread over the whole channel (the densest
100 um square holds 444). 146 of them touch ``ray_memory[0]``'s macro.

Cause
-----

Track assignment in both attempts handled about 264,000 vertical and
168,000 horizontal wires, the whole block: ``detailed_route`` on this
database routes every net again from the global guides, not only the nets
whose wires were taken out. A scratch trial of the B0 swap saw the same
(14,698 violations at 40% of the first pass after 20 minutes). The eco's
incremental global route ran with ``-allow_congestion``, so the guides of
the whole block no longer matched the routes that had converged in the
route stage, and the second attempt ran in the session in which the first
had stopped with an error.

What replaced it
----------------

* The final database is the route stage's with fill (``FINAL_STAGE ?=
  finish``), so the eco's repairs are not in it: its slew, capacitance and
  antenna repairs stay open, each listed with its figure.
* Changes to a routed database route only the nets they touch, with every
  other net held as an obstacle (``flow/route_alone.tcl``). The clock pin
  moves of the ``rehang`` stage and the B0 ECO use it.
