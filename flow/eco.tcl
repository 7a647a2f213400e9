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

# Rows of under 14 um between bank 3 and the ray-state macros got no tap
# cell, and the placer put cells in some of them. Each row without a tap
# gets one at its west end, and legalisation below moves what it covers.
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tapped [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
        }
    }
    if {$covered} continue
    set tap [odb::dbInst_create $block $tap_master short_row_tap_$added]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
}
puts "$added taps added to rows without one"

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

# global_connect passes over dont_touch cells, which left the spares'
# supply pins on no net, so they are released for it
set spares [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $spares { $inst setDoNotTouch 0 }
global_connect
foreach inst $spares { $inst setDoNotTouch 1 }
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
puts "[llength $spares] dont_touch cells connected to the supplies, $unconnected supply pins left on no net"
if {$unconnected > 0} { error "$unconnected supply pins on no net" }

save_stage eco
write_def $build/eco.def
write_verilog $build/eco.v

