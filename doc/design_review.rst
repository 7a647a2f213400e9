Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements, the plan and the locked limits. Each fault below was shown
with a concrete failing case. The table gives the fix now in the
specification and the test or run that covers it. A status of "open"
means the test or run does not exist yet or has not passed.

.. list-table::
   :header-rows: 1
   :widths: 4 8 36 30 22

   * - No.
     - Severity
     - Failing case
     - Fix
     - Test or run
   * - 1
     - high
     - A lane finishes ray 1 of brick 1 late, because lane B is stalled by
       a fill, while the other lane takes ray 1's segment of brick 2. The
       prefetch returns the state from before brick 1's samples, and a
       termination in them is lost. A single open ray handed to the idle
       lane before its write-back fails alike.
     - A 256-bit in-flight scoreboard in ``ray_state`` marks a ray from
       the start of its set-up read until its write-back is written, and
       set-up passes over marked rays.
     - Testbench cases ``late_rays`` (one and two open rays late in a
       tile) and ``random``, ``oblique`` (random segment lengths), against
       the model.
   * - 2
     - high
     - Sample n saturates opacity in cycle 9 while sample n+1 writes max,
       min, sum and count in stage 8 at the same edge. The pixel shows the
       brighter later sample, and every average of a terminated ray counts
       one sample too many.
     - Max, min, sum and count are written in cycle 9, enabled by the
       ray's registered terminated bit, and colour in cycle 10. The
       terminating sample is the last one counted.
     - Testbench case ``terminate`` (a brighter sample right behind the
       terminating one, mid-segment and at a segment's last sample).
   * - 3
     - high
     - The colour term puts two 8-bit multiplies in series in one stage,
       about 13.7 ns at ss against 12.5 ns.
     - Alpha and the weighted intensity are formed in parallel in cycle
       8, ``w`` is registered in cycle 9, and colour accumulates ``w``
       times the weighted intensity in cycle 10.
     - Placed timing at ss_100C_1v60 with the recurrence and colour paths
       reported in the runs record.
   * - 4
     - high
     - B0's rounding built as an incrementer after the A0 adder takes 8
       ripple stages or about 16 gates a lane, so B0 misses setup or the
       30-gate limit.
     - ``opacity_product`` keeps ``(256 - A) * alpha`` with its full
       product as nets, and the opacity adder takes its carry-in from a
       kept ``tie_low`` cell. B0 moves the carry-in to ``p[7]``. A0 keeps
       1.0 ns of setup slack on the recurrence.
     - Model self-test of both rounding modes; placed recurrence slack in
       the runs record; the B0 ECO run (open).
   * - 5
     - high
     - At a tile change the next tile overwrites slot r while pixel r is
       held by ``m_axis_pixel_tready`` low. A parameter written during a
       tile lands in one tile or the other depending on timing.
     - A pixel-pending bit for each slot holds the next tile off slot r
       until ray r has been drained. Parameters are copied into a shadow
       set when a tile's first brick starts.
     - Testbench: ``tready`` low for 3,000 cycles across a tile change
       (case ``tiles``), and a parameter written mid-tile (case
       ``oblique``).
   * - 6
     - high
     - With both stages of a reset synchronizer in a chain, a 0011 flush
       shifts a 0 into the second stage, which resets its whole domain
       mid-shift.
     - With ``scan_mode`` at 1 the synchronizer passes the port's reset
       straight through. Reset crossings of the sign-off configuration
       apply to ``func``, and ``shift`` has its own entry.
     - Scan shift simulation of a 0011 flush through all 8 chains on the
       final netlist (open until the chains are stitched).
   * - 7
     - medium
     - An AXI-Lite write held for two ``clk`` cycles is applied twice by a
       level-sampled hand-off, and a write-one-to-clear that meets a set
       clears it, so ``irq`` never rises.
     - Each request carries a toggle that the ``clk`` domain acts on
       once. A set wins over a clear in the same cycle.
     - Testbench register run: back-to-back writes, and a
       write-one-to-clear at each ``clk`` phase against a hardware set.
   * - 8
     - medium
     - With the size rule and the throughput goal as first written, one
       lane could be kept and never meet 1.7, and with the rate counted to
       the last update one lane reaches only 0.9994.
     - The lane count nearest 38,000 cells is kept, and the goal follows
       the lane count. The rate is counted from first issue to last
       issue.
     - First synthesis records both lane counts; the workload run prints
       both figures.
   * - 9
     - medium
     - Four banks with three 40 um gaps and the ray-state macro leave
       36 um for three faces with pins in a 2,660 um core, and a
       2,744 x 1,372 um core is only 31 to 34% full.
     - Width from the macro row with 40 um spaces (2,744.3 um), height
       from 46% utilization of the first synthesis, aspect 2.1 to 2.2.
     - The floorplan script prints utilization and aspect, and the
       floorplan check in CI holds them.
   * - 10
     - medium
     - A capture register 200 um from its ``dout`` pin loads the pin
       with 29 to 45 fF, over the macro's 27.56 fF limit.
     - The flow places every read capture register within 100 um of its
       pin, with nothing between.
     - Sign-off electrical check on the ``dout`` nets; the floorplan
       check.
   * - 11
     - medium
     - The SRAM model drives ``dout`` unknown 1 ns after the rising edge,
       which its Liberty does not show, so an SRAM clock leading its
       capture registers by more than about 1 ns captures unknown data
       while timing and zero-delay simulation pass.
     - SRAM clocks are not advanced, and the skew from each SRAM clock
       pin to its capture registers stays under 0.5 ns.
     - A script of the project's own measures that skew after the clock
       tree (open until the tree is built).
   * - 12
     - low
     - The scan ports were given 40% of the shift period in ``func``,
       20 ns on a 12.5 ns clock.
     - 5 ns on ``clk`` and 10 ns on ``axil_clk`` in ``func``, 20 ns in
       ``shift``.
     - Sign-off ``sdc`` check in both modes.
   * - 13
     - low
     - ``addr1[3:9]`` lie on the east face of each bank near the channel,
       so address registers in the strip would route 7 bits back down
       each gap.
     - Lane A's port-1 address registers are placed in the gap beside
       those pins.
     - Layout picture and the floorplan check.

Status of the tests and runs
----------------------------

.. list-table::
   :header-rows: 1

   * - No.
     - Status
   * - 1, 2, 5, 7
     - The testbench runs pass on the RTL (10 of 10 runs), and so do the
       probe runs of ``scripts/internal_checks.sh`` (11 of 11).
   * - 3
     - The colour path has no failing endpoint at placement or after the
       clock tree (first routed run).
   * - 4
     - The model checks both rounding modes. On the extracted routes of A0's
       final database (third routed run, ``make recurrence``) the
       recurrence has 0.622 ns (lane A) and 1.101 ns (lane B) of setup
       slack, short of 1.0 ns on lane A. The B0 ECO ran on that database
       (run record "Revision B0: the metal-only ECO on A0's final database") with no spare gate for the rounding and 6 for the
       status bit, and its sign-off misses setup at ss on lane A's
       recurrence by 1.220 ns (``accumulator[0]``) and 0.489 ns
       (``terminate_valid``). Synthesis put A0's tied carry-in at the start
       of the threshold compare's deepest chain, so B0's path from ``p[7]``
       is longer than A0's recurrence by more than its margin. Open.
   * - 6
     - The 0011 flush passes through all 8 chains of the final netlist of
       the third routed run (``make scan-flush``).
   * - 8
     - Both lane counts are recorded. The workload prints 1.7646 samples
       per cycle over three brick periods and 2 lanes. The counters read
       1.7956 over all seven bricks.
   * - 9, 13
     - The floorplan script prints 45.86% and 2.138, and the floorplan
       check passes in CI.
   * - 10
     - The floorplan check holds the capture registers. On the final
       database of the third routed run two ``dout`` pins of
       ``bank[2]``'s port 1 are over the macro's 27.56 fF in the sign-off
       timing (``dout1[3]`` 97.2 fF, ``dout1[0]`` 39.1 fF at ss). Open.
   * - 11
     - Each SRAM port clock has a buffer of its own beside the pin. The
       skew script passes on the final database of the third routed run:
       the worst of the 18 ports leads its capture registers by 0.491 ns
       (``make sram-skew``).
   * - 12
     - The sign-off ``sdc`` check passes in the early run of CI.

Cases from a second review of the plan
--------------------------------------

A second reading of the plan and the requirements gave six further cases,
none of them run at the time. Each now has a directed test in a sign-off
testbench run, or a probe of ``tb/weser_vr_probes.sv``. The sign-off runs
see the design only at its ports, because they also run on the gate
netlists. The probes are bound inside the design and run in the own check
``scripts/internal_checks.sh``, which repeats every sign-off run with them
and adds the B0 run. The results are from the RTL as it stands. Every probe
and the throughput figure were also seen to fail on a deliberately broken
input in a scratch copy, and so were the port checks of cases 1, 3 and 5.

.. list-table::
   :header-rows: 1
   :widths: 4 36 40 20

   * - No.
     - Case
     - Test, probe or measurement
     - Result
   * - 1
     - A ray that terminates before the tile's last brick, or leaves the
       volume early in an oblique view, gets no segment in the last brick.
       If only last-brick segments sent pixels, the tile would have fewer
       than 256, in no defined order.
     - Case ``early_exit``: four bricks, ray 5 and 35 others terminate in
       the second brick, rays drift out of the volume before the last one,
       16 rays are never sampled. Run ``terminate`` checks 256 pixels in
       ray order, ``tlast`` on the 256th, against the model, with and
       without back-pressure.
     - Passes. The drain sends every slot.
   * - 2
     - With B0 rounding ``A = 200`` and ``alpha = 255`` give
       ``A' = 256``, which an 8-bit accumulator would store as 0, so the
       ray would turn transparent again.
     - Case ``rounding`` with expected pixels of both roundings. Run
       ``terminate`` checks the A0 pixels. The probe run ``b0_rounding``
       forces each lane's carry-in to bit 7 of its own product, checks the
       carry-in at every sample, and compares ``rounding`` and
       ``terminate`` with the B0 pixels. Threshold 256 terminates ray 0 at
       256, and threshold 511 holds rays at 256. Every other probe run
       checks a carry-in of 0.
     - Passes. ``A`` is 9 bits through the lane, ray-state word and
       pixel. The B0 run is not a sign-off run, because it forces a net
       inside the design.
   * - 3
     - New view and opacity ramp written between tiles T and T+1 while T's
       last brick renders and T+1's first brick is loaded. One shadow set
       cannot serve the stepper's set-up ahead and the lanes' last samples
       of T at once.
     - Case ``view_change`` in run ``tiles``. Both tiles stream without a
       pause. Every write of tile 1 is performed once its first brick has
       been accepted, and each must be answered before the third beat of
       tile 1's second brick is accepted, which waits for tile 0's last
       brick to release its buffer. Both tiles are checked against the
       model. A probe measures the gap at the tile change.
     - Passes. The shadow set loads at ``tile_start``, once the lanes are
       empty, which leaves 31 cycles without an issue at the tile change.
   * - 4
     - Rays 10, 11 and 12 are open in brick n, only ray 12 crosses into
       brick n+1, and both lanes are busy. If a ray were marked only at
       issue, both lanes could start from the same old state of ray 12.
     - Case ``crossing`` in run ``terminate``, checked against the model.
       The scoreboard keeps one mark a ray, so case ``crossing_groups`` in
       the same run repeats the hazard in four tiles for five rays each
       (rows 3, 7, 12 and 14), all still in flight when the next brick is
       taken. A probe checks in every run that no ray is set up again
       before the previous segment's write-back reaches memory, and that a
       segment stays on one lane from its first sample to its write-back.
       It also requires set-up to wait for ray 12's own write-back in
       ``crossing`` and for each of the 20 rays in ``crossing_groups``.
     - Passes in all 11 probe runs. Set-up waits 386 cycles for ray 12's
       own write-back in ``crossing`` and waits for all 20 rays in
       ``crossing_groups``. Without the mark of ray 197 the run fails on
       that ray's pixel in tile 2.
   * - 5
     - Resetting one domain alone with the request toggle at 1 repeats the
       held request, loses an accepted one without a response, or makes a
       false request.
     - Run ``registers``, at the ports: ``rst_n`` alone after a write, made
       with the toggle at each level in turn (the register reads its reset
       value), ``rst_n`` two cycles after a write is accepted, between the
       toggle change and the ``clk`` edge that would act on it
       (``SLVERR``), and ``axil_rst_n`` alone (the register keeps its value
       and the next accesses are answered in step). The
       toggle's level follows from the responses since the last reset, and
       the monitor fails any response without a request. A probe checks in
       every run that the ``clk`` domain performs only requests that were
       issued.
     - Passes. The ``resets`` runs covered the first two by sweep, but
       not with the toggle known to be 1. A false read after
       ``axil_rst_n`` changes nothing at the ports, so only the probe can
       see it. A zero-delay simulation cannot show a reset that reaches
       the other domain's registers at different times: ``make
       reset-crossing`` skews each reset's effect on the crossing nets by
       0.2 to 0.3 ns, and failed on the hand-off as first built (run
       record "Reset crossings of the AXI-Lite hand-off").
   * - 6
     - A rate taken from the first issue of the first brick counts a brick
       whose fill came before the window, so a design that loses 146
       cycles a brick still reports 1.70.
     - The workload has seven bricks. ``PERF_SAMPLES`` and ``PERF_CYCLES``
       are read as the first beat of each brick is accepted, and the figure
       is taken between the reads at bricks 4 and 7, three brick periods
       with their fills. A probe checks both counters in every cycle
       against the issues.
     - Passes with 1.7646 (2,175 cycles a brick), where the counters give
       1.7956. The probe figure from the first issue of brick 2 to that of
       brick 7 is 1.7648. With lane B held off 292 more cycles after each
       fill, 145 cycles a brick, the figure is 1.6536 and fails, while the
       counters give 1.6958.

Changes to the plan in the specification
----------------------------------------

Three points of the specification differ from the plan as reviewed. Each
was worked through against the cases above.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Change
     - Reason and case worked
     - Test or run
   * - Set-up reads the whole ray state ahead of issue and queues it with
       the segment, in place of a separate prefetch.
     - The state is needed in cycle 9 of the segment's first sample, and
       segments can be one sample long, so a prefetch timed to the
       pipeline would need a port slot in every cycle. Read at set-up,
       it arrives long before, and the scoreboard keeps it current.
     - Cases ``random`` and ``oblique``; the workload's throughput.
   * - A lane that continues the ray it has just finished does not keep
       its accumulators. The ray's next segment waits for its write-back.
     - Correctness rests on the scoreboard alone. The cost is about 15
       cycles a brick while a single ray is open, which only matters when
       nearly every ray has terminated.
     - Case ``late_rays``.
   * - The final states of the last brick are written back like every
       other, and a drain reads all 256 slots in ray order for the pixel
       stream.
     - Pixels then leave in ray order, including rays that got no segment
       in the last brick, and the drain re-initialises each slot, which
       the pixel-pending bit protects.
     - Case ``tiles`` with the pixel stream held off.

Review of the carry-select recurrence
-------------------------------------

B0's sign-off timed the rounding carry at -0.862 ns at ss, because A0's
synthesis took the tied carry-in as an early input and put it at the start
of the termination compare's deepest chain. The recurrence was then formed
for both carry values and selected by the carry in ``carry_select``. The
change was reviewed against the requirements and the specification's
sections on the recurrence and revision B0 alone. After the review the
select of a sample that is not counted moved into ``carry_select`` as
well, to take a gate off every recurrence path (see A0 timing below).

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Point
     - Finding
     - Action
   * - Function
     - An exhaustive simulation of the new lines over ``A`` 0 to 256,
       ``w`` 0 to 255, ``OPACITY_THRESHOLD`` 0 to 511 and both carry values
       (67,371,008 cases) matched ``A' = A + w + c`` and
       ``A' >= OPACITY_THRESHOLD`` in every case. The 10-bit margins keep
       a true sign bit, and the rounded sum wraps only where ``w`` is 0.
     - None.
   * - Metal-only B0
     - B0's patch still applies, ``p[7]`` is an existing kept net, and the
       tie cell stays without a load.
     - None.
   * - Kept hierarchy
     - The select stays the last gate only while synthesis keeps the
       module, which the flow's hierarchy setting gave alone.
     - ``carry_select`` carries ``keep_hierarchy``.
   * - A0 timing
     - Every recurrence path now ends in the select. The trial mapping put
       a 0.6 ns ``mux2_1`` there at ss, and ``w`` drives two adders and
       two compares.
     - The flow's synthesis mapped the carry's select to two ``nand2``
       gates (0.24 ns on lane A's path at placement), followed by three
       gates of the count's select (0.89 ns). Both selects now form one
       module, which synthesis maps to two or three gates a bit. The 1.0 ns
       requirement is checked on the final database (``make recurrence``).
   * - Test
     - A0's tie holds the select at 0, so the rounded adder and compare
       are not observable in A0. Their mutants survive A0's bench and
       their stuck-at faults are not testable by scan.
     - B0's function sign-off and the probe run ``b0_rounding`` exercise
       them. The scan gap stays, as it did for the earlier margin select.
   * - Rounded half in A0's timing
     - B0's carry trial on A0's placed database (``make b0-carry-trial``)
       timed the carry path with 3.1 ns to spare, but lane A's recurrence
       fell from 0.669 to -0.037 ns against the clock: A0's tie is a
       constant to the timer, so the rounded adder and compare were never
       timed or repaired in A0, and the three-operand rounded sum had
       mapped to a ripple chain.
     - The rounded sum is one adder with its carry-in in the low bit. The
       timing repairs of the clock-tree, route and routed stages run a
       second time with the carry-in at 1, and the recurrence check and
       each stage's report give both halves.
   * - Specification
     - The recurrence section still named an adder with carry-in.
     - Rewritten, and ``carry_select`` added to the module table.
