source flow/setup.tcl
source flow/names.tcl
source flow/routed.tcl
source flow/route_alone.tcl
source flow/cell_record.tcl

# Repairs on the routed database, on the extracted routes of the route
# stage: diodes for the nets over the antenna ratio on their detailed
# routes, then buffers and larger cells for the nets over the slew and
# capacitance limits. Cells present before the stage are locked while the
# new and resized ones are legalised, and only the nets of new, resized or
# moved cells, and the nets whose wires cross them on met1 or below, are
# routed again (route_alone); every other net keeps its wire.
#
# The route stage's own repair_design on global-route parasitics left 1,108
# pins over the 0.75 ns limit at ss after detailed routing: the detailed
# routes of long nets in the central channel run three to four times their
# bounding box. Here the repair sees the extracted routes.
#
# An experiment, not in the flow: its route left 600 violations, most of
# them shorts with SRAM obstructions (runs/repair_stage.rst).
read_db $build/rehang.odb
puts "[plain_clock_names] names without backslashes"
set ::clock_tree_built 1
read_sdc $sdc_file
parasitics_setup
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_parasitics $build/route

report_electrical "routed"

# cells before the stage: master, place and orientation
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getOrigin] [$inst getOrient]]
}
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}
# cells present before the stage with their own cell are locked; new and
# resized cells are left free to be legalised, and so are the tie cells,
# whose padding the legaliser honours only for cells that it may move (five
# tie cells had a new diode or resized cell beside them on the first try)
proc lock_existing {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"
            && [$inst getMaster] eq [lindex [dict get $::before $name] 0]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Antennas: diodes on the detailed routes. The incremental global route
# under repair_antennas stopped with GRT-0183 (heap underflow) on the clock
# nets' non-default rules in the eco stage, so every net loses its rule for
# this stage; the held nets keep their wires as routed, and sign-off holds
# every net to the LEF's spacing.
set antenna_before [check_antennas -report_file $build/repair_antenna_first.rpt]
puts "$antenna_before nets over the antenna ratio on the routed database"
set ruled 0
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr ruled
    }
}
puts "non-default rules taken off $ruled nets for the repair"
set locked [lock_existing]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
if {$antenna_before > 0} {
    repair_antennas sky130_fd_sc_hd__diode_2 -iterations 1 -ratio_margin 10
}
foreach inst $locked { $inst setPlacementStatus PLACED }

# Slew and capacitance with a margin, on the extracted routes
repair_design -slew_margin 20 -cap_margin 20

# Kept cells (port buffers, spares) get their own cell back
set restored 0
foreach inst $kept {
    set master [lindex [dict get $before [$inst getName]] 0]
    if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
        incr restored
    }
    $inst setDoNotTouch 1
}
puts "$restored kept cells given their own cell back"

# A resized cell that finds no room among the locked ones (DPL-0036; ten
# flops in dense rows on the first try) gets its own cell and place back.
for {set try 1} {1} {incr try} {
    set locked [lock_existing]
    set failed [catch {tee -variable ::placement_log detailed_placement} message]
    foreach inst $locked { $inst setPlacementStatus PLACED }
    if {!$failed} break
    set names [regexp -all -inline {DPL-0035\]\s+(\S+)} $::placement_log]
    if {![string match *DPL-0036* $message] || ![llength $names] || $try == 3} { error $message }
    foreach {match name} $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL" || ![dict exists $before $name]} { error "$message: $name is no resized cell" }
        lassign [dict get $before $name] master x y orient
        $inst swapMaster $master
        $inst setOrient $orient
        $inst setOrigin $x $y
    }
    puts "placement try $try: [expr {[llength $names] / 2}] resized cells found no room and got their own cell back"
}
check_placement -verbose

# changed cells: new, resized or moved
set changed {}
set counts [dict create new 0 resized 0 moved 0]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        lappend changed $inst
        dict incr counts new
        continue
    }
    lassign [dict get $before $name] master x y orient
    if {[$inst getMaster] ne $master} {
        lappend changed $inst
        dict incr counts resized
    } elseif {[list {*}[$inst getOrigin] [$inst getOrient]] ne [list $x $y $orient]} {
        lappend changed $inst
        dict incr counts moved
    }
}
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} { error "the repair removed cell $name" }
}
puts "cells changed: [dict get $counts new] new, [dict get $counts resized] resized, [dict get $counts moved] moved"
if {![llength $changed]} { error "the repair changed no cell" }

set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set own [dict size $touched]
set crossing 0
foreach net [nets_over $changed] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] $net
    incr crossing
}
puts "[dict size $touched] nets to route: $own of the changed cells and $crossing that cross them"
# REPAIR_FREE_WINDOWS (an experiment, unset in the flow): windows in um,
# x0 y0 x1 y1 each, whose nets on met2 or below are routed again too, since
# held wires there left the router no room (runs/repair_stage.rst)
if {[info exists ::env(REPAIR_FREE_WINDOWS)]} {
    set freed 0
    foreach {x0 y0 x1 y1} $::env(REPAIR_FREE_WINDOWS) {
        foreach net [nets_in_window [list $x0 $y0 $x1 $y1]] {
            if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
            dict set touched [$net getName] $net
            incr freed
        }
    }
    puts "$freed more nets in the windows $::env(REPAIR_FREE_WINDOWS), [dict size $touched] to route"
}
# The nets to route get their guides from a global route of the nets
# without wires. The incremental global route gave new guides only to nets
# whose pins changed: on the first try 3,641 nets that only cross a changed
# cell were left without wires, and with a pin of each taken off and put
# back 2,539 still had no guides.
# With the route stage's adjustments (0.25, 0.20, 0.10, 0.10) the global
# route of every net here kept 138 overflow after 50 iterations and 8 guides
# of 2 nets in the SRAMs, since the diodes and larger cells add pins; with
# these it kept 28 and none in the SRAMs (runs/repair_stage.rst).
set_global_routing_layer_adjustment met1 0.20
set_global_routing_layer_adjustment met2 0.15
set_global_routing_layer_adjustment met3 0.05
set_global_routing_layer_adjustment met4 0.05
# About 9,000 nets are routed here, against a few for the clock pin moves:
# with 8 passes they were still at 8,104 violations after the fifth
# (35,439 after the first), falling each pass, so the router gets its
# whole schedule of passes.
# REPAIR_PROBE=1 stops here and writes the database, with the nets to
# route listed and their wires taken off, for flow/repair_grt_probe.tcl
if {[info exists ::env(REPAIR_PROBE)] && $::env(REPAIR_PROBE)} {
    foreach net [dict values $touched] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    set file [open $build/touched.txt w]
    puts $file [join [dict keys $touched] "\n"]
    close $file
    write_db $build/prep.odb
    return
}
set ::route_alone_passes 64
set ::route_alone_report_step 2
set violations [route_alone $touched $build/repair_drc.rpt 1 1]
puts "[check_antennas -report_file $build/repair_antenna.rpt] nets over the antenna ratio after the repair"

# fill and supply connections, so that FINAL_STAGE=repair can be signed off
fill_and_connect

save_stage repair
write_def $build/repair.def
# Violations left are saved with the database for the reroute experiment
# (flow/repair_reroute.tcl); the stage is not in the flow.
puts "$violations routing violations left (see $build/repair_drc.rpt)"
