Reset crossings of the AXI-Lite hand-off
========================================

A reset of one domain alone reached registers of the other domain
without a synchronizer. ``rst_n`` cleared ``core_active``, the
acknowledge toggle and data and ``interrupt`` at once, and each
``axil_clk`` register that read them saw the fall at a time of its own;
the readies were cleared through ``core_active`` between ``axil_clk``
edges. ``axil_rst_n`` cleared the request toggle, the request fields and
``axil_active``, which the ``clk`` domain reads. A zero-delay simulation
hides both, because there every register sees the clear at the same
instant. A third fault showed at the ports: a request held behind a
response not yet taken was neither answered nor marked by a ``clk`` reset,
and was performed after the release.

Change
------

The RTL change (commit 9e40d72) keeps every register that the other
domain reads free of an asynchronous reset, so it changes only at edges of
its own clock:

- ``axil_interface`` takes ``core_reset_n`` through a two-stage
  synchronizer on ``axil_clk``, whose output ``core_active`` now drives
  the readies (through their D inputs), the issue, the abandon, the
  response code and the request toggle's return to 0.
- The acknowledge toggle passes two ``axil_clk`` registers before it is
  compared, so an acknowledge given after ``rst_n`` falls is seen no
  earlier than the reset and is answered ``SLVERR``.
- The request toggle and fields are loaded only at an acceptance or an
  issue; ``axil_active`` is gone. The ``clk`` domain performs a request
  only while ``core_active`` is high.
- Each channel keeps a flag set while ``core_active`` is low and the
  channel holds a request; a flagged request is answered ``SLVERR`` and
  never issued.

The readies now fall at the third ``axil_clk`` edge after ``rst_n``
falls and rise at the third after the ``clk`` domain's release (two
``axil_clk`` cycles later than before), and every request takes two more
``axil_clk`` cycles. ``rst_n``'s minimum of 8 ``clk`` cycles still covers
the handshake (specification, section Clocks, modes and resets).

Checks
------

``make reset-crossing`` (``tb/reset_crossing_tb.sv``, Icarus) runs five
cases. The first three skew each reset's effect by 0.2 to 0.3 ns on the
crossing nets and terms, and the last two are described under Fall within
a setup time below. With only the first three (commit ab06fd9), the RTL of
60285cc gave::

    FAIL  write under rst_n: expected one B response, SLVERR; seen 2 B response(s), 0 OKAY and 2 SLVERR
    FAIL  read under rst_n: expected one R response, OKAY with 0x00000100 or SLVERR with 0; seen 1 R response(s), the last OKAY with 0x00000000
    FAIL  status under axil_rst_n: expected STATUS bit 2 reads 1 and irq high; seen STATUS 0x00000001 (OKAY), stream_error 0, irq 0
    RESET CROSSING FAIL: 3 of 3 cases

and the current RTL::

    pass  write under rst_n: expected one B response, SLVERR; seen 1 B response(s), 0 OKAY and 1 SLVERR
    pass  read under rst_n: expected one R response, OKAY with 0x00000100 or SLVERR with 0; seen 1 R response(s), the last OKAY with 0x00000100
    pass  status under axil_rst_n: expected STATUS bit 2 reads 1 and irq high; seen STATUS 0x00000005 (OKAY), stream_error 1, irq 1
    RESET CROSSING PASS: 3 cases

With the skews taken out, the old RTL passes all three, so the skews are
what the cases test. The lanes are idle stand-ins there, because Icarus
reads neither ``bank_reader`` nor ``sample_lane``.

The testbench (commit ab8b07c) models the readies edge by edge around
each reset, checks at the ports that they change only at ``axil_clk``
edges while ``axil_rst_n`` is high, and demands ``SLVERR`` with read data
0 for the requests that the interface gives it. The held-request case
(``bready`` or ``rready`` low, the second request accepted 8 ``clk`` edges
before ``rst_n`` or at the first, second or third ``axil_clk`` edge after
it) is in the ``resets`` test. On the RTL of 60285cc every changed check
and all eight directed cases fail (the second write is answered ``OKAY``
and ``ORIGIN_X`` reads 0x22222).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``signoff run --only bench,coverage,mutants``
     - bench 14 of 14, coverage and mutants pass
   * - ``make internal-checks``
     - 11 runs pass
   * - ``make four-state`` on the new synthesis
     - passes
   * - ``make reset-crossing``
     - passes, 5 cases (fails 5 of 5 on 60285cc)

Six mutants survive, as in earlier runs: five are explained in
:doc:`bench_and_mutants`, and the sixth (``carry_select``'s ``held[6]``
stuck at 1) was a gap in the cases, which case ``low_threshold`` has since
closed (:doc:`bench_and_mutants`, section Opacity held behind a
termination).

Weaknesses found:

- The bench accepts either response for a request issued before the
  ``rst_n`` fall and performed after it, since it cannot see when the
  ``clk`` domain performs.
- The bench moves resets at ``clk`` negedges, so it never gives a fall
  within a setup time of an ``axil_clk`` edge. Only ``make
  reset-crossing`` runs that case, at RTL and with the limits given under
  Fall within a setup time.
- The request probe no longer flags a request performed after
  ``axil_rst_n`` alone, which the interface allows.

The bench's read model also took a write presented in the same cycle as a
read to be performed first, which the interface does not promise when the
read is accepted before the write's second half, and no run reached that
case. The model now orders a read and a write by their acceptance. The
``registers`` test reads a register between the two halves of a write,
while a write offered with the read waits behind an earlier one, and
while a write response is left untaken. It also checks that a write and a
read offered together from idle are accepted at one edge and that the
read returns the written value. The record "Read order on the AXI-Lite
port" gives the cases and the scratch RTL on which they fail.

Fall within a setup time
------------------------

