Revision B0: the metal-only ECO on A0's final database
======================================================

Revision B0 makes the two changes of the specification's section "Spares
and revision B0" from spare cells on A0's final database. ``make b0-eco``
runs ``eco/b0_eco.tcl``, which rewires the spares and routes the touched
nets alone with ``flow/route_alone.tcl`` (every other net held, each with
its shapes as special wires of its own net), and then ``eco/b0_clean.tcl``,
which routes the nets of any violation left again in a session of its own
and writes B0's final database. ``make b0-gds`` streams it, and
``signoff run signoff/weser_vr_b0.toml`` signs it off against A0's locked
limits, with A0's database as the ``[frozen]`` start. The trial that found
the nets is :doc:`b0_trial`.

.. list-table::
   :header-rows: 1

   * - Change
     - Spare cells
     - Wiring
   * - rounding
     - none
     - each lane's carry-in loads leave ``carry_tie`` for
       ``sample_path[L].sampler/product[7]`` (3 loads in lane A, 2 in
       lane B)
   * - status bit 4
     - ``spare_17_1`` (sdfrtp_1), ``spare_17_12`` (inv_2),
       ``spare_17_11``, ``spare_15_11``, ``spare_19_11`` (o21ai_1),
       ``spare_17_6`` (nand2_1)
     - the flop's reset from ``registers/net9273`` (a copy of
       ``core_reset_n``), its D from the next-state gate; the capture
       register ``acknowledge_data[4]`` takes its D from the read gate

The script compares every cell's master, place and orientation before and
after, and no cell was added, moved or resized in any run below. Every run
took the same 6 spares and touched the same 23 nets.

Release 1.0's B0
----------------

The first B0 ran on A0's final database of :doc:`third_routed_run`
(SHA-256 373511cd...e491), 4 threads, 1 min 17 s. The incremental global
route took the wires of 14 further nets that crossed its overflow, so 37
nets were routed. The router's passes left 247, 131, 126, 24, 1, 1 and 1
violations, the last a met3 short between ``registers/_0217_`` and
``bank[3].memory/net12432`` (an SRAM address net) at (1500.83, 803.95) um.
A bound of 24 passes left the same short, and so did ``make b0-clean``
(the short's two nets routed again alone with guides from a plain global
route: 16, 15, 12, 4, 4, 1, 1 and 1 violations).

Two faults were fixed on the way. In a first run the 14 nets whose wires
the global route took were neither routed nor held, and sign-off found 15
open nets, so every net that loses its wire is now routed. The reset for
the status flop is tapped from the copy chosen by distance, loads and the
half perimeter of its pins, since the nearest copy was a long net across
the SRAM pins.

``signoff run signoff/weser_vr_b0.toml -j 4 --record`` (B0's synthesis,
59,672 cells) ended SIGNOFF FAIL with 25 groups passing:

.. list-table::
   :header-rows: 1

   * - Group
     - B0
     - A0, same conditions
   * - slack
     - setup -1.220 ns at ss, lane A ``load_start`` to ``accumulator[0]``,
       and -0.489 ns to ``terminate_valid``; hold +0.020 ns
     - setup +0.054 ns, hold +0.019 ns
   * - routing, lvs
     - the met3 short
     - pass
   * - antenna
     - 517 nets
     - 515 nets
   * - electrical
     - 1,128 slew and 15 capacitance pins at ss
     - 1,108 and 14
   * - bench, mutants
     - 15 runs; 28 of 30 and 18 of 20 mutants
     - 14 runs; 27 of 30 and 18 of 20
   * - frozen, equiv, drc, clocks, power, ir and the rest
     - pass (power 127.4 mW, IR 0.03%, estimates)
     - pass

The setup miss is the rounding itself. Lane A's carry-in now comes from
``p[7]`` of the opacity product, which arrived 10.9 ns into the cycle in
the trial's timing, and synthesis had put the tied carry-in at the start
of the threshold compare's deepest chain, so the carry adds that whole
chain to the product's arrival. Lane B's path is shorter and meets.

``make b0-spare-gates`` passed (rounding 0, status bit 6, of 2,132 spare
cells in A0). ``make b0-base-layers`` failed: li1 differs in 8 slivers,
the largest 0.005 x 0.17 um at (1193.845, 783.785) um, where the li1
enclosure of an mcon via at a new or removed pin connection reaches past
the pin's li1 shape. The other 12 layers below mcon are equal. The
checks' self-test passed.

Variants against the short
--------------------------

``make b0-variant`` (removed from the flow since, kept at commit 972eadb)
ran the ECO with one of three settings: ``B0_READ_IDLE_NET`` (tap a named
buffered copy of ``read_idle``), ``B0_CAPTURE_RANK`` (the n-th nearest
spare for ``capture_next``) and ``B0_KEEP_WIRES`` (the wires that the
global route takes put back, so that only the 23 touched nets are routed).
Without a setting it wrote a database byte-identical to B0's (SHA-256
597d03c8...6ee45).

