Third routed run: clock tree, ports, corners and repairs
========================================================

The third routed run keeps the RTL of c7378fa and the floorplan of 0f9b4a6
(every row tapped at the floorplan), and changes the stages after it. Each
change below answers a miss of the second routed run's sign-off. Stages ran
with 8 threads in ``build/weser_vr``; experiments ran beside it with 3 or 4
threads in folders of their own.

Corners and parasitics
----------------------

The flow now loads the typical corner beside ss and ff, so hold is repaired
at all three and the clock tree is judged at tt, as sign-off does. The
routed database is extracted in three sessions with the kit's calibre rule
sets (maximum at ss, nominal at tt, minimum at ff) and the kit's via
resistances, which the technology LEF leaves out. The second run had used
the platform's rules with one RC for both corners: its eco stage read
-0.033 ns of setup where sign-off read -0.491 ns.

Clock tree
----------

The second run's tree had clusters of 24 sinks within 60 um on
``clkbuf_4`` and ``clkbuf_8``, and its wires were estimated on met4. Its
routed ``clk`` nets lay mostly on met1 and met2 (52.9 mm on met1, 45.3 mm on
met2, 29.5 mm on met3 and 18.5 mm on met4, summed from the finish DEF),
although the route stage allows only met3 and met4 for clocks. The global
router keeps that range only for nets without a register on them, and the
tree builder had hung single far sinks, such as the spare flop
``spare_162_1`` in the south strip, directly on branch nets. One such net,
``clknet_6_58__leaf_clk_regs``, ran 3.6 mm on met1 to met4 across the east
end and gave its leaf buffers 1.47 ns of input slew at tt in sign-off.

Trees were built on the second run's scan database and measured at tt with
placement parasitics (a session with only the tt library loaded):

.. list-table::
   :header-rows: 1

   * - Tree
     - Worst clock-pin slew (ns)
     - Pins over 150 ps
     - ``clk`` arrival at tt (ns)
     - Notes
   * - second run (24 within 60 um, met4 RC)
     - 0.236
     - 1,102
     - 1.82 to 2.62
     -
   * - 16 within 50 um, buffers every 100 um
     -
     -
     -
     - 19 to 20 buffers in each path, 6.95 ns mean latency at ss; stopped
   * - 16 within 50 um, met3 RC
     - 0.374
     - 48
     - 1.64 to 2.44
     - worst pins on spare flops hung on branch nets
   * - the same, buffers every 400 um
     - 0.344
     - 46
     - 1.56 to 2.42
     - no gain over the previous row
   * - 16 within 50 um, every clock sink on a net that also drives buffers
       moved to a leaf buffer (first rule)
     -
     -
     -
     - 623 nets, 1,574 leaf buffers, because the tree's dummy loads and
       every leaf over 50 um counted; mean latency 4.21 ns at ss
   * - third run: the same with the rule narrowed (dummy loads aside,
       leaves over 100 um)
     - 0.087
     - 0
     - 1.86 to 2.66
     - 34 nets, 76 leaf buffers

The third run's tree therefore has leaves of at most 16 sinks within 50 um,
``clkbuf_8`` and ``clkbuf_16`` above them, met3 wire estimates, and leaf
buffers of its own wherever a register, clock gate or SRAM pin shared a net
with clock buffers or a leaf spread over 100 um.

SRAM clocks
-----------

Each of the 20 SRAM clock pins now has a ``clkbuf_4`` of its own beside the
pin, driven from the net that feeds the leaf of most of its capture
registers. At the tree stage, on placement parasitics at ss, every pin
arrives within -0.114 to +0.140 ns of the mean of its registers, against
the 1.088 ns lead of ``ray_memory[0]`` port 1 in the second run, where the
pin had joined the first register leaf found.

Ports
-----

Placement buffers every switching port with a ``buf_4`` beside its pin
(``buffer_ports`` after global placement, 255 buffers); the scan stage adds
buffers for the scan inputs, which have no load until the chains are
stitched. The buffers are dont_touch, so no repair removes them. Three
stages failed on that before the run went through, each fixed in the flow:

- the scan stage's chain stitching could not connect a pin of a dont_touch
  buffer (ODB-0369), so the buffers are released while the chains are made;
- hold repair at the tree stage stopped on ``scan_in[2]``, whose only load
  was its port buffer (RSZ-3009), so hold repair releases the dont_touch
  cells and gives back the cell of any it resized;
- repair at global route stopped on ``axil/read_first``, which drives an
  output port's buffer (RSZ-3006), so every repair releases them the same
  way, and setup repair keeps every buffer (``-skip_buffer_removal``).