When ``rst_n`` falls within a setup time of an ``axil_clk`` edge,
``core_seen_stage1`` can miss the fall at that edge, and the readies then
fall at the fourth edge instead of the third (Weser-VR interface, section
Resets). Two cases of ``make reset-crossing`` (commit b41c5d7) assert
``rst_n`` 0.1 ns before an ``axil_clk`` edge while the port is given
back-to-back writes of ``ORIGIN_X`` and reads of ``PIXEL_U_X``, which is
set to 0x1234 first. In the first case the ``clk`` domain's reset reaches
the first stage 0.3 ns after the fall, so the stage misses it. In the
second it arrives at once and is caught. ``acknowledge_toggle`` and
``acknowledge_data`` reach ``axil_interface`` 0.2 ns after the fall in
both. Each case runs 12 times with the fall 0 to 11 edges after the
stream starts, so that a write and a read are accepted at every edge from
the first after the fall up to the one at which the readies fall. A
request still presented at that edge is accepted after the release. The
testbench fails a case when:

- a ready is high from the fourth edge after the fall (missed) or the
  third (caught) until ``rst_n`` rises, or before that edge differs from
  whether its channel holds a request,
- a handshake output changes between ``axil_clk`` edges,
- a request gets no response or two, or a response comes with no request,
- a response given after the fall is other than ``SLVERR`` with read
  data 0, unless the ``clk`` domain performed the request before the fall
  (then ``OKAY`` with 0x1234 is allowed too),
- after the release the ``clk`` domain performs a request accepted before
  it, or ``ORIGIN_X`` reads other than the last write accepted after the
  release (0 if none).

A probe on ``perform`` in ``register_file`` counts the requests performed
while ``rst_n`` is high. The check runs in about 3 s. On the current RTL
both cases pass::

    pass  rst_n fall missed at the first edge: expected readies low from edge 4, one response a request, SLVERR with 0 unless performed before the fall; seen 12 runs, 36 writes and 30 reads (writes taken at edges 1 2 3 4 and reads at 1 2 3 4 after the fall), 42 OKAY and 24 SLVERR, 0 error(s)
    pass  rst_n fall caught at the first edge: expected readies low from edge 3, one response a request, SLVERR with 0 unless performed before the fall; seen 12 runs, 34 writes and 29 reads (writes taken at edges 1 2 3 and reads at 1 2 3 after the fall), 39 OKAY and 24 SLVERR, 0 error(s)
    RESET CROSSING PASS: 5 cases

On bad inputs (the RTL of 60285cc, and copies of the current RTL with one
change each, kept in the build folder) the two cases give:

.. list-table::
   :header-rows: 1

   * - RTL
     - Missed
     - Caught
     - First errors
   * - 60285cc
     - FAIL, 34 errors
     - FAIL, 36 errors
     - readies cleared between edges (0.2 ns after the edge when
       missed, with the fall when caught)
   * - one-stage synchronizer (``core_active`` samples ``core_reset_n``)
     - FAIL, 12 errors
     - FAIL, 12 errors
     - readies low from the third edge (missed) and the second (caught)
   * - readies' D inputs from ``core_reset_n`` instead of ``core_active``
     - FAIL, 9 errors
     - FAIL, 7 errors
     - readies low from the second or third edge (missed) and the first
       or second (caught)
   * - three-stage synchronizer
     - FAIL, 6 errors
     - FAIL, 3 errors
     - a ready high at the fourth edge (missed) or third (caught), and
       requests not performed before the fall answered ``OKAY``
   * - acknowledge compared after one register (``acknowledge_seen[0]``)
     - FAIL, 4 errors
     - passes
     - requests not performed before the fall answered ``OKAY`` at the
       third edge

The first three cases pass on all four copies, and the last copy passes
the caught case too, so only a missed fall shows it. Two lines from the
runs::

    error: missed, offset 2: a handshake output changed 0.200 ns after an axil_clk edge (awready 0 wready 0 arready 0 bvalid 1 rvalid 0)
    error: missed, offset 1: write 0 taken at edge 1 before the fall, not performed before the fall, answered at edge 3 after the fall with OKAY and 0x00000000

The script was also seen to fail without ``iverilog``, without
``PDK_ROOT``, with a missing RTL folder or file, and with a stand-in
``vvp`` that printed nothing, the old three-case summary, four pass lines,
an ``error:`` line or exited with status 3.

These cases leave some things unchecked. The first stage's outcome is set
by holding ``core_reset_n`` past the edge or not, and no unknown or late
resolution of the stage is simulated. The fall is placed 0.1 ns before
the edge only. ``bready`` and ``rready`` stay high, so a fall within a
setup time with a response not yet taken is not run. The readies' rise
after the release is not checked here. On the current RTL the hold of
``acknowledge_toggle`` and ``acknowledge_data`` changes nothing, because
they change only at ``clk`` edges between ``axil_clk`` edges. The RTL was
not changed, so the bench, coverage and mutants were not run again.

Layout from synthesis
---------------------

The changed RTL was laid out with ``make gds NUM_CORES=12`` (stages up
to the clock tree) and ``NUM_CORES=13`` (route stage) in the working
checkout, from an empty build folder. Synthesis gave 59,567 cells
(2.65 mm2 with the macros; 59,733 at the RTL freeze), and a second
synthesis at 8 threads wrote the same netlist byte for byte. The
floorplan kept the frozen outline (starting utilization 45.94%, aspect
2.138, standard cells 521,759 um2 with scan).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Lane A / lane B recurrence against ``clk`` (ns), carry-in 0
     - Carry-in 1
   * - place
     - -0.267 (TNS -0.716)
     - +0.114
     - 1.205 / 0.833
     - 0.835 / 0.427
   * - cts
     - +0.206
     - +0.101
     - 1.326 / 1.306
     - 1.196 / 1.147

The route stage's first global route then ended with 20 overflow
(GRT-0116) in the strip east of the south-east ray-state SRAM, where the
pixel unit's nets turn to the east pins::

    met2            294647        148533           50.41%             0 /  1 /  2
    met3            248640         97902           39.38%             2 /  1 / 14
    met4            156752         33090           21.11%             1 /  1 /  4
    Total           998201        417071           41.78%             3 /  3 / 20

