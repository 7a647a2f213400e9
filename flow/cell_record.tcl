# procs shared by the experiments on the routed database

# every cell's master, place and orientation
proc cell_record {} {
    set record [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set record [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $record
}

# stops if a cell was added, removed, moved or resized since the record
proc cell_record_check {before} {
    set insts [[ord::get_db_block] getInsts]
    foreach inst $insts {
        set name [$inst getName]
        set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} { error "cell $name was added, moved or resized" }
    }
    if {[llength $insts] != [dict size $before]} { error "cells were removed" }
}

# slew, capacitance and slack in the flow's timing
proc report_electrical {when} {
    puts "$when:"
    report_check_types -max_slew -max_capacitance
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}

# signal nets named in a router DRC report, not special
proc report_signal_nets {report} {
    set block [ord::get_db_block]
    set nets [dict create]
    foreach name [route_alone_report_nets $report] {
        set net [$block findNet $name]
        if {$net eq "NULL"} { error "net $name of $report not found" }
        if {[$net isSpecial]} continue
        dict set nets $name $net
    }
    if {![dict size $nets]} { error "$report names no signal net" }
    return $nets
}
