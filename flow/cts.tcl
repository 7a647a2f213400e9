source flow/setup.tcl

read_db $build/dft.odb
set ::clock_tree_built 0
read_sdc $sdc_file
parasitics_setup
routing_layers
set_dont_use $dont_use_cells

# clock trees of clk and axil_clk
repair_clock_inverters
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
    -repair_clock_nets
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Port budgets follow the built tree, so the SDC is read again with
# propagated clocks before timing repair.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# setup and hold at both corners
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -verbose
repair_timing -hold -hold_margin 0.12 -verbose
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
set report $build/cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_clock_skew -digits 3 >> $report

save_stage cts
