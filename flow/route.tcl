source flow/setup.tcl
source flow/routed.tcl
source flow/kept_cells.tcl

read_db $build/cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
recurrence_margin
parasitics_setup
routing_layers
set_dont_use $dont_use_cells

# met1 and met2 keep most of their tracks for global routes. With 0.45 and
# 0.35 the global router was still in congestion iterations after 100 on
# the clock-tree database. The macros' pin edges lie on the gcell grid (see
# the floorplan), which removed the overflow that these values had left at
# the SRAM pins. On the netlist of the synchronized AXI-Lite hand-off,
# met2 at 0.20 and met3 and met4 at 0.10 left 20 gcells over in the strip
# east of the south-east ray-state SRAM, where the pixel unit's nets turn
# to the east pins. With met2 at 0.15 and the upper layers at 0.05 the
# first route passed, but after the repairs below the incremental route
# stopped with GRT-0232 (61 over in a new route of every net: that strip
# and bank[2]'s north pins). met1 at 0.20, met2 at 0.10 and no adjustment
# on met3 and met4 route the repaired netlist without overflow, at 46% of
# met1 and met2 and under 33% above. met1 at 0.30 leaves the detailed
# router fewer met1 shorts in the stepper's window (about a tenth fewer
# violations after its first two passes). At 0.40 the incremental route
# turned off the clock nets' non-default rules, and at 0.50 the first
# route overflowed.
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00
pin_access
global_route -congestion_iterations 50 -congestion_report_file $build/route_congestion.rpt -verbose

# Repair on global-route parasitics. The slew and capacitance repair sees
# the slow corner's own wire values, which the extraction at ss confirms
# better than the platform's (runs/slew_estimates.rst). The setup repair
# sees the platform's: with the slow corner's values it resized 1,320
# cells against 447 and the incremental global route then stopped with
# GRT-0232 beside the south-east SRAM. The port and SRAM buffers stay, so
# no buffer is removed.
with_kept_cells_released {
    slow_corner_rc
    estimate_parasitics -global_routing
    repair_design
    parasitics_setup
    estimate_parasitics -global_routing
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
    with_rounding_carry {
        repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -skip_buffer_removal
    }
}
repair_hold 0.08
global_route -start_incremental
legalisation_padding
detailed_placement
global_route -end_incremental -congestion_report_file $build/route_congestion_repair.rpt

# The incremental route takes some repaired nets round whole macros: on
# V3's routes nine nets of 3.9 to 22 times their pins' half perimeter
# reached 2 to 9.7 ns at ss (runs/slew_estimates.rst). A second slew
# repair on the new global routes found 92 such violations, but the
# incremental route of its 120 buffers then stopped with GRT-0232, so the
# violators of the final global routes are only reported, before detailed
# routing (route_electrical_grt.rpt).

check_placement -verbose

# Antennas are repaired on the global routes by jumpers to the layer above,
# which move no cell. With diodes as well (ratio margin 30), 3,068 diodes
# went in for 706 nets and the incremental global route then stalled in
# congestion for 25 minutes, so the nets that jumpers leave are repaired
# with diodes in the eco stage.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10 -jumper_only
check_placement -verbose

slow_corner_rc
estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators > $build/route_electrical_grt.rpt
parasitics_setup
estimate_parasitics -global_routing
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
set report $build/route_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
report_clock_skew -digits 3 >> $report
report_recurrence $report

# Detailed routing stops after pass 32. On the RTL with the synchronizer
# wrapper the router's count fell to 4 at pass 32 and stayed there through
# pass 41; from pass 42 on it alternated guide-tile passes with
# stubborn-tile passes of 15 to 45 minutes on one or two threads (pass 43:
# 4 to 1 in 33 minutes), and pass 41 already ended 2 h 35 min after pass 0
# began (runs/reset_crossings.rst, section Fifth start of the route stage). The violations
# left are routed again in the rehang stage with the nets of the cells
# around them.
detailed_route -output_drc $build/route_drc.rpt -output_maze $build/route_maze.log -droute_end_iter 33 -verbose 1
check_antennas -report_file $build/route_antenna.rpt

# Fill follows in the eco stage, so that a failure there keeps these routes.
save_stage route
write_def $build/route.def
write_verilog $build/route.v
