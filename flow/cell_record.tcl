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

# Cells before a repair: master, origin, orientation and pin connections
# of each, by name
proc eco_cells {} {
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] [list [$inst getMaster] {*}[$inst getOrigin] [$inst getOrient] [eco_pins $inst]]
    }
    return $before
}

# a cell's pins and the nets on them
proc eco_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getId]}]
    }
    return $pins
}

# Cells present before the repair with their own cell are locked; new and
# resized cells are left free to be legalised, and so are the tie cells,
# whose padding the legaliser honours only for cells that it may move (five
# tie cells had a new diode or resized cell beside them in the repair
# stage's first try). Returns the locked cells.
proc eco_lock_unchanged {before} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"
            && [$inst getMaster] eq [lindex [dict get $before $name] 0]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    return $locked
}

# Legalises the new and resized cells among the locked others. A resized
# cell that finds no room (DPL-0036; ten flops in dense rows in the repair
# stage's first try) gets its own cell and place back.
proc eco_legalise {before} {
    set block [ord::get_db_block]
    for {set try 1} {1} {incr try} {
        set locked [eco_lock_unchanged $before]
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
}

# Cells new, resized, moved or rewired (pins swapped) since the record;
# stops if one was removed. A pin swap leaves the cell in place, but its
# nets' wires end on the wrong pins, and the incremental global route takes
# them off: in the timing ECO's first try 75 nets of swapped pins were left
# without wires.
proc eco_changed {before} {
    set block [ord::get_db_block]
    set changed {}
    set counts [dict create new 0 resized 0 moved 0 rewired 0]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            lappend changed $inst
            dict incr counts new
            continue
        }
        lassign [dict get $before $name] master x y orient pins
        if {[$inst getMaster] ne $master} {
            lappend changed $inst
            dict incr counts resized
        } elseif {[list {*}[$inst getOrigin] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend changed $inst
            dict incr counts moved
        } elseif {[eco_pins $inst] ne $pins} {
            lappend changed $inst
            dict incr counts rewired
        }
    }
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} { error "the repair removed cell $name" }
    }
    puts "cells changed: [dict get $counts new] new, [dict get $counts resized] resized, [dict get $counts moved] moved, [dict get $counts rewired] rewired"
    return $changed
}

# The nets to route again: those of the changed cells and those whose
# wires cross them on met1 or below
proc eco_nets {changed} {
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
    return $touched
}
