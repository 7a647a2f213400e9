Antennas beyond a diode, and slew by sizing, on the detailed routes
===================================================================

The flow's final A0 database of :doc:`route_repair` (two timing ECO
passes, SHA-256 254dd477761f6ae6...) left 217 nets over the antenna ratio
and 1,235 pins over the 0.75 ns slew limit at ss. This record holds what
its reports show about both, the changes to the timing ECO's second pass
and a new third pass, and the runs that judged them.

Every run below took the first pass's database of :doc:`route_repair`
run 4 (the clean checkout's routes of b2767ef, rehang and first pass at 8
threads) and its extraction, in a scratch build folder of a worktree, and
ran the second pass there at the thread count given.

What the reports show
---------------------

Read from the second pass's antenna report (``timing_eco2_antenna.rpt``,
the same 217 nets as sign-off) and from ``report_check_types -max_slew
-max_capacitance -violators`` on the final database with its extracted
routes loaded at all three corners:

.. list-table::
   :header-rows: 1

   * - Item
     - Figures
     - Reading
   * - antennas
     - 217 nets, 236 violating pin and layer entries (met3 144, met4 76,
       met2 10, met1 6). 89 entries have the bare side-area limit of 400
       (no diffusion on that part of the net), 147 a limit of 2,774 to
       4,199 (diffusion joined: a driver, or a first-pass diode), over
       it by 1.0 to more than 5 times. 50 of the nets end on SRAM inputs
       (``addr0``, ``addr1``, ``csb0``), worst 12,232 against 3,130 on
       met4 at ``ray_memory[0]`` ``addr1[0]``
     - the kit's rule raises the limit with diffusion area along a
       piecewise line, about 170 for each ``diode_2`` past the first
       and 11,600 at most, so the 147 are beyond diodes. An SRAM input
       carries a gate area of 0.06 um2 in the flow's copy of its LEF (as
       the closing notes require), so a few hundred um of met3 or met4
       puts it over any limit. A buffer beside the gate takes the long
       wire on its own input (gate area 0.495 um2 for ``buf_6``, 8 times
       an SRAM input's, 2 to 4 times most cells' inputs)
   * - slew at ss
     - 1,223 pins over 0.75 ns (SRAM pins included) on 354 nets; by the
       net's driver: ``buf_4`` 98 nets, ``buf_2`` 45, ``nand2_1`` 27,
       ``sedfxbp_1`` 21, ``o21ai_0`` 21, ``nor2_1`` 18, flops with
       ``sdfrbp`` or ``sdfxtp`` cells about 40, ``buf_16`` 6; worst
       net ``registers/net11208`` (``buf_4``, 29 loads, 30 pins over,
       worst 0.91 ns)
     - most are the route stage's repair buffers and small gates whose
       nets the global-route parasitics underrated (the route stage's
       repair saw no pin over the limit); a driver one size up covers
       most, without a new net

Changes to the second pass
--------------------------

``flow/timing_eco2.tcl`` now repairs antennas again on the first pass's
routes, before its sizing (``flow/cell_record.tcl``):

- ``buffer_antenna_pins``: a ``buf_6`` in front of every SRAM input over
  the ratio, and of every cell input marked as beyond a diode (diffusion
  already joined and over by more than 150) where the setup slack at the
  pin is at least 0.4 ns at ss; on the nearest site free of cells and of
  other nets' li1 to met1 wires within 6 rows and 60 um. A new net joins
  its output to the gate. The gate's cell is not a changed cell, so only
  the old net (whose wire now ends at the buffer) and the new one are
  routed again; a flop's clock keeps its wire.
- ``insert_diodes`` skips pins beyond a diode (``::diode_skip_guarded``)
  and, where no site near the gate is free or the gate is in the
  stepper's dense window, looks under the net's wire on the violating
  layer: points every 20 um along each of its shapes, nearest the gate
  first, each searched within 2 rows and 10 um
  (``::diode_along_wire``). Which part of the net a shape belongs to is
  not computed; the check on the new routes decides.
- ``route_alone_wire_guides``: a net without a wire that ends on a macro
  pin gets the pin's own box on its layer and a bridge from met1 up to it.