Global routes of the clock-tree database with ``-allow_congestion`` and
three sets of layer adjustments (met1 to met4) read the cause as met2's
vertical capacity in that strip:

.. list-table::
   :header-rows: 1

   * - Adjustments
     - Iterations
     - Overflow
   * - 0.25, 0.20, 0.10, 0.10 (the flow's)
     - 50
     - 20
   * - 0.25, 0.20, 0.05, 0.05
     - 50
     - 42
   * - 0.25, 0.15, 0.05, 0.05
     - 50
     - 0

With the last (commit 05956be) the first global route passed, but after
the route stage's repairs (476 buffers in 716 nets, 645 cells resized)
the incremental global route turned off the non-default rules of
``clk``, ``clknet_0_axil_clk`` and ``delaynet_3_clk`` and stopped with
GRT-0232 after 35 minutes. New global routes of every net of that failed
database (30 to 50 iterations) gave:

.. list-table::
   :header-rows: 1

   * - Adjustments
     - Overflow
     - Where
   * - 0.25, 0.15, 0.05, 0.05
     - 61
     - the same strip (capacity 13 to 18, one over), and single nets at
       bank[2]'s north pins (``bank_read1_data[19]``, ``[21]``), where
       the gcells next to the macro have no vertical capacity
   * - 0.25, 0.10, 0.05, 0.05
     - 40
     -
   * - 0.20, 0.10, 0, 0
     - 0
     - 46% of met1 and met2, 33% of met3, 15% of met4

The route stage now sets the last (commit 77653d0) and was started again
from the clock-tree database at 13 threads. Its first global route ended
without overflow (35.5% usage), and so did the incremental route after
the repairs, which turned off no non-default rule. On the global routes
after the repairs, setup is -0.842 ns against the recurrence bound of
11.4 ns, lane B's recurrence 0.258 ns against ``clk`` (lane A 0.747 ns;
with the carry-in at 1, 0.057 and 0.615 ns), hold +0.082 ns, and
``route_electrical_grt.rpt`` lists slew violations with the worst at
``axil/wire12823/A`` (2.06 ns), a wire of the north strip. Detailed
routing ran with these router violations after each pass:

.. list-table::
   :header-rows: 1

   * - Pass
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - Violations
     - 69,724
     - 50,051
     - 47,671
     - 17,702
     - 9,403
     - 6,631
     - 5,640
     - 4,636
     - 4,057

The third routed run had 62,686 after its first pass and none after 36
(:doc:`third_routed_run`). That run of the route stage was stopped in
pass 10.

Second start of the route stage
-------------------------------

``make gds NUM_CORES=13`` at commit 7efd411 ran the route stage again
from the clock-tree database. Its global routes, repairs and the first ten
passes gave exactly the figures above. The later passes were:

.. list-table::
   :header-rows: 1

   * - Pass
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
   * - Violations
     - 3,154
     - 1,910
     - 1,535
     - 1,325
     - 1,177
     - 1,169
   * - Elapsed (min)
     - 29
     - 33
     - 33
     - 24
     - 22
     - 14

Each late pass kept one to two cores busy (pass 11: 44 min of CPU time in
33 min), so a few slow router workers set its length. After pass 12, 684
of the 1,325 violations were met1 shorts and 321 met1 spacings. Pass 14
removed 8 violations. The run was stopped in pass 15, so no route
database exists yet.

A scratch copy of the same stage at 8 threads wrote the router's
violations after every pass from the first (``-drc_report_iter_step 1``).
Its passes 0 to 3 gave the same counts as the 13-thread run, and it was
stopped in pass 4. The reports after passes 1 and 2 end at about 20,100
markers, fewer than the passes counted, so only the report after pass 3
is whole. Of its 15,523 markers:

.. list-table::
   :header-rows: 1

   * - Markers
     - Count
   * - on met1 (shorts 8,186, spacings 4,157)
     - 12,349
   * - with y from 450 to 800 um (the central channel)
     - 14,605
   * - naming a stepper net or cell
     - 7,615
   * - in x 1,400 to 1,600 um, y 500 to 800 um
     - 5,765

In the cut reports after passes 1 and 2, 2,578 and 3,152 markers lay in
that window.

The router clears the channel elsewhere faster than the stepper's window
(``ray_stepper``, 17,095 cells of the synthesized 59,567), where the
markers gather. This is the window that earlier records call
dense (:doc:`clock_detours`), now with the stepper's placement of this
synthesis. Cell area alone does not single it out: in 20 um bins of the
clock-tree database the window holds a mean of 0.638 of its area in
standard cells (max 0.995), the stepper's other window at x 900 to
1,100 um 0.656 (max 1.135), and windows of the lanes at x 400 to 600 um
and 1,900 to 2,100 um 0.545 and 0.608.

Two changes were judged on scratch copies before the next start:

- met1's adjustment at 0.30 in place of 0.20 (the rest as the route stage
  sets them): the first global route passed with 37.9% usage and no
  overflow, the incremental route after the repairs too, setup on the
  global routes -0.684 ns against the bound (TNS -4.813 ns), hold
  +0.079 ns, and the first two detailed passes left 64,497 and 44,575
  violations against 69,724 and 50,051. Later passes were not reached.
- routability-driven global placement at density 0.65: it stopped at a
  weighted congestion of 1.143 with 22% of artificial inflation, not
  reaching its target, and detailed placement then failed (DPL-0036) on
  registers of the pixel unit and the ray-state unit, as density 0.55 did
  in :doc:`third_routed_run`.