Recurrence
----------

The repairs see a bound of 11.4 ns on each lane's opacity recurrence, from
the opacity product into the lane's accumulators, in place of the clock's
12.5 ns check. It keeps uncertainty and setup time, so meeting it leaves
1.1 ns on the clock's check. The bound lives in the flow only; sign-off
reads the SDC alone.

Antennas
--------

The route stage first repaired antennas on the global routes with diodes
and a ratio margin of 30: 923 violations, 263 jumpers, then 3,068 diodes,
after which the incremental global route stayed single-threaded in
congestion iterations for 25 minutes, disabling the clock nets' rules one
by one. It was stopped. The stage now inserts jumpers only (no cell moves),
and the eco stage repairs what is left with diodes on the detailed routes.

Placement density
-----------------

Many nets of the second run were routed three to four times their bounding
box (``loader/delay_data[52]``: 1.67 mm of wire for a 286 x 98 um box), which
sign-off saw as slew up to 2.59 ns. A placement at a density of 0.55 in
place of 0.65, meant to move logic out of the central channel, failed
detailed placement on 19 cells of the pixel unit (DPL-0036), so the run kept
0.65.

Stages
------

Setup figures of the flow include the recurrence bound, so a lane's
recurrence slack against the clock is 1.1 ns more than its slack against
the bound. Placement and tree figures use placement parasitics, global-route
figures global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Hold (ns)
     - Recurrence, lane A / B, against the clock (ns)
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
     - ``clk`` mean insertion 4.02 ns at ss; 34 nets to 76 leaf buffers;
       standard cells 635,404 um2
   * - route, global
     - -1.007
     - -0.029
     - 0.093 / 0.746
     - 0 overflow, 3.91 m of global routes; 630 antenna violations, 154
       jumpers on 147 nets, 496 left
   * - route, detailed
     -
     -
     -
     - 0 violations after 36 passes (2 h 4 min, 62,686 in the first);
       515 nets over the antenna ratio on the detailed routes

On global routes the recurrence of lane A lost 1.04 ns against the tree
stage. Its worst path starts at ``load_start``, whose clock branches from
that of the lane's accumulators at the first level of the tree: the launch
clock arrives 4.110 ns after the edge and the capture clock 3.545 ns, less
0.183 ns of common path, which costs 0.38 ns. Besides the tree, an ``or2_2``
(0.671 ns) and a ``maj3_2`` (0.728 ns) on the path were not resized.

The routed clock nets lie 45.1 mm on met1, 37.8 mm on met2, 37.7 mm on met3
and 27.7 mm on met4. The met1 and met2 share is the leaves, whose nets carry
registers and keep the signal layers; the trunks now lie on met3 and met4.

Sign-off of the route stage's database
--------------------------------------

The eco stage was still in detailed routing when this record was written
(5,485 violations after its fourth pass, against 62,686 in the route
stage's first), so ``signoff run signoff/weser_vr.toml -j 4`` ran on the
route stage's database with fill and supply connections only (the finish
stage of b04ef0c's successors, streamed to GDS by the flow's klayout
command in a separate worktree). Against the second routed run:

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
   * - slack, func and shift, ss, tt, ff
     - setup -0.491 ns, hold -0.274 ns
     - passes (hold +0.018 ns)
   * - clocks, pin slew at tt
     - 1,459.6 ps, 3,279 pins over 150 ps
     - passes
   * - clocks, port registers at ss
     - 1.268 ns
     - 0.757 ns, 1 of 313 (``registers/acknowledge_data[24]``)
   * - electrical
     - 1,077 slew, 3 capacitance, 83 ports unbuffered
     - 1,108 slew (worst 3.908 ns), 14 capacitance, every port buffered
   * - antenna
     - 550 nets
     - 515 nets
   * - SRAM capture lead (own)
     - 1.088 ns
     - 0.489 ns worst of 18 ports, passes
   * - recurrence, lane A / B (own)
     - 0.571 / 0.843 ns at placement
     - 0.622 / 1.101 ns on extracted routes

