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

# Gate pins over an antenna ratio in a check_antennas report, as
# {instance pin} pairs in the database's names. A pin counts if any of its
# layers is marked VIOLATED; a mark outside a pin stops the stage.
proc antenna_pins {report} {
    set pins {}
    set pin {}
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set pin {}
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> name]} {
            set pin $name
        } elseif {[string match *(VIOLATED)* $line]} {
            if {$pin eq {}} { close $file; error "$report: a violation outside a pin: $line" }
            set slash [string last / $pin]
            set item [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
            if {[lsearch -exact $pins $item] < 0} { lappend pins $item }
        }
    }
    close $file
    return $pins
}

# One diode beside each listed gate pin, on the pin's net. Each goes on the
# nearest free pair of sites, within 6 rows and 60 um of the gate, that no
# cell covers and that no other net's wire crosses on li1, mcon or met1:
# a diode left to the legaliser lands under held wires, whose nets must
# then be routed again too (1,296 such nets for 658 diodes in the first
# try, runs/route_repair.rst). A diode that finds no such place is left
# out and its pin listed; the flow's first run that put those at the gate
# for eco_legalise kept two violations in the stepper's dense window, and
# the router stopped on its second try (DRT-0053). Pins inside a window of
# ::diode_keepout ({x0 y0 x1 y1} in um) get none either. Returns the new
# diodes.
set ::diode_keepout {}
proc insert_diodes {pins prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__diode_2]
    if {$master eq "NULL"} { error "no diode cell" }
    set width [$master getWidth]
    set height [$master getHeight]
    set taken [site_map_cells]
    set wired [site_map_wires]
    set rows [site_rows]
    set diodes {}
    set index 0
    set placed 0
    set ::diodes_left_out {}
    foreach item $pins {
        lassign $item inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "antenna pin $inst_name/$pin_name: no such cell" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "antenna pin $inst_name/$pin_name: no such pin or no net" }
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set kept_out 0
        foreach window $::diode_keepout {
            lassign $window wx0 wy0 wx1 wy1
            set dbu [$block getDbUnitsPerMicron]
            if {[$box xMax] > $wx0 * $dbu && [$box xMin] < $wx1 * $dbu && [$box yMax] > $wy0 * $dbu && [$box yMin] < $wy1 * $dbu} { set kept_out 1 }
        }
        if {$kept_out} {
            lappend ::diodes_left_out "$inst_name/$pin_name"
            continue
        }
        set spot [free_diode_site $rows $taken $wired $net \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $width $height]
        if {$spot eq {}} {
            lappend ::diodes_left_out "$inst_name/$pin_name"
            continue
        }
        while {[$block findInst ${prefix}_$index] ne "NULL"} { incr index }
        set diode [odb::dbInst_create $block $master ${prefix}_$index]
        lassign $spot x y orient
        $diode setOrient $orient
        $diode setLocation $x $y
        site_map_add taken $x $y [expr {$x + $width}] [expr {$y + $height}] $diode
        incr placed
        $diode setPlacementStatus PLACED
        [$diode findITerm DIODE] connect $net
        lappend diodes $diode
    }
    puts "[llength $diodes] diodes on sites free of cells and of other nets' wires; [llength $::diodes_left_out] pins found no such site and have none"
    return $diodes
}

# bins of 10 um: boxes {x0 y0 x1 y1 owner}
set ::site_bin 10000
proc site_map_add {mapvar x0 y0 x1 y1 owner} {
    upvar 1 $mapvar map
    for {set bx [expr {$x0 / $::site_bin}]} {$bx <= $x1 / $::site_bin} {incr bx} {
        for {set by [expr {$y0 / $::site_bin}]} {$by <= $y1 / $::site_bin} {incr by} {
            dict lappend map $bx,$by [list $x0 $y0 $x1 $y1 $owner]
        }
    }
}
proc site_map_hits {map x0 y0 x1 y1 {except {}}} {
    for {set bx [expr {$x0 / $::site_bin}]} {$bx <= $x1 / $::site_bin} {incr bx} {
        for {set by [expr {$y0 / $::site_bin}]} {$by <= $y1 / $::site_bin} {incr by} {
            if {![dict exists $map $bx,$by]} continue
            foreach box [dict get $map $bx,$by] {
                lassign $box a0 b0 a1 b1 owner
                if {$owner eq $except} continue
                if {$x1 > $a0 && $x0 < $a1 && $y1 > $b0 && $y0 < $b1} { return 1 }
            }
        }
    }
    return 0
}
# every cell's box; a tie cell's grows by a site on each side, the
# padding that the legaliser keeps for it
proc site_map_cells {} {
    set map [dict create]
    set site 460
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site : 0}]
        site_map_add map [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax] [$inst getName]
    }
    return $map
}
# every signal wire's shapes on li1, mcon and met1, grown by 0.2 um, with
# their net's name
proc site_map_wires {} {
    set map [dict create]
    set grow 200
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} continue
        set name [$net getName]
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni {li1 mcon met1}} continue
                site_map_add map [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
                    [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] $name
            }
        }
    }
    return $map
}
# rows as {y x_first x_last site_width orient}
proc site_rows {} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
    return $rows
}
# the nearest place for a diode at (x, y) on a row within 6 rows and 60 um
proc free_diode_site {rows taken wired net x y width height} {
    set name [$net getName]
    set candidates {}
    foreach row $rows {
        lassign $row ry rx0 rx1 site orient
        set dy [expr {abs($ry + $height / 2 - $y)}]
        if {$dy > 6 * $height + $height / 2} continue
        set first [expr {max($rx0, $x - 60000)}]
        set first [expr {$rx0 + (($first - $rx0 + $site - 1) / $site) * $site}]
        set last [expr {min($rx1 - $width, $x + 60000)}]
        for {set sx $first} {$sx <= $last} {incr sx $site} {
            lappend candidates [list [expr {abs($sx + $width / 2 - $x) + $dy}] $sx $ry $orient]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate d sx sy orient
        if {[site_map_hits $taken $sx $sy [expr {$sx + $width}] [expr {$sy + $height}]]} continue
        if {[site_map_hits $wired $sx $sy [expr {$sx + $width}] [expr {$sy + $height}] $name]} continue
        return [list $sx $sy $orient]
    }
    return {}
}

# signal nets of two pins or more that have no wire
proc open_nets {} {
    set open {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend open $net }
    }
    return $open
}
