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
set before [eco_cells]
set kept {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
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
set locked [eco_lock_unchanged $before]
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

# new and resized cells legalised among the locked others; then the nets
# of the changed cells and of the wires that cross them
eco_legalise $before
set changed [eco_changed $before]
if {![llength $changed]} { error "the repair changed no cell" }
set touched [eco_nets $changed]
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