Runs of the second pass
-----------------------

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Second pass
     - Route
     - Nets over the antenna ratio
   * - s3
     - 3
     - diodes only: 70 (38 under the wire away from the gate); 43 pins
       without a free site, 119 beyond a diode skipped
     - 176 nets, 0 violations after 18 passes
     - 174 (from 217)
   * - s5
     - 3
     - buffers at SRAM inputs: 44 (17 pins without a free site); 62
       diodes (36 under the wire)
     - 213 nets, 0 violations after 17 passes
     - 141
   * - s6
     - 7
     - buffers at SRAM and cell inputs: 89 (44 and 45; 37 pins without
       a free site, 1 cell input under 0.4 ns of slack left out); 66
       diodes (38 under the wire), 43 pins without a site
     - 306 nets, 0 violations after 18 passes
     - 95

Slew by sizing on the detailed routes (not in the flow)
-------------------------------------------------------

``slew_sizing`` (``flow/cell_record.tcl``, ``ECO_SLEW=1``) gives the
driver of each net with a pin over the limit the next larger cell of its
own family, for up to four rounds, with the design's transition limit
lowered for the rounds; ports, macro pins, ``dont_touch`` cells, clock
nets and cells at their largest size are left out and counted. No buffer
is added, so every net keeps its wire and is routed in its corridor.
Runs on the first pass's database, second pass without antenna changes:

.. list-table::
   :header-rows: 1

   * - Run
     - Threads
     - Sizing
     - Route
   * - s1
     - 6
     - limit 0.70 ns, resized cells legalised among the locked others:
       505 cells (2,135 pins over 0.70 ns before, 218 after on the old
       parasitics; 171 pins on drivers at their largest size)
     - 2,515 nets (1,534 on the changed cells, 977 crossing them):
       30,446 violations after the first pass, 6,030 after the
       eleventh; stopped
   * - s2
     - 4
     - limit 0.70 ns, each larger cell kept where it stands, shifted left
       by whole sites at most (``size_in_place``): 297 cells; 780 pins on
       drivers without room
     - 1,466 nets: 17,052, then 5,023 after five passes; stopped
   * - s4
     - 4
     - limit 0.74 ns, in place: 203 cells (1,406 pins over 0.74 ns
       before, 673 after; 508 pins on drivers without room, 134 at their
       largest size)
     - 1,056 nets: 12,442, 7,020, 6,635 after three passes; stopped

The router's violations fell by about half in each early pass here,
against a sixth in the antenna runs above and in the first pass, and no
run came near a clean route in the time that a pass of the flow may take.
Where the resized cells' pins meet the held wires was not read (the
router writes its report only at the end of a run), so the cause is not
known. Sizing on the detailed routes is therefore not in the flow
(``ECO_SLEW`` stays 0), and the electrical item stays open.

Third pass
----------

s6's second pass put its buffers and diodes in after its sizing, and
their nets were timed only on its extracted routes: lane A's recurrence
read 0.977 ns there (``make recurrence`` fails), against 1.016 ns on the
previous final database. ``flow/timing_eco3.tcl`` (``make timing-eco3``,
now the final stage) sizes and repairs hold again on the second pass's
extracted routes, with no diodes or buffers. On s6 (7 threads): 10 cells
resized, pins swapped on 17, 135 nets routed alone, clean after 4 router
passes (152, 42, 52, 0); 95 nets over the antenna ratio, as before it.

The cell input buffers are kept where the setup slack at the pin is at
least 0.4 ns, and a cell whose input got a buffer keeps its other nets'
wires only if the sizing swapped none of its pins afterwards (that last
condition was added after s6, whose routes it could not have changed
unless such a swap happened there; not checked on s6).

Sign-off of the runs
--------------------

