source flow/setup.tcl
source flow/names.tcl
source flow/routed.tcl
source flow/kept_cells.tcl

read_db $build/route.odb
puts "[plain_clock_names] names without backslashes"
set ::clock_tree_built 1
read_sdc $sdc_file
recurrence_margin
parasitics_setup
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# parasitics of the detailed routes at each corner, from their own sessions
read_parasitics $build/route

proc report_slack {when} {
    puts "$when:"
    report_worst_slack -max -digits 3
    report_tns -digits 3
    report_worst_slack -min -digits 3
    report_check_types -max_slew -max_capacitance -max_fanout
}
report_slack "routed"

# cells as routed, to find the ones that the repair adds, resizes or moves
set before [dict create]
set status [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    dict set status [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# Each lane's load_start launches the opacity recurrence into the lane's
# accumulators. The tree put it on another branch than most accumulators,
# 0.38 ns later in the route stage's timing, so it joins their leaf.
set moved_clock_nets {}
foreach lane {0 1} {
    set leaves [dict create]
    set start {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {![string match "sample_path?$lane?.sampler/*" $name]} continue
        if {[string match *sampler/accumulator* $name]} {
            dict incr leaves [[[$inst findITerm CLK] getNet] getName]
        } elseif {[string match *sampler/load_start* $name]} {
            set start $inst
        }
    }
    if {$start eq {} || ![dict size $leaves]} { error "lane $lane: load_start or its accumulators not found" }
    set leaf [$block findNet [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]]
    set clock_pin [$start findITerm CLK]
    set old [$clock_pin getNet]
    if {$old eq $leaf} continue
    $clock_pin disconnect
    $clock_pin connect $leaf
    lappend moved_clock_nets $old $leaf
    puts "lane $lane: [$start getName] moved from [$old getName] to [$leaf getName]"
}

# repairs on the extracted routes; hold with the test inputs free covers
# the shift paths and the scan ports
# port buffers stay, so no buffer is removed
with_kept_cells_released {
    repair_design
    repair_timing -setup -setup_margin 0.05 -skip_buffer_removal
}
repair_hold 0.05

# Only new and resized cells are legalised. The others are locked, so that
# routed neighbours keep their pin access.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} continue
    if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} continue
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {[catch {detailed_placement}]} {
    # a resized cell found no room among locked ones (DPL-0036), so every
    # cell may move
    foreach inst $locked { $inst setPlacementStatus PLACED }
    set locked {}
    detailed_placement
}
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The router keeps the old wires of a net whose pins were moved or resized,
# so those wires are taken out and the nets routed again. The incremental
# global route gets 10 congestion iterations: with the default of 50 it was
# still in them after 20 minutes, disabling the clock nets' rules one by
# one, and the detailed router clears what overflow is left.
proc nets_of {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { lappend nets $net }
    }
    return $nets
}
set changed {}
foreach inst [$block getInsts] {
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    lappend changed $inst
}
set nets [dict create]
foreach inst $changed {
    foreach net [nets_of $inst] { dict set nets [$net getName] $net }
}
proc destroy_wires {nets} {
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}
foreach net $moved_clock_nets { dict set nets [$net getName] $net }
set destroyed [destroy_wires [dict values $nets]]
puts "[llength $changed] cells changed, [dict size $nets] nets on them, $destroyed wires taken out"
global_route -end_incremental -congestion_iterations 10 -allow_congestion -congestion_report_file $build/eco_congestion.rpt
estimate_parasitics -global_routing
report_slack "after the repair, on global routes of the changed nets"

# Detailed routing can stop on a pin of an untouched cell without an access
# point (DRT-1231). The wires of that pin's net and of the cell's other nets
# are then taken out too, and the route runs again.
proc route_changed {drc_report} {
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        if {![catch {tee -variable output "detailed_route -output_drc $drc_report -verbose 1"} message]} {
            return
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![string match *DRT-1231* $message] || ![llength $pins]} { error $message }
        set nets {}
        foreach {match pin} $pins {
            set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} { error "$message on $pin, whose cell was not found" }
            lappend nets {*}[nets_of $inst]
        }
        global_route -start_incremental
        puts "attempt $attempt stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins, [destroy_wires $nets] more wires taken out"
        global_route -end_incremental -congestion_iterations 10 -allow_congestion
    }
    error "detailed route stopped with DRT-1231 after $attempt attempts"
}
route_changed $build/eco_drc.rpt

# Antennas left by the route stage's jumpers, and those that the rerouted
# nets break, are repaired with diodes on the detailed routes. The router's
# incremental pass dropped the clock nets' non-default rules there and
# stopped with GRT-0183 (heap underflow), so the rules are taken off first.
if {[check_antennas -report_file $build/eco_antenna_first.rpt] > 0} {
    set ruled 0
    foreach net [$block getNets] {
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr ruled
        }
    }
    puts "non-default rules taken off $ruled nets"
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 3 -ratio_margin 10
    route_changed $build/eco_drc.rpt
}
set antenna_nets [check_antennas -report_file $build/eco_antenna.rpt]
puts "$antenna_nets nets over the antenna ratio after the eco"

fill_and_connect

save_stage eco
write_def $build/eco.def
write_verilog $build/eco.v
