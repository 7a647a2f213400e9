source flow/setup.tcl

read_db $build/route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
parasitics_setup
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]

# parasitics of the detailed routes from their own session, the same at both corners
read_spef -corner slow $build/route.spef
read_spef -corner fast $build/route.spef

proc report_slack {when} {
    puts "$when:"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
}

report_slack "routed"

# cells as routed, to find the ones that the repair adds, resizes or moves
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

remove_fillers
global_route -start_incremental

# repairs on the extracted routes
repair_design
repair_timing -setup -setup_margin 0.05
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.05
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

# The router keeps the old wires of a net whose pins were moved or
# resized, so those wires are taken out and the nets routed again.
set changed {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
set destroyed 0
dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "[dict size $changed] nets on changed cells, $destroyed wires taken out"
global_route -end_incremental -congestion_report_file $build/eco_congestion.rpt
estimate_parasitics -global_routing
report_slack "after the repair, on global routes of the changed nets"

detailed_route -output_drc $build/eco_drc.rpt -verbose 1
# Diodes inserted on the global routes stalled the incremental global route
# in congestion, so antennas are repaired on the detailed routes. The
# router's incremental pass then dropped the clock nets' non-default rules
# and stopped with GRT-0183 (heap underflow), so the rules are taken off
# first.
if {[check_antennas -report_file $build/eco_antenna_first.rpt] > 0} {
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
    }
    repair_antennas -iterations 1 -ratio_margin 10
    detailed_route -output_drc $build/eco_drc.rpt -verbose 1
}
check_antennas -report_file $build/eco_antenna.rpt

# fill and supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect

save_stage eco
write_def $build/eco.def
write_verilog $build/eco.v