Whole sign-off runs (``signoff run signoff/weser_vr.toml -j 7``) on the
final databases of s6, in the worktree of s6 with the first pass's
scratch folder linked for the earlier stages' files; own scripts as
listed. The first column repeats :doc:`route_repair`'s final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Two passes (:doc:`route_repair`)
     - s6, second pass
     - s6, third pass (the flow's final)
   * - verdict
     - OPEN, 27 pass
     - FAIL, 23 pass: gate simulation, size, equivalence and record
       could not read the synthesis netlist, which the scratch folder
       lacked; open: antenna, electrical
     - OPEN, 27 pass
   * - nets over the antenna ratio
     - 217
     - 95
     - 95
   * - slew pins over 0.75 ns at ss (worst)
     - 1,235 (1.684 ns)
     - 1,240 (1.705 ns)
     - 1,240 (1.705 ns)
   * - capacitance pins at ss; slew pins at tt
     - 5; 31
     - 5; 32
     - 5; 32
   * - setup (ss), hold
     - +0.123, +0.077 ns
     - +0.122, +0.080 ns
     - +0.122, +0.080 ns
   * - recurrence, lane A and lane B
     - 1.016, 1.079 ns (pass)
     - 0.977, 1.080 ns (fail)
     - 1.024, 1.111 ns (pass)
   * - SRAM capture lead, worst of 18 ports
     - 0.480 ns (pass)
     - 0.496 ns (pass)
     - 0.496 ns (pass)
   * - targets, scan flush
     - pass, pass
     - pass, pass
     - pass, pass
   * - cell area
     - 626,874 um2
     - 628,039 um2
     - 628,072 um2

The third pass's final database has the SHA-256 12fcdb4bb611b304...; its
picture is ``runs/final_timing_eco3.png``.

What is left
------------

On the final database (the clean checkout's, the same as s6's), the 95
nets over the antenna ratio are 55 on cell inputs with no diffusion on
the violating part of the net, 26 on cell inputs already joined to
diffusion, and 14 on SRAM inputs (the 17 SRAM pins and 20 cell pins that
found no free site for a buffer, and gates in the stepper's dense window
among them); met3 69 entries, met4 24, met1 6, met2 1. None is on a
buffer's input. A wider search for a buffer's site (its input wire
lengthens with the distance), a buffer or diode in the dense window, and
a fourth pass for the nets that the second and third passes routed again
were not tried.

Slew: the sizing runs did not route clean; which held wires blocked the
resized cells' nets was not read.

Fourth pass: diodes under other nets' met1
------------------------------------------

Of the 95 nets that the third pass leaves, 55 end on a cell input with no
diffusion on the violating part, where one diode brings the ratio under
the limit; the second pass found no site for them because its search
refused any site with another net's wire on li1, mcon or met1 within
0.2 um, and met1 carries most signal routes over the rows.
``flow/timing_eco4.tcl`` (``make timing-eco4``; not the final stage)
takes the antennas again on the third pass's routes: a site may lie under
other nets' met1 where two of the row's six inner met1 tracks stay free
over the diode (``met1_tracks_free`` in ``flow/cell_record.tcl``; their
li1 and mcon still block it), then sizing and hold as in the other passes.
Runs on the third pass's database of a rebuild of 456e1e1 (route
database e76da15d..., as in the clean checkout; the third pass again
left 95 nets), 8 threads, in the build folder:

