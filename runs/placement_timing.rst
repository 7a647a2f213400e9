Placement timing
================

The last run placed the netlist with both test inputs left free during
repair (flow/place.tcl). The run before it held ``scan_mode`` by case
analysis, and the one before that ``scan_en`` too, so repair never buffered
those nets::

    registers/parameter_register[0].shadow_gate/gate/SCE    0.75    1.23   -0.48 (VIOLATED)
    core_reset/_4_/A                                        0.75    0.90   -0.15 (VIOLATED)

The port drives every clock gate and scan flop on ``scan_en``, and the reset
bypass muxes beside the north pins on ``scan_mode``, from the south edge. With
both free, three slew misses of at most 0.02 ns remain in ``pixels``.

.. list-table::
   :header-rows: 1

   * - Run
     - Test inputs in repair
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Slew misses
   * - first
     - both held
     - -0.378
     - -1.485
     - 0.070
     - 50 clock gates and others
   * - second
     - ``scan_mode`` held
     - -0.412
     - -1.739
     - 0.068
     - 9, reset bypass and ``scan_mode``
   * - last
     - both free
     - -0.376
     - -1.215
     - 0.064
     - 3, at most 0.02 ns

The figures are within the -0.63 ns allowed at placement. The outline was
2,744.36 x 1,283.84 um (die 2,764.60 x 1,305.60 um), 45.84% starting
utilization with 7,893 scan flops, aspect ratio 2.138. ``make
check-floorplan`` and ``signoff run --early`` (lock, placement, exceptions,
constrained, sdc) passed on the placed database.

Worst paths
-----------

The failing endpoints at ss_100C_1v60 were::

    sample_path[0].sampler/accumulator[0]$_DFFE_PP_/D   11.20   11.57   -0.38 (VIOLATED)
    sample_path[0].sampler/terminate_valid$_DFF_PN0_/D  11.84   12.13   -0.29 (VIOLATED)
    s_axil_arready (output)                             13.62   13.82   -0.19 (VIOLATED)
    s_axil_wready (output)                              13.62   13.80   -0.18 (VIOLATED)
    s_axil_awready (output)                             13.62   13.80   -0.18 (VIOLATED)

The first two are the opacity recurrence of lane A. It starts at
``valid[8]``, which selects between the incoming state and the accumulator,
passes ``u_product`` (about 4 ns of NAND gates for the 9x8 product) and the
9-bit adder, and ends at an enable scan flop whose setup time is 0.93 ns::

    0.736    0.736 ^ sample_path[0].sampler/valid[8]$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrbp_2)
    0.151    2.681 ^ sample_path[0].sampler/u_product/_1096_/Y (sky130_fd_sc_hd__nand2_1)
    0.896    7.510 v sample_path[0].sampler/_8102_/X (sky130_fd_sc_hd__maj3_1)
             11.571   data arrival time
   -0.932   11.193   library setup time
             -0.378   slack (VIOLATED)

Lane B's recurrence has 0.29 ns of slack. The specification asks for 1.0 ns
on this path in A0, so both lanes miss that margin by 0.7 to 1.4 ns. The
difference between the lanes comes from placement (lane A's select net is
buffered twice), not from the logic.

The AXI4-Lite ready outputs are driven through two gates from
``registers/core_active``, a ``clk`` register, so they have 1.1 ns between
the ``clk`` edge at 12.5 ns and the 11 ns budget of the ``axil_clk`` port.
Registering the ready outputs on ``axil_clk`` in ``axil_interface`` would
remove these paths.

Hold was met at ff_n40C_1v95 with 0.064 ns on the voxel stream inputs, which
have a zero minimum input delay and ideal clocks.

Not checked
-----------

Clock trees, global routing, overflow, DRC and extracted parasitics are not
run yet. The scan chains are not stitched, so shift-mode paths other than
the scan enable are not timed. Lane A's address registers beside ``addr1``
are placed only where a register serves one bank (19 of them), because
synthesis merges the others across banks.