- one site of padding on the right of every stepper cell at the
  placement stage's detailed placement only: the cells moved by about
  one site (total displacement 206,129 to 214,447 um), and the window's
  cell density (mean 0.585, max 0.863 to 0.873 at placement) and the
  placement timing stayed as they were, so padding there alone does not
  spread the window. Set before global placement as well, the same
  padding left the global placer's iterations exactly as before (HPWL
  and overflow at each iteration), and the window's density again at
  mean 0.585 and max 0.873, so the global placer does not see padding
  given per instance.

The next start of the route stage needs the stepper's window spread at
global placement (the global placer's own padding, which applies to every
cell, or a lower density in that window alone), judged by the markers in
that window after the first passes. The rehang,
repair, final and GDS stages, the B0 ECO on the new A0 and both sign-offs
have not run on this RTL. Nothing in this record has been judged by
``signoff`` beyond the function groups.

Issue at the edge where axil_rst_n is asserted
----------------------------------------------

Once ``axil_rst_n`` no longer cleared the request registers, they still
loaded at an issue from registers that it did clear at once: the held
flags, the held addresses, ``pending`` and the response valids that
``start`` read. When ``axil_rst_n`` fell just before an ``axil_clk`` edge,
each of those clears reached the request registers at a time of its own,
so the edge could load a request that was never held. Case ``issue under
axil_rst_n`` of ``make reset-crossing`` (commit ea3848d) shows it: a
write of ``DEPTH_DECAY`` (word 0x1b) is accepted with its data at one
edge, ``axil_rst_n`` falls 0.1 ns before the next, and the clears of the
two held flags and of ``write_address`` bits 5 to 1 are held back
0.3 ns while bit 0 clears at once. The case looks 1 ps after the
assertion for the nets that the reset changed and skews only those. On
the RTL of ac70aba::

    FAIL  issue under axil_rst_n: expected OPACITY_THRESHOLD reads 0x00000100 and DEPTH_DECAY 0x00000011 or 0x0000005a, both OKAY; seen OPACITY_THRESHOLD 0x0000005a (OKAY), DEPTH_DECAY 0x00000011 (OKAY), skewed write_address_held, write_data_held, write_address[5:1]
    RESET CROSSING FAIL: 1 of 6 cases

With zero skew (the forces left out of a scratch copy of the testbench)
all six cases pass on that RTL and ``DEPTH_DECAY`` keeps 0x11.

The mend (commits 0e49269 and 9dc2699) gives the hand-off registers a
second two-stage synchronizer on ``axil_clk``, ``axil_active``, fed by
the domain's own reset. The held flags, ``pending``, the channel flags
and ``read_first`` are cleared at the edge after ``axil_active`` falls,
the issue needs ``axil_active``, and ``start`` reads copies of the
response valids that are cleared the same way. The readies, the response
valids and the response registers at the port still clear at once. An
acceptance at the edge of the assertion races the readies' clear, so the
held addresses and write data now follow the port while their channel
holds nothing, and only the channel's held flag (one register) decides
whether the request was taken. The first form of the mend accepted by
twins of the readies that ``axil_active`` cleared. The bench's test
``resets`` failed it: a write offered at the edge where ``axil_rst_n``
was asserted was performed although the port never accepted it (offsets
0 and 1 of its sweep, ``ORIGIN_Y`` read 0x114de and 0xa8063 where
0x19f71 was kept). The twins were taken out again.

On the RTL of 9dc2699 all six cases pass, the new one without a force
(``no net skewed``, ``DEPTH_DECAY`` 0x5A and ``OPACITY_THRESHOLD``
0x100). The readies now rise at the fifth ``axil_clk`` edge after
``axil_rst_n`` rises, two edges later than before, and the bench takes
that edge from the interface (section Resets). ``axil_rst_n``'s minimum
of 4 ``axil_clk`` cycles still covers the hand-off, which clears within
four edges of the assertion (specification, section Clocks, modes and
resets).

The same pattern was looked for in the ``clk`` domain. A read performed
at the ``clk`` edge where ``rst_n`` is asserted can load
``acknowledge_data`` with some bits cleared. The acknowledge reaches
``acknowledge_seen[1]`` no earlier than the reset reaches
``core_active``, so that read is answered ``SLVERR`` with data 0, and the
register is loaded again before any ``OKAY`` read. ``interrupt`` is one
bit formed by AND and OR of cleared registers, so it takes either its old
value or 0. The pixel unit's data registers have no reset and can load a
mix, but ``m_axis_pixel_tvalid`` is cleared with them. None of these was
changed, and none has a test of its own.

The request probe of ``make internal-checks`` counted an issue only while
``axil_reset_n`` was high. With the mend a held request can be issued at
the edges after the assertion, before ``axil_active`` falls, so runs
``resets`` seeds 1 and 2 failed (``the clk domain performs a read of word
9 that was never issued``) in a CI run of 537a07d. The probe now counts
every issue while ``core_reset_n`` is high, and all 11 runs pass.

Weaknesses of the case and the mend:

- The request probe no longer tells an issue before the assertion of
  ``axil_rst_n`` from one after it, so it would not flag an issue after
  ``axil_active`` has fallen.

- The hand-off takes the port's inputs as meeting setup and hold at every
  ``axil_clk`` edge. A master whose own reset changes ``awaddr`` or
  ``wdata`` within a setup time of the edge of the assertion could still
  leave a held request with mixed bits.
- A channel's held flag that goes metastable at that edge has one
  ``axil_clk`` cycle to settle before an issue can read it.
- The case writes the cleared value back into registers that
  ``always_ff`` blocks own, which Icarus accepts and a stricter
  simulator may refuse.

Third start of the route stage
------------------------------

Two more changes were judged before the flow was started again on the
synthesis of 9dc2699:

- met1's adjustment at 0.40 and 0.50 (met2 0.10, none above) on the
  clock-tree database of 7efd411 (scratch copies at 6 threads). At 0.40
  the first global route ended without overflow at 40.1% usage, but the
  incremental route after the repairs turned off the non-default rules of
  ``clk`` and ``clknet_0_axil_clk``, as the route that stopped with
  GRT-0232 had done, and the copy was stopped there. At 0.50 the first
  route ended with 46 gcells over (23 on met3, 19 on met4). The route
  stage now sets met1 at 0.30 (commit 0df00c1), the value whose first
  detailed passes had left about a tenth fewer violations.
