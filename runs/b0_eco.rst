Revision B0: the metal-only ECO on A0's final database
======================================================

``make b0-eco`` runs ``eco/b0_eco.tcl`` on A0's final database of the
third routed run (route stage, clock pin move of the rehang stage, fill;
``build/weser_vr/final.odb``, SHA-256 373511cd...e491), with 4 threads. It
took 1 min 17 s. ``make b0-gds`` streams the result, and
``signoff run signoff/weser_vr_b0.toml --record`` signs it off against the
same locked limits, with A0's database as the ``[frozen]`` start. The
changes are the two of the specification's section "Spares and revision
B0"; the trial that found the nets is :doc:`b0_trial`.

The ECO
-------

Every net that B0 reads was found by the driving cell's kind and inputs.
One check was relaxed against the trial: ``registers/_0217_`` (no read
performed) is now formed from a repair buffer's copy of
``registers/_0216_``, so the check follows buffers back to the named net.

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

No cell was added, moved or resized (the script compares every cell's
master, place and orientation before and after, and counts them).

Routing
-------

The 23 touched nets were routed alone with ``flow/route_alone.tcl``: every
other signal net held, with its shapes as special wires of its own net
(1,092,869 shapes), and the database's pin access. The incremental global
route took the wires of 14 further nets that crossed its overflow, so 37
nets were routed. The router's passes left 247, 131, 126, 24, 1, 1 and 1
violations; the one left is a met3 short between ``registers/_0217_`` and
``bank[3].memory/net12432`` (an SRAM address net) at (1500.83, 803.95) um,
on a jog of the address net that both routes cross. A scratch run of the
same ECO with a bound of 24 passes in place of 8 left the same short.
``make b0-clean`` (``eco/b0_clean.tcl``, 6 threads) then routed both nets
of the short again, alone, in a session of their own, with guides from a
plain global route of the two nets and every other net held: 16, 15, 12,
4, 4, 1, 1 and 1 violations in its passes, and the one left is the same
short at the same place. Routing them again in the ECO's own session
stopped the router with DRT-0053 (a marker's net not found), so that try
runs in a session of its own. The short is not removed by routing these
nets again. A different read-path tap and spare for ``capture_next`` were
tried afterwards (section "Variants against the short" below).

Earlier versions of the procedure on this database are in
:doc:`third_routed_run` (section "Changes on the routed database"). Two
more faults were found and fixed on B0:

* The incremental global route removes the wires of nets that cross its
  overflow. In a first run these 14 nets were neither routed nor held, and
  the sign-off found 15 open nets (LVS and routing). The procedure now
  routes every net that lost its wire and stops if any net is left
  without one.
* Routing a held net of a remaining violation again as well left that net
  without a wire, since the incremental global route gave it no guide.
  That step was taken out.

Tapping the reset for the status flop from the nearest copy alone chose a
long net between two repair buffers across the SRAM pins; the copy is now
chosen by distance, loads and the half perimeter of its pins.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``make b0-spare-gates``: gates a change takes from spares, at most
       30 (``scripts/b0_spare_gates.sh`` on the A0 and B0 netlists and the
       ECO's list)
     - passes: rounding 0, status bit 6 (inv_2, nand2_1, three o21ai_1,
       sdfrtp_1); 2,132 spare cells in A0, 6 wired in B0
   * - ``make b0-base-layers``: the GDS layers below mcon equal A0's, by XOR
       (``scripts/b0_base_layers.sh``)
     - fails: nwell, diff, tap, poly, licon1, npc, the implants, lvtn, hvtp,
       hvtr and hvi are equal; li1 differs in 8 slivers, the largest
       0.005 x 0.17 um (at 1193.845, 783.785 um), where the li1 enclosure of
       an mcon via at a new or removed pin connection reaches past the
       pin's li1 shape (read in the DEFs for that sliver: A0's
       ``L1M1_PR_MR`` at (1193.93, 783.87) um is at (1193.93, 784.55) um
       in B0; the other seven were not read). A0's via there already
       stands 0.005 um past the pin's edge (x = 1193.85 um), so at that
       access point any via that moves changes li1
   * - ``make b0-checks-selftest``: both checks on inputs made bad on
       purpose (``scripts/b0_checks_selftest.sh``)
     - passes: A0's layout against itself passes; A0's layout with one
       nor2_1 moved by one site fails on 9 layers; a netlist with one
       inv_2 made inv_4, a spare list without its last line, and a limit
       of 1 each fail the spare-gate check

The li1 slivers mean that B0 as routed is not a change of mcon and the
layers above alone: the router placed new mcon vias whose li1 enclosure
is not wholly inside the cells' li1 pins. Holding li1 would need the ECO
route to use only access points whose enclosure lies inside the pin, which
it does not yet do.

Sign-off
--------

``signoff run signoff/weser_vr_b0.toml -j 4 --record`` on ``build/weser_vr_b0``
(B0's RTL and its synthesis, 59,672 cells, for equivalence; A0's database
as the frozen start) ended in SIGNOFF FAIL with 25 groups passing:

.. list-table::
   :header-rows: 1

   * - Group
     - B0
     - A0, same run conditions
   * - frozen (base layers, pins, outline, clock tree)
     - passes
     - not applicable
   * - equiv, gatesim, rtl, structure, crossings
     - pass (B0's netlist against B0's RTL)
     - pass
   * - bench, coverage, mutants
     - pass (15 runs; 28 of 30 and 18 of 20 mutants)
     - pass (14 runs; 27 of 30 and 18 of 20)
   * - slack
     - setup -1.220 ns at ss, lane A ``load_start`` to ``accumulator[0]``,
       and -0.489 ns to ``terminate_valid``; hold +0.020 ns
     - setup +0.054 ns, hold +0.019 ns
   * - routing, lvs
     - one met3 short, ``registers/_0217_`` with ``bank[3].memory/net12432``
     - pass
   * - drc
     - passes (the deck does not see the short)
     - passes
   * - antenna
     - 517 nets
     - 515 nets
   * - electrical
     - 1,128 slew and 15 capacitance pins at ss
     - 1,108 and 14
   * - clocks, placement, grid, power, ir, parasitics, corners, macros
     - pass (power 127.4 mW, IR 0.03%, estimates)
     - pass

The setup miss is the rounding itself. Lane A's carry-in now comes from
``p[7]`` of the opacity product, which arrived 10.9 ns into the cycle
and 11.2 ns after its buffer in the trial's timing (:doc:`b0_trial`), and synthesis had put the tied
carry-in at the start of the threshold compare's deepest chain, so the
carry adds that whole chain to the product's arrival. Lane B's path is
shorter and meets. A rework of lane A's compare from spare gates was
worked out on paper afterwards (section "A spare-gate rework of lane A's
compare" below) and not built, because none of its forms closes.

Variants against the short
--------------------------

``make b0-variant`` runs ``eco/b0_eco.tcl`` on the same A0 database into a
folder of its own, with one of three settings that the flow leaves unset:
``B0_READ_IDLE_NET`` (tap a named buffered copy of ``read_idle``, checked
to be one), ``B0_CAPTURE_RANK`` (take the n-th nearest spare for
``capture_next``) and ``B0_KEEP_WIRES`` (``route_alone`` copies every held
wire before the incremental global route and puts it back on each net
whose wire the global route took, so that only the 23 touched nets are
routed; detaching the wires for the global route instead made it route
every net and stop with GRT-0232). Each run took 1.5 min at 4 threads.
Without a setting (``B0_VARIANT=default``) the run wrote a database
byte-identical to B0's (SHA-256 597d03c8...6ee45), and the rehang stage,
run again by make for the changed ``route_alone.tcl``, wrote the same
rehang database as before (2c441fa3...fe5be).

.. list-table::
   :header-rows: 1

   * - Variant
     - Violations left (passes 1 to 8)
     - What is left
   * - ``tap``: ``read_idle`` from ``registers/net12388``, the copy whose
       7 loads lie 25 to 60 um from the capture gate
     - 245, 124, 117, 23, 5, 5, 1, 1
     - the same met3 short at (1500.83, 803.95) um, now between
       ``registers/net12388`` and ``bank[3].memory/net12432``
   * - ``keep``: the 14 wires put back
     - 91, 47, 33, 4, 4, 2, 2, 2
     - two met3 shorts between ``registers/_0217_`` and the held
       ``sample_path[0].reader/net9804`` at (1501.05, 802.59) um
   * - ``tapkeep``: both
     - 85, 44, 30, 4, 4, 2, 2, 2
     - the same two shorts, with ``registers/net12388``
   * - ``rank2``: the second-nearest o21ai (``spare_18_11``)
     - 319, 145, 125, 40, 6, 3, 3, 3
     - a met3 short between ``bank[3].memory/net12432`` and ``net12546``
       (a net that the global route took) at (1500.83, 803.95) um, and a
       met1 spacing between ``clknet_leaf_95_clk_regs`` and
       ``b0_capture_next``
   * - ``rank2keep``: both
     - 109, 48, 36, 16, 9, 9, 2, 2
     - the met3 short of ``registers/_0217_`` with the held
       ``bank[3].memory/net12432`` at (1500.83, 803.95) um, and the same
       met1 spacing

Every route of ``read_idle`` runs from the register file's rows at
y = 1,265 um down to the capture register at y = 789 um through the
channel between ``bank[2]`` and ``bank[3]``, and every variant leaves a
met3 short within 2 um of (1501, 803.5) um in that channel's mouth, where
``bank[3]``'s address net turns towards ``addr0[0]``; ``rank2`` leaves one
there between two nets that the ECO did not touch but the global route
took. A0's own route of ``registers/net12388`` passes the same place
clean, routed with every net free. No variant is in the flow.

A spare-gate rework of lane A's compare
---------------------------------------

Read on A0's final database and B0's slow-corner SPEF (scratch STA, 4
threads): lane A's carry-in net has three loads (``_8384_`` a21oi,
``_8356_`` nand3, ``_8240_`` inv), whose cones mix the opacity adder
(``updated[1]``, ``updated[2]``) and the threshold compare within two
gates, so the compare cannot take a separate carry. ``p[7]`` arrives at
10.68 ns, and the opacity bits at the accumulator reach 15.010 ns
(``accumulator[8]``, slack +0.468 ns); lane B's ``accumulator[0]`` meets
with +0.339 ns and ``terminate_valid`` with +0.833 ns.

* ``reached = R0 | (c & (A' == T))``, with ``R0`` the compare with the
  carry tied low again and ``A'`` the adder's sum with ``c = p[7]``: 9
  xnor, 8 and, 2 and for ``c`` and ``counted``, 2 or for the two
  registers, 21 gates for lane A. ``A'`` arrives up to 15.01 ns, and
  the equality adds at least five gates after it: it misses by more than
  the -1.220 ns it replaces.
* ``reached = R1 & (c | NE | m9)``, with the compare's carry tied high
  (the tie cell's HI pin) so that it forms ``T - A - 1``, and ``NE`` the
  inequality of ``w`` with that value's low 8 bits: 18 gates, but the bits
  of ``T - A - 1`` are no nets of A0's netlist (the subtraction and the
  compare were merged), and building them from spares takes a 10-bit
  subtraction, about 40 gates, past the 30 of a change.

Neither was built. The room for the carry is A0's recurrence slack on
lane A (0.622 ns against the specification's 1.0 ns, see
:doc:`third_routed_run`).

B0 on the flow's final database (timing ECO)
--------------------------------------------

The B0 ECO, GDS, synthesis, sign-off and own targets on A0's final
database of the timing ECO's try 8 (:doc:`timing_eco`), in a scratch
checkout of efde95b with ``make b0-eco``, ``b0-gds`` and ``b0-synth``
(8 threads), ``signoff run signoff/weser_vr_b0.toml -j 8`` and the three
B0 scripts, from 11:38 to 12:00 UTC.

* The first start stopped before its first router pass with DRT-0218
  (guides not connected to ``registers/net9273``, ``spare_15_low``,
  ``spare_19_low``, ``stepper/_05295_``) after 153 DRT-0215 warnings
  (pins not covered by guides): the ECO kept the database's pin access,
  which the timing ECO's route had computed again. ``eco/b0_eco.tcl`` now
  computes pin access again too.
* Then the same 6 spares and 23 nets: 95, 23, 19, 10, 10, 1, 1 and 1
  violations in the 8 passes, one met1 spacing left between
  ``sample_path[0].sampler/product[7]`` (the rounding change's net) and
  ``u_product/_0216_`` at (2095.07, 800.71) um. The bank[2]/bank[3]
  channel short of the earlier B0 runs is not there. ``make b0-clean``
  was not run on it.
* Sign-off: SIGNOFF FAIL, 24 groups pass (frozen among them); failed: drc
  (the spacing, m1.2) and lvs (only because the pending row of the old
  short names nothing that fails; the row is removed); open: routing (the
  spacing), antenna (529), slack (setup -1.086 ns at ss, lane A
  ``load_start`` to ``accumulator[0]``, 2 endpoints; release B0:
  -1.220 ns), electrical (1,169 slew and 7 capacitance pins at ss).
* Spare gates pass (rounding 0, status bit 6 of 2,132 spares);
  ``b0-base-layers`` fails with 3 li1 differences (release B0: 8);
  the checks' self-test passes.

B0 on the flow's final database (timing ECO's second pass)
----------------------------------------------------------

The B0 ECO, GDS, synthesis, sign-off and own targets on A0's final
database of the timing ECO's second pass (:doc:`route_repair`), in a
worktree of 1c5738f with ``make b0-eco``, ``b0-gds`` and ``b0-synth`` (8
threads), ``signoff run signoff/weser_vr_b0.toml -j 8`` and the three B0
scripts.

* The same 6 spares for the status bit and none for the rounding; 23
  nets routed alone; 1 violation left after the passes: a met2 spacing
  between ``registers/_0217_`` and ``registers/net12415`` at (1498.38,
  806.04) um, in the mouth of the bank[2]/bank[3] channel, 2.5 um from
  the met3 short of release 1.0's B0 between ``registers/_0217_`` and a
  bank[3] net. ``make b0-clean`` on it (its two nets routed again with
  guides from a global route, pin access kept) stopped before the router's
  first pass with DRT-0218 (guides not connected).
* Sign-off: SIGNOFF FAIL, 24 groups pass (frozen, equivalence and LVS
  among them); failed: drc (the spacing, m2.2 at (1498.45, 806.06) um)
  and record (setup -0.931 ns against the -1.220 ns that
  ``runs/signoff.csv`` holds from release 1.0, beyond its 0.25 ns); open: antenna (218 nets; A0 217), slack (setup
  -0.931 ns at ss, lane A ``load_start`` to ``accumulator[0]``, 2
  endpoints; on the previous final database -1.086 ns), electrical (1,259
  slew pins at ss, worst 1.903 ns at ``spare_19_11/A1``, a spare that the
  status bit uses; 7 capacitance pins, worst ``registers/_1827_/Y``
  155.3 fF), routing (the spacing).
* Spare gates pass (rounding 0, status bit 6); ``b0-base-layers`` fails
  with 3 li1 differences (at (1201.72, 792.97), (1202.72, 792.73) and
  (1982.75, 705.93) um); the checks' self-test passes.

B0 on the flow's final database (timing ECO's third pass)
---------------------------------------------------------

The same B0 steps on A0's final database of run s6 in :doc:`eco_antennas`
(three timing ECO passes, SHA-256 12fcdb4bb611b304...), in the worktree
of that run (7 threads), with the B0 flow as it was (``eco/b0_eco.tcl``
writing B0's final database).

* The same 6 spares for the status bit and none for the rounding; the
  ECO's route left 1 violation, the met2 spacing between
  ``registers/_0217_`` and ``registers/net12415`` at (1498.38, 806.04) um,
  as on the two previous final databases.
* Sign-off: SIGNOFF FAIL, 24 groups pass; failed: drc (that spacing,
  m2.2) and record (setup -0.899 ns against the -1.220 ns of
  ``runs/signoff.csv``); open: antenna (96 nets; A0 95), slack (setup
  -0.899 ns at ss, lane A ``load_start`` to ``accumulator[0]``, 2
  endpoints), electrical (1,267 slew pins at ss, worst 1.849 ns at
  ``spare_19_11/A1``; 7 capacitance pins), routing (the spacing).
* Spare gates pass (rounding 0, status bit 6); ``b0-base-layers`` fails
  with 2 li1 differences; the checks' self-test passes.

The violation's two nets were then routed again in a session of their
own on that B0 database (``eco/b0_clean.tcl`` as it was, with the call
changed to compute pin access again and to take each net's guides from
its own wire, ``route_alone ... 1 wire``, the timing ECO's retry, with
the default 8 router passes): 0 violations. Before, the same session
with guides from a plain global route and pin access kept stopped with
DRT-0218. ``eco/b0_clean.tcl`` now does this, and ``make b0-eco`` runs
it after ``eco/b0_eco.tcl`` (which now writes ``eco_route.odb``) to write
B0's final database; with nothing left to route it only saves the
database.

With that B0 flow (commit 56b466a's ``eco/b0_eco.tcl``,
``eco/b0_clean.tcl`` and ``flow/b0.mk``, ``make b0-eco`` at 4 threads in
a worktree on the same A0 database, then ``b0-gds``, ``b0-synth``, sign-off
with ``-j 5`` and the three B0 scripts):

* The ECO's route left the same spacing; ``eco/b0_clean.tcl`` routed its
  two nets again, 0 violations; 96 nets over the antenna ratio.
* Sign-off: SIGNOFF FAIL, 25 groups pass (drc and lvs among them);
  failed: routing, only because the pending row of B0's routing had
  nothing under it (the row is now removed), and record (setup -0.899 ns
  against the -1.220 ns of ``runs/signoff.csv``); open: antenna (96
  nets), slack (setup -0.899 ns at ss), electrical (1,267 slew pins at
  ss, worst 1.974 ns at ``spare_19_11/A1``; 7 capacitance pins).
* Spare gates pass, ``b0-base-layers`` fails with 2 li1 differences, the
  self-test passes.

B0's recorded slack figures were then renewed from that trial
(``signoff run signoff/weser_vr_b0.toml --only slack --record``: setup
-0.899 ns, hold +0.080 ns in ``runs/signoff.csv``). The clean checkout's
``make signoff`` (:doc:`clean_checkout_signoff`, last section) built the
same B0 database (SHA-256 a7f18f3852cc31e7...), and its sign-off gave
SIGNOFF OPEN with 27 groups passing (routing, DRC, LVS and record among
them); open: antenna (96 nets), slack (setup -0.899 ns) and electrical
(1,267 slew pins at ss).

B0 on the fourth timing ECO pass's final database
-------------------------------------------------

``make signoff NUM_CORES=1`` at commit 170b7a5 (see "Whole sign-off of
the fourth pass" in :doc:`eco_antennas`) ran ``signoff-b0`` after A0's
sign-off: the B0 ECO (``eco/b0_eco.tcl`` and ``eco/b0_clean.tcl``, 1
thread) on A0's final database f59007fda9ceffad..., B0's GDS and
synthesis, B0's sign-off with ``-j 1`` and its three scripts. B0's final
database is 4c96fae201acd9a4....

* The same 6 spares for the status bit (``spare_17_1`` sdfrtp_1,
  ``spare_17_12`` inv_2, ``spare_17_11``, ``spare_15_11`` and
  ``spare_19_11`` o21ai_1, ``spare_17_6`` nand2_1) and none for the
  rounding; 23 nets routed. The ECO's route left the met2 spacing
  between ``registers/_0217_`` and ``registers/net12415`` at (1498.38,
  806.04) um again, and ``eco/b0_clean.tcl`` routed those two nets again
  to 0 violations.
* Sign-off: SIGNOFF OPEN, 28 groups pass (frozen, equivalence, routing,
  DRC, LVS and record among them); open: antenna (67 nets; A0 66), slack
  (setup -0.862 ns at ss from lane A's ``load_start`` to
  ``accumulator[0]``, 2 endpoints, 1.413 ns in all; hold +0.080 ns) and
  electrical (1,270 slew pins at ss, worst 1.967 ns at ``spare_19_11/A1``;
  7 capacitance pins, worst ``registers/_1827_/Y`` 160.5 fF against
  115.4).
* Spare gates pass (rounding 0, status bit 6); ``b0-base-layers`` fails
  with 3 li1 differences, at (1201.720, 792.965), (1202.715, 792.725) and
  (1982.745, 705.925) um, the largest 0.115 x 0.025 um; the other 12
  layers below mcon are equal. The checks' self-test passes.

Setup is 0.037 ns better than on the third pass's database (-0.899 ns),
as lane A's recurrence in A0 is (1.032 against 1.024 ns); the miss stays
in the carry path that the rounding adds.

The three li1 differences were read in the two final DEFs (the
``L1M1_PR_MR`` vias of routed nets within 0.5 um of each; the via's li1
is the 0.17 um square of its cut):

* (1201.720, 792.965) to (1201.835, 792.990) um and (1202.715, 792.725)
  to (1202.755, 792.795) um: the tie net ``spare_17_low`` reaches an input
  of ``spare_17_2`` (a ``fa_1`` spare that B0 does not use, whose inputs
  stay on that net) through a via at (1201.75, 793.05) um in A0 and at
  (1202.67, 792.71) um in B0. The ECO routes the whole tie net again once
  it loses the loads that B0 takes, and the new route reaches the
  unchanged pin at another access point; the parts of the two vias'
  squares outside the pin's li1 are the differences.
* (1982.745, 705.925) to (1982.750, 706.095) um: B0's via of
  ``sample_path[1].sampler/product[7]`` at (1982.83, 706.01) um, on the
  output of ``u_product/_1742_`` (``buf_4``, the product bit's buffered
  copy), which has no wire in A0 and takes the lane's carry-in in B0; its
  square reaches 0.005 um past the pin.

Keeping A0's li1 needs the ECO to leave the wire of a net that only loses
loads as it is but for the branches to those pins, and to place each new
via where its square lies inside the pin; neither is done yet.
