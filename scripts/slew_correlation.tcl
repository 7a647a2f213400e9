# Diagnosis, not a check: for every net with a pin over the slew limit at
# ss on a routed database's extracted routes, the wire capacitance that
# the extraction gives against the flow's two estimates (global routes and
# placement), with the net's detailed route length and its pins' box.
# It tells a wire capacitance per length that the estimates take too low
# from routes longer than the estimates assume.
#
#   DATABASE=build/weser_vr/route BUILD=build/weser_vr NUM_CORES=4 \
#     openroad -exit scripts/slew_correlation.tcl
#
# DATABASE is a prefix: $DATABASE.odb and $DATABASE.{slow,fast,typical}.spef.
# Writes $DATABASE.slew_correlation.txt (one line a net) and prints the
# totals. It stops if a report line is not understood or a section is
# missing.
source flow/setup.tcl
source flow/names.tcl
source flow/routed.tcl

set prefix $::env(DATABASE)
read_db $prefix.odb
puts "[plain_clock_names] names without backslashes"
read_sdc $sdc_file
parasitics_setup
routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# pins over the slew limit at ss, from the report's lines
proc slew_violators {file} {
    report_check_types -max_slew -violators -corner slow > $file
    set pins {}
    set in_table 0
    set handle [open $file]
    while {[gets $handle line] >= 0} {
        if {[regexp {^-+$} [string trim $line]]} { set in_table 1; continue }
        if {!$in_table || [string trim $line] eq {}} continue
        if {[regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} [string trim $line] -> pin limit slew slack]} {
            lappend pins [list $pin $slew]
        } elseif {[regexp {^(max|min) (slew|capacitance|fanout)} [string trim $line]] || [regexp {^Pin\s+Limit} [string trim $line]]} {
            set in_table 0
        } else {
            close $handle
            error "$file: line not understood: $line"
        }
    }
    close $handle
    return $pins
}

# wire capacitance of a net at ss in fF
proc wire_cap {net} {
    set cap [$net wire_capacitance [sta::find_scene slow] max]
    if {![string is double -strict $cap]} { error "no wire capacitance for [get_full_name $net]: $cap" }
    return [expr {$cap * 1e15}]
}

# the long sides of the wire's segments, vias left out
proc route_length {dbnet} {
    set wire [$dbnet getWire]
    if {$wire eq "NULL"} { return 0 }
    set length 0
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} continue
            incr length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin])}]
        }
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_box {dbnet} {
    set x0 1e12; set y0 1e12; set x1 -1e12; set y1 -1e12
    foreach iterm [$dbnet getITerms] {
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    foreach bterm [$dbnet getBTerms] {
        set box [$bterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    return [expr {($x1 - $x0 + $y1 - $y0) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

read_parasitics $prefix
set violators [slew_violators $prefix.slew_extracted.rpt]
if {![llength $violators]} { puts "no pin over the slew limit at ss"; exit 0 }
set nets [dict create]
foreach item $violators {
    lassign $item pin slew
    set net [get_nets -of_objects [get_pins $pin]]
    if {$net eq ""} { error "no net on $pin" }
    set name [get_full_name $net]
    if {![dict exists $nets $name] || [dict get $nets $name] < $slew} { dict set nets $name $slew }
}
puts "[llength $violators] pins over the slew limit at ss on [dict size $nets] nets (extracted routes)"
set extracted [dict create]
foreach name [dict keys $nets] { dict set extracted $name [wire_cap [get_nets $name]] }

# the flow's estimate on global routes, with the route stage's layer adjustments
set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
global_route -congestion_iterations 50
estimate_parasitics -global_routing
set grt_pins [slew_violators $prefix.slew_grt.rpt]
set grt [dict create]
foreach name [dict keys $nets] { dict set grt $name [wire_cap [get_nets $name]] }
estimate_parasitics -placement
set place_pins [slew_violators $prefix.slew_place.rpt]
set place [dict create]
foreach name [dict keys $nets] { dict set place $name [wire_cap [get_nets $name]] }

set out [open $prefix.slew_correlation.txt w]
puts $out "# net driver fanout box_um route_um extracted_fF grt_fF placement_fF worst_slew_ns"
set sum_ext 0; set sum_grt 0; set sum_place 0; set sum_route 0; set sum_box 0
foreach name [dict keys $nets] {
    set dbnet [$block findNet $name]
    if {$dbnet eq "NULL"} { set dbnet [$block findNet [string map {[ \\[ ] \\]} $name]] }
    if {$dbnet eq "NULL"} { set dbnet [sta::sta_to_db_net [get_nets $name]] }
    if {$dbnet eq "NULL"} { error "net $name not in the database" }
    set driver ?
    set fanout 0
    foreach iterm [$dbnet getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[[$iterm getInst] getMaster] getName] } else { incr fanout }
    }
    set route [route_length $dbnet]
    set box [pin_box $dbnet]
    set e [dict get $extracted $name]; set g [dict get $grt $name]; set p [dict get $place $name]
    set sum_ext [expr {$sum_ext + $e}]; set sum_grt [expr {$sum_grt + $g}]; set sum_place [expr {$sum_place + $p}]
    set sum_route [expr {$sum_route + $route}]; set sum_box [expr {$sum_box + $box}]
    puts $out [format "%s %s %d %.1f %.1f %.2f %.2f %.2f %.3f" $name [string map {sky130_fd_sc_hd__ {}} $driver] \
        $fanout $box $route $e $g $p [dict get $nets $name]]
}
close $out
puts [format "violating nets: %d; wire capacitance at ss, extracted %.1f pF, global-route estimate %.1f pF (%.2f), placement estimate %.1f pF (%.2f)" \
    [dict size $nets] [expr {$sum_ext / 1000}] [expr {$sum_grt / 1000}] [expr {$sum_grt / $sum_ext}] \
    [expr {$sum_place / 1000}] [expr {$sum_place / $sum_ext}]]
puts [format "detailed route length %.0f um against pin boxes' half perimeter %.0f um (%.2f); extracted %.3f fF/um of route" \
    $sum_route $sum_box [expr {$sum_route / $sum_box}] [expr {$sum_ext / $sum_route}]]
puts "pins over the slew limit at ss: extracted [llength $violators], global-route estimate [llength $grt_pins], placement estimate [llength $place_pins]"