- one site of padding on each side of every cell at global placement
  (``-pad_left 1 -pad_right 1``, scratch worktree on the new synthesis).
  The global placer's wire length rose by 11% (HPWL 2.184e9 against
  1.966e9) and its worst slack fell to -1.748 ns (against +0.063 ns), and
  detailed placement then failed (DPL-0036) on 88 registers of the pixel
  unit and the ray-state unit. All of them lay in x 2,591 to 2,740 um and
  y 1,196 to 1,289 um, the strip between the north-east ray-state macro
  (top edge at 1,258 um) and the core's north edge, next to the east
  pins. Routability-driven placement and a density of 0.55 had failed on
  the same kind of registers, so any spreading at global placement first
  needs room for the pixel unit's registers in that corner. The padding
  did not go into the flow.

``make gds NUM_CORES=13`` then ran from synthesis on the RTL of 9dc2699
with the flow of 0df00c1 (met1 at 0.30). The first global route ended
without overflow at 37.1% usage. The repairs inserted 630 buffers in 903
nets, resized 806 cells for slew and 954 for setup and put in 2 hold
buffers, and the incremental route passed. On the global routes setup is
-0.547 ns against the recurrence bound (TNS -2.299 ns) and hold
+0.102 ns. The detailed router's violations after each pass:

.. list-table::
   :header-rows: 1

   * - Passes
     - Violations
   * - 0 to 5
     - 62,987, 42,858, 39,985, 14,487, 6,825, 4,663
   * - 6 to 11
     - 3,189, 2,205, 1,715, 1,195, 439, 424
   * - 12 to 17
     - 378, 344, 317, 282, 211, 211
   * - 18 to 23
     - 173, 160, 153, 145, 142, 142
   * - 24 to 26
     - 140, 140, 133

Every pass up to 11 left fewer violations than the second start's same
pass (1,715 against 4,057 after pass 8). From pass 12 each pass took about
ten minutes on one or two cores and removed a few violations, as in the
second start. The run was still in pass 27 when this record was written,
so no route database exists yet.

A copy of the same stage in a worktree (same synthesis, same thread
count, so its passes matched the first run's exactly) stopped the router
after pass 12 and routed the nets named in the violations again in new
sessions (``route_alone_retry``, each net with the guides of a new global
route and of its wire, every other net held):

.. list-table::
   :header-rows: 1

   * - Session
     - Nets routed
     - Violations after
   * - route stage, 13 passes
     - all
     - 378
   * - try 1
     - 145
     - 119
   * - try 2
     - 98
     - 104
   * - try 3
     - 74
     - 87

It failed after the third try, 2 h after its start. 84 of the 87
violations lie in x 1,400 to 1,550 um and y 550 to 800 um. The change did
not go into the flow.

The router's violations after pass 12 (378: 231 met1 shorts, 99 met1
spacings, 47 on met2) lie in the same window, and 615 of the about 700
net names in them are the stepper's. A count of the clock-tree database's
cells in 150 x 200 um and 200 x 200 um boxes sets the window apart by its
registers and pins, not by its cell area:

.. list-table::
   :header-rows: 1

   * - Box (um)
     - Cells
     - Cell area
     - Signal pins a cell
     - Most frequent cells
   * - x 1,400 to 1,550, y 550 to 750 (stepper)
     - 2,135
     - 0.665
     - 3.63
     - buf 349, nand2 327, inv 271, sdfrbp 265, nor2 261
   * - x 900 to 1,100, y 550 to 750 (stepper)
     - 3,287
     - 0.676
     - 3.30
     - nand2 1,180, inv 344, buf 285, nor2 270, sdfrbp 196
   * - x 400 to 600, y 550 to 750 (lane)
     - 3,904
     - 0.572
     - 3.26
     - nand2 1,684, nand3 975, inv 426, nor2 238, buf 143
   * - x 1,900 to 2,100, y 550 to 750 (lane)
     - 3,678
     - 0.628
     - 3.11
     - nand2 1,207, buf 534, inv 473, nor2 368, nand3 318

The window holds 265 scan flops with reset (``sdfrbp``, seven signal pins
each, with clock, reset and scan nets) in a third of the others' area, and
its violations name clock nets with the tree's non-default rule. The next
start needs those registers spread at global placement without crowding
the pixel unit's registers in the north-east corner, judged by the
markers in that window after the first passes. A partial placement
blockage (``create_blockage -region {1350 500 1600 800} -max_density
50``, scratch copy of the place stage on the synthesis of 9dc2699) was
seen by the global placer (32,106 dummy instances against 3,599), whose
worst slack stayed at +0.056 ns (against +0.063 ns), but detailed
placement then failed (DPL-0036) on 40 registers of the pixel and
ray-state units. Every change that spread cells at global placement so
far (padding, routability, density 0.55 and this blockage) has failed the
same way, so the corner strip above the north-east ray-state macro comes
first. No layout of this RTL
has reached the rehang stage, so the B0 ECO and both sign-offs have not
run on it.

Synchronizer wrapper
--------------------

The two synchronizers of the hand-off (``core_active`` and
``axil_active``) were ``always_ff`` pairs written inline in
``axil_interface``. Commit bdbf3ff puts each behind an instance of
``synchronizer``, a two-stage module without reset in its own file, and
adds it to the specification's unit table. Its first stage keeps the name
``stage1``, so the chain stitching still finds both: in the scan chains of
the next layout ``axil/core_reset_seen/stage1`` and
``axil/axil_reset_seen/stage1`` lie inside chain 7 and no chain ends on a
first stage. The acknowledge toggle's two ``axil_clk`` registers stay
inline, because ``clk`` and ``axil_clk`` are timed together and those
registers are a timed delay matched to ``core_active``, not a
synchronizer.

