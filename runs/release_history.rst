Release 1.0 and the flows that did not repeat
=============================================

Release 1.0 is commit 3a63041 (tag ``release-1.0``). Its figures come from
A0's final database of the third routed run (:doc:`third_routed_run`),
which was then the route stage's database with the clock pin move of the
rehang stage and fill (the ``finish`` stage), signed off with ``--record`` at
commit d775c2c, and from the B0 ECO on that database (:doc:`b0_eco`),
signed off at the same commit. ``runs/signoff.csv`` held them then. Its B0
slack rows were renewed later from the flow's B0.

Release figures
---------------

.. list-table::
   :header-rows: 1

   * - Target
     - Requirement
     - A0
     - B0
   * - Function
     - every bench run passes
     - 14 of 14 sign-off runs, 11 of 11 probe runs
     - 15 of 15 sign-off runs (B0 bench)
   * - Throughput
     - at least 0.7 x lanes + 0.3 samples a cycle
     - 1.7646 with 2 lanes
     - as A0
   * - Coverage
     - 90% of lines and branches
     - passes (99.76% and 99.40%)
     - passes
   * - Mutants
     - 26 of 30, 14 of 20 in control
     - passes (27 of 30, 18 of 20)
     - passes (28 of 30, 18 of 20)
   * - Size
     - planned size stated by measured counts
     - 39,768 cells (area mapping); 59,733 cells and 453,300 um2
       (implementation)
     - 59,672 cells (implementation)
   * - Outline
     - about twice as wide as tall, 46% starting utilization
     - core 2,744.36 x 1,283.84 um, 45.93%, aspect 2.138
     - the same outline (``frozen``)
   * - Recurrence slack
     - at least 1.0 ns in A0
     - 0.622 ns (lane A), 1.101 ns (lane B)
     - setup misses (next row)
   * - Setup, func
     - no negative slack at ss_100C_1v60
     - passes (+0.054 ns)
     - -1.220 ns, lane A ``load_start`` to ``accumulator[0]``, and
       -0.489 ns to ``terminate_valid``
   * - Hold, func and shift
     - no negative slack at ss, tt and ff
     - passes (+0.019 ns)
     - passes (+0.020 ns)
   * - Clocks
     - pin slew 150 ps at tt, port registers within 0.5 ns
     - passes (122.8 ps, 0.393 ns)
     - passes
   * - SRAM clock lead
     - at most 0.5 ns over the capture registers
     - 0.491 ns, worst of 18 ports
     - clock tree frozen from A0
   * - Routing and DRC
     - no violation
     - pass
     - 1 met3 short (``registers/_0217_`` and ``bank[3].memory/net12432``)
   * - LVS
     - match
     - passes
     - the short above
   * - Antennas
     - none
     - 515 nets
     - 517 nets
   * - Electrical
     - slew 0.75 ns, capacitance by Liberty
     - 1,108 slew and 14 capacitance pins at ss
     - 1,128 and 15
   * - Utilization
     - 46% starting
     - 55.0% of the core less macros and halos
     - as A0
   * - Spares
     - about 3% of cell area, a cluster within 100 um
     - 3.23%, farthest point 93.0 um
     - 6 of 2,132 wired
   * - B0 gates a change
     - at most 30
     - the reference
     - rounding 0, status bit 6
   * - B0 layers below mcon
     - equal to A0's
     - the reference
     - li1: 8 slivers differ; the other 12 layers equal
   * - Scan
     - 8 chains, chain 7 the ``axil_clk`` registers alone
     - 7 chains of 1,136 to 1,137 flops and 1 of 104; 0011 flush passes
     - chains of A0
   * - Static IR drop
     - at most 3% on each rail
     - 0.03% (0.55 mV), estimate
     - 0.03% (0.55 mV), estimate
   * - Power
     - with 3 mW a bank, 2 mW a ray-state macro
     - 127.5 mW, 61.1 mW of it in the macros, estimate
     - 127.4 mW, estimate

Closed in A0 at the release: function, throughput, coverage and mutants,
the outline, routing, DRC, LVS and taps, setup and hold, the clock tree's
slew and port-register skew, the SRAM capture lead, IR drop, power, scan,
spares and the netlist checks (equivalence, gate simulation, structure,
crossings). Open: antennas, slew and capacitance, lane A's recurrence
margin, and in B0 its setup, the short and the li1 slivers. SRAM timing,
power and IR drop rest on the kit's typical-only SRAM views and are
estimates.

How the release databases were built
------------------------------------

The databases were built stage by stage in one build folder, each stage
rebuilt when the content of its inputs changed. After the last change to
the stage scripts, the rehang stage was run again from the committed files
and wrote a byte-identical database, so the later stages stood and A0's
final database is the signed-off one (SHA-256 373511cd...e491). After the
later changes to ``flow/route_alone.tcl`` (the repair experiment), the
rehang stage and the B0 ECO were run again from the committed files and
wrote byte-identical databases (rehang 2c441fa3...fe5be, B0
597d03c8...6ee45). The hand-off views of both revisions were built from
these databases and checked when written.

Clean checkouts that did not rebuild them
-----------------------------------------

One ``make signoff`` of both revisions from a clean checkout of f11259a,
whose A0 stage scripts are the release's, did not rebuild the release
databases (:doc:`clean_checkout_signoff`). Placement's mirroring pass
mirrored one cell more or less than in the release build, from the same
inputs at the same 8 threads, and every later stage differed. A second
``make signoff`` from a clean checkout of b2767ef, whose placement repeats
(:doc:`placement_repeat`), gave other databases again.

.. list-table::
   :header-rows: 1

   * - A0 figure
     - Release (d775c2c)
     - Clean checkout of f11259a
     - Clean checkout of b2767ef
   * - verdict
     - 27 groups pass
     - SIGNOFF FAIL, 22 groups pass
     - SIGNOFF FAIL, 23 groups pass
   * - setup at ss
     - +0.054 ns
     - -0.756 ns
     - -1.087 ns
   * - port-register skew of ``clk``
     - 0.393 ns
     - 0.647 ns (fails)
     - passes
   * - routing and DRC
     - pass
     - 1 met1 spacing
     - 1 met1 spacing
   * - antennas, slew pins at ss
     - 515, 1,108
     - 510, 1,078
     - 530, 1,145

The release figures are therefore one sample of a flow that did not
repeat exactly. The setup miss and the met1 spacing of the b2767ef
checkout were closed later by the timing ECO passes (:doc:`timing_eco`,
:doc:`route_repair`).

What was not done
-----------------

The release databases have not been rebuilt by the flow since. ``signoff
run --release`` needs nothing open, so it cannot pass on either revision.

Experiments taken out of the flow
---------------------------------

The targets and options of the experiments that failed or were
superseded were taken out of the flow after commit 972eadb, which still
holds them and their scripts: ``make eco``, ``rebuffer``, ``repair``,
``repair-reroute`` and ``b0-variant``, and the options ``ECO_SLEW``,
``ECO_DIODES``, ``PLACE_SLEW_MARGIN``, ``ROUTE_NEW_GR``,
``ROUTE_ALLOW_CONGESTION``, ``FINAL_STAGE`` and ``EST_SLOW_RC`` (the last
now the route stage's own slew repair). The stages ``timing_eco`` to
``timing_eco4`` of the records are the repair stages ``diodes``,
``antenna_buffers``, ``sizing`` and ``met1_diodes``.