.. list-table::
   :header-rows: 1

   * - Variant
     - Violations after pass 8
   * - ``tap`` (``registers/net12388``)
     - 1, the same met3 short at (1500.83, 803.95) um
   * - ``keep``
     - 2 met3 shorts with ``sample_path[0].reader/net9804`` at
       (1501.05, 802.59) um
   * - ``tapkeep``
     - the same 2 shorts
   * - ``rank2`` (``spare_18_11``)
     - 3, a met3 short at (1500.83, 803.95) um and a met1 spacing
   * - ``rank2keep``
     - 2, the met3 short and the met1 spacing

Every route of ``read_idle`` runs from the register file's rows through
the channel between ``bank[2]`` and ``bank[3]``, and every variant left a
met3 short within 2 um of (1501, 803.5) um in that channel's mouth. No
variant went into the flow.

A spare-gate rework of lane A's compare
---------------------------------------

Read on A0's final database and B0's slow-corner SPEF: lane A's carry-in
has three loads (``_8384_`` a21oi, ``_8356_`` nand3, ``_8240_`` inv),
whose cones mix the opacity adder and the threshold compare within two
gates, so the compare cannot take a separate carry. ``p[7]`` arrives at
10.68 ns, and the opacity bits at the accumulator at 15.010 ns.