The behaviour does not change, so no simulation could fail before the
change. After it, on bdbf3ff: bench 14 of 14, coverage 99.765% of lines
and 99.41% of branches, mutants 27 of 30 (19 of 20 in control, the same
survivors as in :doc:`bench_and_mutants`), B0's bench 15 of 15 with
coverage and mutants passing, ``make reset-crossing`` 6 of 6,
``make four-state`` and ``make internal-checks`` (11 runs) pass.
Synthesis gives 59,541 cells. The scan flush needs a final database and
has not run on this RTL.

Fourth start of the route stage
-------------------------------

The stepper's window was spread at legalisation only, by padding, since
every spreading at global placement had broken the legalisation of the
pixel unit's registers at the north-east corner.

``make gds NUM_CORES=12`` from synthesis at commit 70625a9 padded every
reset flop (``dfrtp`` before scan, ``sdfrbp`` after) by one site on each
side. Legalisation moved HPWL by 12% (8.6% on 9dc2699's run), and after
the clock-tree stage setup was +0.050 ns against the recurrence bound
and hold +0.120 ns. The first global route then failed (GRT-0116) with 50
overflowing gcells at 40.81% usage. 47 of them lay at x 2,690 to
2,754 um, in the strips east of the two ray-state macros, where the
pixel and ray-state units' padded registers had been pushed, and three
in the north strip at x 1,200 to 1,300 um.

Commit 4c18c83 pads only the stepper's 913 reset flops. A scratch run of
place to route with that flow on the synthesis of bdbf3ff (6 threads to
the clock tree, the route stage at 8) gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Other
   * - placement
     - -0.555 (bound, lane B), TNS -0.996
     - +0.119
     - legalisation HPWL +9%
   * - clock tree
     - -0.091 (bound, lane B), TNS -0.091
     - +0.120
     - lane B 1.009 ns against ``clk``
   * - global route, after repairs
     - -0.226 (bound), TNS -0.655
     - +0.086
     - no overflow, 36.80% usage

A second copy of the route stage at 6 threads gave the same counts pass
for pass up to pass 9, when it was stopped. The detailed router's
violations after each pass, against the third start (same flow without
the padding, RTL of 9dc2699):

.. list-table::
   :header-rows: 1

   * - Pass
     - Fourth start (4c18c83, bdbf3ff)
     - Third start (0df00c1, 9dc2699)
   * - 0
     - 63,383
     - 62,987
   * - 1
     - 42,239
     - 42,858
   * - 2
     - 40,208
     - 39,985
   * - 3
     - 16,107
     - 14,487
   * - 4
     - 6,182
     - 6,825
   * - 5
     - 3,812
     - 4,663
   * - 6
     - 2,674
     - 3,189
   * - 7
     - 2,230
     - 2,205
   * - 8
     - 1,908
     - 1,715
   * - 9
     - 1,366
     - 1,195
   * - 10
     - 856
     - 439
   * - 11
     - 509
     - 424
   * - 12
     - 399
     - 378
   * - 13
     - 286
     - 344
   * - 14
     - 267
     - 317
   * - 15
     - 165
     - 282
   * - 16
     - 158
     - 211
   * - 17
     - 158
     - 211
   * - 18
     - 102
     - 173
   * - 19
     - 74
     - 160
   * - 20
     - 64
     - 153
   * - 21
     - 64
     - 145
   * - 22
     - 33
     - 142
   * - 23
     - 32
     - 142
   * - 24
     - 28
     - 140
   * - 25
     - 28
     - 140
   * - 26
     - 28
     - 133
   * - 27
     - 14
     - 121
   * - 28
     - 14
     - not reached
   * - 29
     - 11
     - not reached
   * - 30
     - 11
     - not reached
   * - 31
     - 11
     - not reached
   * - 32
     - 4
     - not reached
   * - 33
     - 4
     - not reached
   * - 34
     - 4
     - not reached
   * - 35
     - 4
     - not reached
   * - 36
     - 4
     - not reached
   * - 37
     - 4
     - not reached
   * - 38
     - 4
     - not reached
   * - 39
     - 4
     - not reached
   * - 40
     - 4
     - not reached
   * - 41
     - 4
     - not reached

Up to pass 12 the counts ran close to the third start's; from pass 13 on
they fell below them. The count reached 4 at pass 32 and was still 4
after pass 41, the last count read. How the run ended was not read: its
scratch folder did not survive the session, so neither its route database
nor its violation report exists now.

A scratch placement with soft blockages over both east strips (x 2,722
to 2,754 um beside each ray-state macro) and the partial blockage at 50%
over the stepper's window stopped in the placement stage's
``repair_design`` with RSZ-3006 (no buffer can go before the kept port
buffer ``output12358``), so it was not judged further.

Fifth start of the route stage
------------------------------

``make cts NUM_CORES=6`` and then ``make route NUM_CORES=8`` from
synthesis, on the RTL of bdbf3ff with the flow of 4c18c83 (the route
stage unchanged since), in a build folder that started empty. Synthesis
gave 59,541 cells, and every figure up to the first detailed-routing
passes equalled the scratch run's of the section before: placement
setup -0.555 ns against the recurrence bound (TNS -0.996 ns), hold
+0.119 ns, legalisation HPWL +9% with 913 stepper reset flops padded;
clock tree -0.091 ns and +0.120 ns; first global route without overflow
at 36.80%, and after the repairs -0.226 ns (TNS -0.655 ns) and hold
+0.086 ns on global-route parasitics.

.. figure:: place_stepper_padding.png

   Placement database of this run (``make picture``): cell density in
   black around the ten SRAMs.

The detailed router's violations after each pass equalled the scratch
run's up to pass 41, the last one that run had shown (4 from pass 32 on).
Passes 0 to 19 took 2.5 to 12 minutes each (from pass 5 on with one or
two of the 8 threads busy most of the time, pass 11 for example 11 min of
processor time in 7 min 53 s) and passes 20 to 41 mostly under 4 minutes, so
pass 41 ended 2 h 35 min after pass 0 began. From pass
42 the router alternates its guide-tile passes (seconds) with
stubborn-tile passes of 15 minutes and more on the one region left: pass
43 took the count from 4 to 1 in 33 minutes, and pass 46 kept it at 1 in
15 minutes. Pass 53, a stubborn-tile pass, was still at 90% with 1 violation after
42 minutes when the run was stopped (1 h 39 min after pass 41 ended), so
that the work could be recorded in the time left: with passes 54 to 63
still to run it could not have ended in that time. No route database was
written, and the last violation was not located (the router writes its
report at the end).

Commit e099a17 ends the route stage's detailed routing after pass 32
(``-droute_end_iter 33``), where both runs had 4 violations, and the
rehang stage routes again the nets named in the violations left together
with every signal net of the cells within 1 um of each violation and the
nets whose li1, mcon or met1 wires cross those cells. Neither has run on
a routed database yet.

Sixth start of the route stage
------------------------------

``make cts NUM_CORES=6`` and then ``make gds NUM_CORES=8`` from
synthesis at commit 7030f16 (RTL of bdbf3ff), in a build folder that
started empty. Every figure up to pass 32 of the detailed router equalled
the fifth start's: clock tree -0.091 ns against the recurrence bound and
hold +0.120 ns, first global route without overflow (36.80%), after the
repairs -0.226 ns (TNS -0.655 ns) and hold +0.086 ns on global-route
parasitics, and the same counts of violations after each pass. The
router stopped after pass 32 with 4 violations, 2 h 42 min after it
began, and the route stage wrote its database (cts database at 08:42,
route database at 11:41): 2,838,446 um of wire and 529,750 vias, and 465
nets (605 pins) over the antenna ratio in ``check_antennas``. The four
violations are met1 shorts in the stepper's window:

- ``stepper/open_rays[53]`` with ``clknet_leaf_393_clk_regs`` at
  (1537.05, 672.62) um,
- ``stepper/_05412_`` with ``stepper/net7287`` at (1535.18, 689.29) um,
- ``stepper/_05602_`` with ``stepper/_05612_``, twice at (1499.2 to
  1499.5, 697.44) um.

The first of them lies in a gap of two sites between the o221ai_1
``stepper/_26686_`` (its C1 on ``open_rays[53]``) and the scan flop
``stepper/open_rays[51]`` (its CLK on that leaf), in a row of four
o221ai_1 cells that share ``stepper/net7518`` and ``stepper/net8355``
(a query of the route database's cells around that point).

The rehang stage stopped before it routed anything: the router's report writes its boxes
as ``(x0, y0) - (x1, y1)``, without the spaces inside the brackets that
``route_alone_report_cells`` expected, and it stopped on "0 boxes for 4
violations" rather than go on without the cells near them. Commit
3de69da reads both forms (a scratch Tcl run on the report found the four
boxes). The rehang stage then moved the clock pins of two port registers
(``ray_states/read_capture[43]`` from a leaf at 4.796 ns to one at
4.071 ns, ``registers/acknowledge_data[2]`` from 4.657 to 4.274 ns,
against a mean of 4.191 ns over 315 port registers at ss), kept lane B's
``load_start`` on its leaf (1.125 ns on the route stage's extracted
routes, 1.116 ns on the other leaf), found 8 cells within 1 um of the
four violations and 38 nets at them, and took 7 of 18 detour candidates
(the longest ``net10990``, 2,549 um of wire for 322 um of guides). The
49 nets routed with all others held had 726 violations after the first
pass and 28 after 20 passes, and the three tries in sessions of their
own left 23 and then 13, so the stage failed after its third try, 25
minutes after it began.

With six tries (a scratch change of ``route_alone_tries``, not kept) the
same first three tries gave 28, 23 and 13, and tries four to six 21, 21
and 14, all of them met1 and met2 shorts and spacings in the stepper's
window (x from 1,522 to 1,543 um, y from 667 to 707 um), so the stage
failed again after 42 minutes. The count does not converge by more
tries: each try routes only the nets named in the last one's violations
among their held neighbours, and those neighbours' wires in that window
leave it no room.

A scratch run on the route database that routed again the seven nets
named in the route stage's four violations alone, with guides from their
own wires and the same 20 passes, still had 4 violations (5 at one pass).
A plain ``detailed_route`` on the route database in a scratch session
stopped in its first pass with DRT-1231 (no access point on the
``RESET_B`` pins of ``stepper/issue_position[11]`` and
``registers/parameter_register[11].shadow_value[1]``), on the route
stage's database as written, where no net had been changed since.

So no layout of this RTL has got past the rehang stage. The cells at
the shorts stand in a window where the route stage's router left 4
violations after pass 32 and each reroute among held neighbours leaves
more; the next step is there, not in the router's settings: room at the
four points (a site more between the cells named above, set before the
route stage's legalisation, or the window's nets routed again together
with every net that has wire within it).


Room at the violations, and stages that end with violations left
-----------------------------------------------------------------

``make signoff`` from a clean checkout of 39a9eee stopped at the rehang
stage ("13 routing violations left after 3 tries"), so neither revision
got a sign-off. Three flow changes answer that (commits c8e8a4c,
3bb956a and b52e489):

- Room at each violation (``flow/room.tcl``). The rehang stage, and each
  retry of the rehang and repair stages, first opens a gap of six sites
  in the row of every violation in its report: the cells on either side
  are pushed along the row into free sites, a chain of cells moving
  together, only cells within 10 um of the violation, and fixed,
  dont_touch, clock-tree, clock-gate and tie cells (with the site kept
  free beside a tie cell) and macros stay; a gap opened is kept for the
  violations after it. The moved cells' nets and the nets whose li1,
  mcon or met1 wires cross them are routed again with the others, with
  pin access computed afresh. The rehang stage thus moves cells, which
  it did not before; B0's metal-only ECO does not use these stages.
- A stage whose third try still leaves violations writes its database
  with them and copies its violation report to
  ``<stage>_violations_left.rpt``, so that the later stages, the GDS and
  both sign-offs run; sign-off's routing check fails on every short or
  open left, and the count goes to the pending list. Before, the stage
  stopped with an error and no database.
- With pin access computed afresh, the router can stop with DRT-1231 on
  a pin that no net touched (a plain ``detailed_route`` on the sixth
  start's route database did, on two ``RESET_B`` pins); ``route_alone``
  then routes the nets of that cell too. In the rehang stage, whose nets
  take the guides that it chose from its global routes, such a net now
  takes guides from its own wire; before, the stage stopped on a net
  without given guides.

What was run of them:

- On this start's placement database (a scratch Tcl session, not the
  route database, whose legalisation places the cells differently), with
  a report holding the four boxes of the sixth start's violations: gaps
  of 3, 0 and 0 sites opened to 6 (2 and 1, 2 and 4, 3 and 3 sites
  pushed on the left and right; 8 cells moved in all, 22 nets of theirs),
  the fourth box lying in the third's gap; ``check_placement`` passed,
  and a second call on the moved placement moved nothing.
- On a small routed block, OpenROAD-flow-scripts' ``gcd`` example on
  sky130hd routed in a scratch folder (not this design): the push moved
  3 cells by one site (no more room within reach in that dense block),
  the 13 nets were routed among 491 held ones with fresh pin access and
  ended with 0 violations after 8 passes; the retry session (push, then
  the named nets routed again) ended with 0 and wrote the stage's
  database, fill and antenna report; and a call of the last try wrote
  the database and the violations-left report. With given guides for 6
  of 11 nets and the other 5 taking guides from their own wires, the
  route with fresh pin access ended with 0 violations. DRT-1231 did not
  occur in these probes, so the path that adds a cell's nets after it
  has not run.

Neither has run on this design's routes. So it is not known yet whether
the pushes clear the stepper window's shorts, nor whether the repair
stages and the B0 ECO run through on a database that still holds
violations (B0's last routing step, ``eco/b0_clean.tcl``, already writes
its database with any violations left and prints their count).

Seventh start of the route stage
--------------------------------

``make cts NUM_CORES=6`` and then ``make route NUM_CORES=8`` from
synthesis at commit c8e8a4c (RTL of bdbf3ff, route stage unchanged since
e099a17), in a build folder that started empty, on a machine slower than
the earlier starts'. Every figure read equalled the sixth start's: clock
tree -0.091 ns against the recurrence bound (TNS -0.091 ns) and hold
+0.120 ns; first global route without overflow at 36.80%; after the
repairs -0.226 ns against the bound and hold +0.086 ns on global-route
parasitics; and the detailed router's violations after each pass, as in
the fourth start's table above, through pass 14.

Passes 0 to 3 took 19.6, 18.6, 18.0 and 22.1 minutes and passes 4 to
14 from 5.0 to 17.9 minutes each (passes 8 to 14 with 1.2 to 3.1
threads' worth of processor time on average), so pass 14 ended 3 h 18
min after pass 0 began, where the fifth start had ended pass 41 in 2 h
35 min. With 18 passes still to run at that pace the route database
could not be written in the time left, so the run was stopped after pass
14 (267 violations, as in the table). The rehang stage's pushes, the
repair stages, the GDS and both sign-offs have not run on this RTL.


Eighth start of the route stage
-------------------------------

``make signoff NUM_CORES=8`` at commit 310863c (RTL of bdbf3ff), in the
build folder of the seventh start, whose stages up to the clock-tree
database had the same input hashes and were not run again; B0's
synthesis ran beside it (``make b0-synth``, 3 threads). It is not a run
from a clean checkout. The machine was of the seventh start's kind.

Route stage (05:03 to 11:10). Global route without overflow, the
repairs, and the detailed router's violations after each pass equal to
the sixth start's (63,383 after pass 0, 267 after pass 14, 4 after
passes 32 and 33). Detailed routing took 5 h 35 min (22 h 05 min of
processor time at 8 threads): 19 min for pass 0, and 12 to 23 min a pass
from pass 8 to 14, at 1.7 to 3 threads' worth of processor time. The
route stage wrote its database with 2,838,446 um of wire, 529,750 vias,
465 nets over the antenna ratio in ``check_antennas`` and the same four
met1 shorts as the sixth start, at (1537.05, 672.62), (1535.18,
689.29) and twice at (1499.2 to 1499.5, 697.44) um.

Rehang stage (from 11:11). It moved the same two port registers' clock
pins as the sixth start and kept lane B's ``load_start`` on its leaf.
``room_at_violations`` then opened a gap of 6 sites at each violation:

- (1537.12, 672.69): a gap of 2 sites opened to 6 (3 sites pushed on the
  left, 1 on the right), 3 cells moved;
- (1535.25, 689.36): a gap of 0 sites opened to 6 (2 and 4), 4 cells
  moved;
- (1499.37, 697.51): a gap of 0 sites opened to 6 (3 and 3), 2 cells
  moved; the fourth violation lies in that gap.

So 9 cells moved and 2 more stood near the violations; 42 nets of the
changed cells and crossing them, 48 nets in all with the detour
candidates, went to the route with fresh pin access. That route had 829
violations after its first pass, 71 after pass 10, 41 after passes 14
and 15 and 21 after pass 16 (where the sixth start's route without
pushes had 726 after the first pass and 28 after 20). This record was
written at about 11:40, during that route: the rehang stage had written no
database, and the repair stages, ``final``, ``gds``, B0's ECO and both
sign-offs had not run on this RTL. ``make signoff`` goes on from the
rehang stage in a build folder that keeps this start's route database.
