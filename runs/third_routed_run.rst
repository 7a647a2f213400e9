Third routed run: clock tree, ports, corners and repairs
========================================================

The third routed run keeps the RTL of c7378fa and the floorplan of 0f9b4a6
(every row tapped at the floorplan), and changes the stages after it, each
change answering a miss of the second routed run's sign-off. Stages ran
with 8 threads in ``build/weser_vr``. Its final database, with the clock
pin move of the rehang stage and fill, is release 1.0's A0.

Changes to the stages
---------------------

Corners. The flow loads the typical corner beside ss and ff, so hold is
repaired at all three and the clock tree is judged at tt, as sign-off
does. The routed database is extracted in three sessions with the kit's
calibre rules (maximum at ss, nominal at tt, minimum at ff) and via
resistances. The second run had used one RC for both corners, and its eco
stage read -0.033 ns of setup where sign-off read -0.491 ns.

Clock tree. The second run's tree had leaves of 24 sinks within 60 um,
and its builder hung single far sinks on branch nets: one such net ran
3.6 mm across the east end and gave its leaf buffers 1.47 ns of input slew
at tt. Trees built on the second run's scan database and measured at tt on
placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst clock-pin slew (ns)
     - Pins over 150 ps
   * - second run (24 within 60 um, met4 RC)
     - 0.236
     - 1,102
   * - 16 within 50 um, met3 RC
     - 0.374
     - 48
   * - third run: as above, with leaf buffers for sinks that share a net
       with clock buffers and for leaves over 100 um
     - 0.087
     - 0

SRAM clocks. Each of the 20 SRAM clock pins has a ``clkbuf_4`` of its own
beside the pin, driven from the net that feeds the leaf of most of its
capture registers. At the tree stage every pin arrives within -0.114 to
+0.140 ns of the mean of its registers.

Ports. Placement buffers every switching port with a ``buf_4`` beside its
pin (255 buffers), and the buffers are ``dont_touch``. The scan stitching
(ODB-0369) and the repairs (RSZ-3009, RSZ-3006) stopped on them until
every repair released them and gave back the cell of any it resized.

Recurrence. The repairs see a bound of 11.4 ns on each lane's opacity
recurrence in place of the clock's 12.5 ns, which leaves 1.1 ns on the
clock's check once met. The bound lives in the flow only.

Antennas. Diodes on the global routes (ratio margin 30) put in 3,068
diodes, after which the incremental global route stayed in congestion for
25 minutes and was stopped. The route stage now inserts jumpers only, and
what is left is repaired on the detailed routes.

Placement density. A density of 0.55 in place of 0.65, meant to move logic
out of the central channel, failed detailed placement on 19 cells of the
pixel unit (DPL-0036), so the run kept 0.65.

Stages
------

Setup figures include the recurrence bound. A lane's recurrence slack
against the clock is given beside them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
     - Recurrence, lane A / B (ns)
     - Notes
   * - place
     - -0.541
     - +0.117
     - 0.699 / 0.559
     - 255 port buffers; standard cells 569,590 um2
   * - cts
     - +0.036
     - +0.120
     - 1.136 / 1.163
     - 34 nets to 76 leaf buffers; standard cells 635,404 um2
   * - route, global
     - -1.007
     - -0.029
     - 0.093 / 0.746
     - 0 overflow; 630 antenna violations, 154 jumpers on 147 nets, 496
       left
   * - route, detailed
     - not read
     - not read
     - not read
     - 0 violations after 36 passes (62,686 in the first); 515 nets over
       the antenna ratio

Sign-off
--------

The route stage's database with fill alone went to ``signoff run -j 4``
first. Against the second routed run:

.. list-table::
   :header-rows: 1

   * - Check
     - Second routed run
     - Third routed run, route stage
   * - placement (taps)
     - 158 cells in untapped rows
     - passes
   * - lvs
     - VDD in 73 pieces
     - passes
   * - slack
     - setup -0.491 ns, hold -0.274 ns
     - passes (hold +0.018 ns)
   * - clocks, pin slew at tt
     - 1,459.6 ps, 3,279 pins over 150 ps
     - passes
   * - clocks, port registers at ss
     - 1.268 ns
     - 0.757 ns on ``registers/acknowledge_data[24]``
   * - electrical
     - 1,077 slew, 3 capacitance, 83 ports unbuffered
     - 1,108 slew (worst 3.908 ns), 14 capacitance
   * - antenna
     - 550 nets
     - 515 nets
   * - SRAM capture lead (own)
     - 1.088 ns
     - 0.489 ns
   * - recurrence, lane A / B (own)
     - 0.571 / 0.843 ns at placement
     - 0.622 / 1.101 ns on extracted routes

Power, IR, gate simulation, equivalence and the other netlist checks
stopped in Yosys, because the netlist named each SRAM clock buffer like
its net::

    ERROR: Cannot add cell `\sram_clock_bank_0__memory_u_macro_0' because
    a signal with the same name was already created

The tree stage's names also carried backslashes that no SPEF reader takes
(STA-1670). ``flow/final.tcl`` now renames such cells when it writes the
final database. The rehang stage then moved the clock pin of
``registers/acknowledge_data[24]`` to ``clknet_leaf_198_clk_regs``
(4.489 ns against 5.087 ns at ss, 176 um away), and routed the two leaf
nets alone to 0 violations in 4 passes. That final database (route,
clock pin move, fill) signed off with ``--record`` at commit d775c2c:
27 groups pass, setup +0.054 ns, hold +0.019 ns, port-register skew
0.393 ns, standard-cell area 624,748 um2, and antenna (515 nets) and
electrical (1,108 slew and 14 capacitance pins at ss) open.

Changes on the routed database
------------------------------

The eco stage's detailed route of the whole block ended with 5,016
violations (:doc:`eco_stage`), so changes after routing route only the
nets they touch, with every other net held (``flow/route_alone.tcl``).
The held shapes were first put on one shared special net, which left 21
violations on the clock pin moves. With each held net's shapes on special
wires of its own net it left 12, standing 0.07 um past the real end of a
held wire, because the router extends a special wire by half its width at
each end. With each copied segment shortened by as much, the moves routed
to 0 violations in 4 passes.

Two versions of the rehang stage were not kept. Moving each lane's
``load_start`` to the leaf of most of its accumulators routed clean, but
took the recurrence from 0.622 to 0.518 ns (lane A) and from 1.101 to
0.783 ns (lane B). A version choosing the leaf by the mean arrival of the
ten worst accumulators found no move worth 0.1 ns.

The rebuffer stage (``make rebuffer``, removed since, kept at commit
972eadb) put 73 buffers on 456 nets without resizing and routed their
290 nets to 0 violations in 7 passes, and the router then stopped with
DRT-0300 while writing pin access back. The buffers alone could not have
closed the slew misses either. The DRT-0300 stop was later removed by
clearing every access point first (:doc:`repair_stage`), and the stage was
not run again.