* ``reached = R0 | (c & (A' == T))``, with ``R0`` the compare with the
  carry tied low again and ``A'`` the sum with ``c = p[7]``, takes 21
  gates. ``A'`` arrives up to 15.01 ns and the equality adds at least five
  gates, so it misses by more than the -1.220 ns it replaces.
* ``reached = R1 & (c | NE | m9)``, with the carry tied high so that the
  compare forms ``T - A - 1``, takes 18 gates, but the bits of
  ``T - A - 1`` are no nets of A0's netlist, and building them takes a
  10-bit subtraction of about 40 gates, past the 30 of a change.

Neither was built. The room for the carry is A0's recurrence slack on
lane A (0.622 ns at the release).

B0 on the timing ECO's final databases
--------------------------------------

On the final database of timing ECO try 8 (:doc:`timing_eco`) the ECO
first stopped with DRT-0218, because it kept the database's pin access,
which the timing ECO's route had computed again. ``eco/b0_eco.tcl`` now
computes pin access again too. From the second pass on, the ECO's route
left one met2 spacing between ``registers/_0217_`` and
``registers/net12415`` at (1498.38, 806.04) um, in the mouth of the
bank[2]/bank[3] channel. ``make b0-clean`` on it, with guides from a plain
global route and pin access kept, stopped with DRT-0218. Routed again
with pin access computed again and guides from each net's own wire, the
two nets came out with 0 violations. ``eco/b0_clean.tcl`` now does this,
and ``make b0-eco`` runs it after the ECO.

.. list-table::
   :header-rows: 1

   * - A0's final database
     - Route left
     - B0 sign-off
     - Setup at ss (A0's lane A)
     - Antennas
     - li1 differences
   * - try 8 of :doc:`timing_eco`
     - 1 met1 spacing, ``product[7]`` with ``u_product/_0216_``
     - FAIL, 24 groups pass
     - -1.086 ns (0.877 ns)
     - 529
     - 3
   * - second pass (:doc:`route_repair`)
     - the met2 spacing
     - FAIL, 24 groups pass
     - -0.931 ns (1.016 ns)
     - 218
     - 3
   * - s6, third pass (:doc:`eco_antennas`), B0 flow of 56b466a
     - 0 after ``eco/b0_clean.tcl``
     - FAIL, 25 groups pass (routing on a pending row with nothing under
       it, record)
     - -0.899 ns (1.024 ns)
     - 96
     - 2

On try 8's database the B0 had 1,169 slew and 7 capacitance pins at ss.
On the second pass it had 1,259 slew pins at ss (worst 1.903 ns at
``spare_19_11/A1``, a spare that the status bit uses) and 7 capacitance
pins (worst ``registers/_1827_/Y`` 155.3 fF), and record failed on setup
against the -1.220 ns that ``runs/signoff.csv`` held. On s6 it had 1,267
slew pins at ss (worst 1.974 ns at ``spare_19_11/A1``). B0's recorded
slack was then renewed from that run (``--only slack --record``: setup
-0.899 ns, hold +0.080 ns). The clean checkout's ``make signoff``
(:doc:`clean_checkout_signoff`, last section) built the same B0 database
(SHA-256 a7f18f3852cc31e7...) and signed it off SIGNOFF OPEN with 27 groups
passing.

B0 on the fourth timing ECO pass's final database
-------------------------------------------------

``make signoff NUM_CORES=1`` at commit 170b7a5 (:doc:`eco_antennas`,
section Whole sign-off of the fourth pass) ran ``signoff-b0`` after A0's
sign-off, on A0's final database f59007fda9ceffad.... The ECO took the
same 6 spares, its route left the met2 spacing at (1498.38, 806.04) um
again, and ``eco/b0_clean.tcl`` routed those two nets to 0 violations.
B0's final database is 4c96fae201acd9a4....

.. list-table::
   :header-rows: 1

   * - Item
     - B0 at 170b7a5
     - B0 on the third pass (s6)
   * - verdict
     - SIGNOFF OPEN, 28 groups pass (frozen, equivalence, routing, DRC,
       LVS and record among them)
     - SIGNOFF OPEN, 27 groups pass
   * - setup at ss
     - -0.862 ns, lane A ``load_start`` to ``accumulator[0]``, 2
       endpoints, 1.413 ns in all; hold +0.080 ns
     - -0.899 ns
   * - antenna
     - 67 nets (A0 66)
     - 96 nets
   * - electrical at ss
     - 1,270 slew pins (worst 1.967 ns at ``spare_19_11/A1``), 7
       capacitance pins (worst ``registers/_1827_/Y`` 160.5 fF against
       115.4)
     - 1,267 slew pins
   * - ``b0-spare-gates``, self-test
     - pass (rounding 0, status bit 6)
     - pass
   * - ``b0-base-layers``
     - fails: li1 differs in 3 places, the largest 0.115 x 0.025 um; the
       other 12 layers equal
     - fails: li1 in 2 places

Setup is 0.037 ns better than on the third pass, as lane A's recurrence in
A0 is (1.032 against 1.024 ns). The miss stays in the carry path that the
rounding adds.

The three li1 differences, read in the two final DEFs:

* (1201.720, 792.965) to (1201.835, 792.990) um and (1202.715, 792.725)
  to (1202.755, 792.795) um: the tie net ``spare_17_low`` reaches an input
  of ``spare_17_2`` (an unused ``fa_1`` spare) through a via at
  (1201.75, 793.05) um in A0 and at (1202.67, 792.71) um in B0. The ECO
  routes the whole tie net again once it loses the loads that B0 takes,
  and the new route reaches the unchanged pin at another access point.
* (1982.745, 705.925) to (1982.750, 706.095) um: B0's via of
  ``sample_path[1].sampler/product[7]`` at (1982.83, 706.01) um on the
  output of ``u_product/_1742_`` (``buf_4``), whose square reaches
  0.005 um past the pin.

Keeping A0's li1 needs the ECO to leave the wire of a net that only loses
loads as it is, and to place each new via where its 0.17 um li1 square
lies inside the pin. Neither is done, so ``make b0-base-layers`` and with
it ``make signoff`` fail. B0's setup miss was not worked on in these runs.

Trimmed tie nets and spares by added wire
-----------------------------------------

The ECO was changed on the same A0 database (the fourth pass's final
database of 170b7a5). A net that only loses pins keeps its wire: the
shapes that served each removed pin are dropped back to the first piece
still needed (``eco/b0_wires.tcl``), and the net is not routed again. A
net left with one pin loses its whole wire, as each lane's carry-in net
does. Before routing, every pin that had a via in A0 gets its access point
set back to that via, and every other pin one whose li1 square lies
inside the pin. Each status gate, the flop included, takes the free spare
that adds the least wire over its input taps and its loads, in three
rounds, and a spare is passed over where its tie net's trimmed met1 still
runs over one of its pins. Two runs of the changed ECO, at 4 threads, gave
the same spares and the same results.

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO at 170b7a5
     - ECO with trimmed tie nets
   * - li1 differences
     - 3
     - 2: ``registers/place9255/X`` at (1159.805, 656.965) um and
       ``u_product/_1742_/X`` at (1982.745, 705.925) um
   * - router violations after the ECO's route
     - 0 after ``eco/b0_clean.tcl``
     - 0 (nothing for ``eco/b0_clean.tcl`` to route)
   * - spare gates
     - rounding 0, status bit 6
     - rounding 0, status bit 6 (``spare_16_1``, ``spare_16_12``,
       ``spare_16_11``, ``spare_114_11``, ``spare_17_11``,
       ``spare_19_6``)
   * - worst slew on a touched net at ss
     - 1.967 ns (``read_idle`` at ``spare_19_11/A1``, 160 fF)
     - 1.240 ns (``registers/_0935_``); ``read_idle`` 0.371 ns
   * - touched nets over 0.75 ns at ss
     - 7
     - 6

The tie-net differences are gone. The two left are new vias on the
outputs of cells whose nets gain loads: the router did not keep the
access point that was set, and 18 vias in all landed away from their set
points (those on untouched register inputs change no li1). Spare buffers
on long new nets were not put in.

The two vias left were then moved inside their pins after the ECO's
route (``eco/b0_vias.tcl``, sourced by ``eco/b0_clean.tcl``). The step
reads A0's li1 vias beside B0's and moves every B0 via that A0 does not
have and whose li1 square reaches past the li1 of its pin to the nearest
place on the 5 nm grid, within 1 um, where the square lies inside the pin,
with its met1 following and no other net's met1 within 0.14 um or mcon
within 0.19 um. Of 228,966 li1 vias it moved two, each by 5 nm
(``registers/place9255/X`` to (1159.895, 657.050) um and
``u_product/_1742_/X`` to (1982.835, 706.010) um), and
``scripts/b0_base_layers.sh`` then passed on all 13 layers. The kit's
KLayout deck on 10 um clips round both vias gave the same items for A0,
the earlier B0 and the new one, all on the clip borders. A whole DRC,
LVS and sign-off of that B0 were not run.