.. list-table::
   :header-rows: 1

   * - Run
     - Diodes
     - Nets routed again
     - Router
   * - 1: as above
     - 58 (16 under the violating wire), 5 pins without a site, 37
       beyond a diode skipped
     - 222 (95 of changed cells, 127 crossing them)
     - 6 violations left after the first route (met2 shorts and met3
       spacings of ``ray_busy[227]`` and ``ray_busy[225]`` in the
       stepper's dense window); the retry stopped with DRT-0218 on
       ``stepper/net6845``; stage failed
   * - 2: nets whose wire enters the dense window get no diode
       (``::diode_skip_window_nets``)
     - 38, 25 pins without
     - 168 (92 crossing)
     - the same 6 violations of ``ray_busy[227]``, which crossed a new
       diode on met1 and was routed again through the window; stopped
       by hand in its retry
   * - 3: a diode makes only nets crossing it on li1 or mcon route
       again (``eco_nets``; a met1 wire over it leaves its via room by
       the rule above), and no diode site inside the window
     - 38, 25 pins without, 37 beyond a diode skipped
     - 106 (30 crossing)
     - clean after 11 passes; 66 nets over the antenna ratio (from 95)

Run 3's figures on its extracted routes are in the next section.

Run 3's database, read on its extracted routes (the flow's extraction at
three corners; ``report_check_types`` and ``report_worst_slack`` in the
flow's timing, and the own scripts); of sign-off only the antenna group
was run on it, and no GDS was written:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third pass (the flow's final)
     - Fourth pass, run 3
   * - nets over the antenna ratio (the flow's check)
     - 95
     - 66
   * - pins over the slew or capacitance limit
     - sign-off: 1,240 slew and 5 capacitance at ss, 32 and 4 at tt
     - flow's timing, slew and capacitance together: 1,250 at ss, 5 at
       ff, 35 at tt (worst slew ``ray_states/_3502_/S`` 1.70 ns)
   * - setup at ss, hold (the flow's timing)
     - +0.122, +0.080 ns (sign-off)
     - +0.083, +0.080 ns
   * - recurrence, lane A and lane B (``scripts/recurrence_slack.tcl``)
     - 1.024, 1.111 ns
     - 1.032, 1.077 ns (pass)
   * - SRAM capture lead, worst of 18 ports
     - 0.496 ns
     - 0.496 ns (pass)
   * - cells changed
     -
     - 38 diodes, 2 resized, 11 rewired

When first recorded, the fourth pass was not the final stage: its
database had no whole sign-off run, and its setup margin is 0.04 ns less
in the flow's timing. The whole sign-off below made it the final stage.

Read on ``timing_eco4.odb`` itself, the timer drops more than 1,000 SPEF
nodes at each corner (STA-1652, e.g. ``ANTENNA_BUF_58:14``): the second
pass names each antenna buffer's output net after the buffer, and the
reader takes the net's internal nodes for pins of the cell. The final
stage (``flow/final.tcl``) renames such cells apart from their nets, so
the flow's final database and its extraction, which the own scripts and
sign-off read, do not have this. Read again on a final database written
from the fourth pass (``FINAL_STAGE=timing_eco4``, extracted at three
corners): no STA-1652, and every figure in the table above the same.
Sign-off's antenna group on that database (``signoff run
signoff/weser_vr.toml --only antenna``) gives OPEN with 66 nets, worst
``bank[7].memory/net10374`` on met1 (ratio 1,553.7 against 400).

Whole sign-off of the fourth pass (the final stage since)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff NUM_CORES=1`` in the main build folder at commit 170b7a5
(``FINAL_STAGE`` now defaults to ``timing_eco4``), on the run 3 databases
above: route SHA-256 e76da15d70fb296d..., fourth pass ecf5387809607679...,
final database f59007fda9ceffad.... The flow changes after those stages
ran (the ``PLACE_SLEW_MARGIN`` and ``EST_SLOW_RC`` options, both off by
default) leave the code that
runs with the defaults as it was, so the stages' stamps were written
again by hand and the stages were not run again; the final stage, GDS,
sign-off and the own scripts ran from the committed files. A clean
checkout rebuilds every stage.

.. list-table::
   :header-rows: 1

   * - Item
     - A0 (fourth pass)
     - A0 before (third pass, clean checkout)
   * - verdict
     - SIGNOFF OPEN, 28 groups pass; open: antenna, electrical
     - SIGNOFF OPEN, 27 groups pass; open: antenna, electrical
   * - antenna
     - 66 nets (38 on met3, 24 on met4, 4 on met1 in the flow's report;
       worst ``bank[7].memory/net10374`` on met1, 1,553.7 against 400)
     - 95 nets
   * - slew and capacitance at ss
     - 1,245 slew pins (worst ``ray_states/_3502_/S`` 1.704 ns), 5
       capacitance pins (worst ``bank[2].memory/u_macro/dout1[4]``
       45.41 fF)
     - 1,240 and 5
   * - slew and capacitance at tt, ff
     - 32 and 3 at tt, 3 and 2 at ff (worst slew at the diode pins
       ``ANTENNA_ECO_616`` and ``ANTENNA_ECO_537``)
     - 32 and 4 at tt
   * - setup at ss, hold
     - +0.122 ns, +0.080 ns
     - +0.122 ns, +0.080 ns
   * - DRC, LVS, routing, clocks, IR drop, power, equivalence, gate
       simulation, record
     - pass (power 127.48 mW, estimate)
     - pass
   * - own scripts: four-state, scan flush, SRAM lead, recurrence,
       targets, internal checks
     - all pass; SRAM lead 0.496 ns; recurrence lane A 1.032 ns, lane B
       1.077 ns; cell area 628,172 um2, 55.3% of the core less macros and
       halos; spares 3.21%, farthest point 93.0 um; 11 internal runs
     - all pass; lane A 1.024 ns, lane B 1.111 ns

The 66 nets left are long runs on met3 and met4 into gates with no free
site for a diode or buffer near them (13 of them SRAM inputs, 9
``buf_4`` and 9 ``nand3b_1`` inputs); met4 is the top signal layer, so
no jumper to a layer above can shorten them.