Routing, DRC, macros, grid, corners, parasitics, sdc, constrained,
exceptions, bench, coverage, mutants and goals pass. Power, IR, gatesim,
rtl, structure, crossings and equiv stopped in yosys, because the netlist
named each SRAM clock buffer like its net::

    ERROR: Cannot add cell `\sram_clock_bank_0__memory_u_macro_0' because
    a signal with the same name was already created

flow/final.tcl now renames such cells when it writes the final database;
that fix and the eco stage's repairs (slew, capacitance, antennas, lane A's
launch register joined to its accumulators' leaf) have not been signed off.
The eco stage's own first two attempts stopped with DPL-0036 (a resized
pixel register with no room among locked cells), which it now answers by
freeing every cell, and with STA-1670 on backslashes in the same names.

Changes on the routed database
------------------------------

The eco stage completed later, with 5,016 routing violations, and is not
the final stage (:doc:`eco_stage`). Changes after routing now route only
the nets they touch, with every other net held (``flow/route_alone.tcl``).
The procedure went through three versions on this database:

.. list-table::
   :header-rows: 1

   * - Version
     - Clock pin moves (4 to 6 nets)
     - B0 (23 nets)
   * - held shapes of the nets near the touched ones on one shared
       special net
     - 21 violations after 12 passes (second version of the moves below)
     - 17 violations after 7 passes (9 min a pass), stopped
   * - each held net's shapes on special wires of its own net, all nets
     - 12 violations after 8 passes, 12 again with the 7 held nets in them
       routed too
     - 14 violations after 8 passes
   * - as above, each copied segment shortened by half its width at both
       ends
     - 0 violations after 4 passes, 1.5 min for the stage
     - 1 violation, a met3 short at an SRAM address pin on a long
       reset-buffer net that the status flop tapped

The violations of the second version stood 0.07 um past the real end of a
held wire: the router extends a special wire by half its width at each
end, and the copies were of full length (``sample_path[0].sampler/
updated[44]``'s met1 jog ended at y = 635.02 um in the database and at
635.09 um in the router's report). Computing pin access again, in place
of the database's (``-no_pin_access``), stopped with DRT-0300 (preferred
access point not found).

Clock pin moves (rehang stage)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/rehang.tcl`` moves clock pins between leaves of one source (the
same clock gate, or the clock port through buffers alone), metal only, on
the route stage's database with its calibre SPEF. It moves the clock pin of
``registers/acknowledge_data[24]`` (5.087 ns at ss in the flow's timing,
against a mean of 4.282 ns over 82 flops at ports) from
``clknet_leaf_196_clk_regs`` to ``clknet_leaf_198_clk_regs`` (4.489 ns,
176 um away). The two leaf nets routed alone to 0 violations in 4 passes.

Two earlier versions were tried on the same database:

* The first counted every flop whose scan enable or reset came from a port
  as a port register, and moved eight clock gates onto gated leaves of
  other registers. It was stopped before routing; the stage now takes flops
  only (D or Q within ten buffers of a port) and checks each move's clock
  source.
* The second also moved each lane's ``load_start`` to the leaf that clocks
  most of the lane's accumulators (``clknet_leaf_487_clk_regs`` and
  ``clknet_leaf_337_clk_regs``). It routed clean and passed the whole
  sign-off except the open items, but the recurrence fell from 0.622 to
  0.518 ns (lane A) and from 1.101 to 0.783 ns (lane B) on extracted
  routes (``make recurrence``), so that move was taken out. Its cause was
  not analysed.
* A third version chose a leaf within 100 um by the mean clock arrival of
  the ten accumulators with the least setup slack. In the flow's timing on
  the route stage's SPEF, lane A's ``load_start`` clock arrives at 4.271 ns
  and those accumulators' at 4.176 ns on average (lane B: 4.192 and
  4.218 ns), so no move could win even 0.1 ns and none was made; the
  version was not kept. Lane A's shortfall of 0.378 ns against the 1.0 ns
  target lies in the data path (the opacity product and the threshold
  compare), not in the clock tree.

Buffers without resizing (rebuffer stage, not in the flow)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/rebuffer.tcl`` ran ``repair_design -slew_margin 20 -cap_margin 20``
on the route stage's database and SPEF, gave every resized cell its own
cell back, legalised the new buffers with every other cell locked, and
routed their nets alone (with fresh pin access, which new cells need). The
repair found 1,336 slew and 8 capacitance violations and inserted 73
buffers on 456 nets (1,153 resized cells put back); 290 nets, 144 of them
crossing the new buffers, routed to 0 violations in 7 passes, and the
router then stopped with DRT-0300 while writing pin access back. Without
the resizing the buffers alone could not have closed the slew misses
either, so the stage is kept out of the flow (``make rebuffer`` exists for
the record). The DRT-0300 stop was later removed by clearing every access
point in the database before such a route (``route_alone_clear_access``,
seen in :doc:`repair_stage`); the rebuffer stage was not run again.
