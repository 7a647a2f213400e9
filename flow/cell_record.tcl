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
    set origins [dict create]
    foreach inst [$block getInsts] { dict set origins [$inst getName] [$inst getOrigin] }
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
    # cells that the legaliser took over 20 um from where the repair put them
    set dbu [$block getDbUnitsPerMicron]
    foreach inst [$block getInsts] {
        if {![dict exists $origins [$inst getName]]} continue
        lassign [dict get $origins [$inst getName]] x0 y0
        lassign [$inst getOrigin] x1 y1
        set moved [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        if {$moved > 20.0} {
            puts [format "legalised %.1f um away: %s (%s) from (%.1f, %.1f)" $moved [$inst getName] [[$inst getMaster] getName] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}]]
        }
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
    # With ::diode_met1_tracks above 0 a new diode may lie under other
    # nets' met1 (insert_diodes), which leaves it room for its via; only
    # their li1 and mcon make those nets route again. In the fourth pass's
    # second run, 92 nets crossed the changed cells, among them
    # ray_busy[227] through the stepper's dense window, whose new route
    # kept six violations there (runs/eco_antennas.rst).
    set cells $changed
    set over {}
    if {$::diode_met1_tracks > 0} {
        set diodes {}
        set cells {}
        foreach inst $changed {
            if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__diode_2"} { lappend diodes $inst } else { lappend cells $inst }
        }
        if {[llength $diodes]} { set over [nets_over $diodes {li1 mcon}] }
    }
    foreach net [concat [nets_over $cells] $over] {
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
    set layer {}
    set ::antenna_pin_layers [dict create]
    set ::antenna_pin_diode [dict create]
    set file [open $report]
    while {[gets $file line] >= 0} {
        if {[regexp {^Net:\s+(\S+)} $line -> name]} {
            set pin {}
        } elseif {[regexp {^\s+Pin:\s+(\S+)\s+\(} $line -> name]} {
            set pin $name
        } elseif {[regexp {^\s+Layer:\s+(\S+)} $line -> layer]} {
        } elseif {[regexp {area ratio:\s+([0-9.]+)} $line -> ratio]} {
        } elseif {[string match *(VIOLATED)* $line]} {
            if {![regexp {Required ratio:\s+([0-9.]+)} $line -> required]} { close $file; error "$report: unparsed violation: $line" }
            if {$pin eq {}} { close $file; error "$report: a violation outside a pin: $line" }
            set slash [string last / $pin]
            set item [list [string range $pin 0 [expr {$slash - 1}]] [string range $pin [expr {$slash + 1}] end]]
            if {[lsearch -exact $pins $item] < 0} { lappend pins $item }
            dict lappend ::antenna_pin_layers $item $layer
            # A gate whose wire already joins diffusion (the required ratio
            # above 400) and is over by more than one diode adds (about
            # 170 for a diode_2 in the kit's rule) is marked as beyond a
            # diode; insert_diodes skips it where ::diode_skip_guarded is set
            set over [expr {$ratio - $required}]
            if {$required <= 400 || $over <= 150} { dict set ::antenna_pin_diode $item 1 }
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
    if {$::diode_met1_tracks > 0} {
        set wired [site_map_wires {li1 mcon}]
        set ::site_met1 [site_map_wires {met1} 0]
    } else {
        set wired [site_map_wires]
    }
    set rows [site_rows]
    set diodes {}
    set index 0
    set placed 0
    set ::diodes_left_out {}
    set ::diodes_along_wire 0
    set ::diodes_beyond 0
    foreach item $pins {
        lassign $item inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "antenna pin $inst_name/$pin_name: no such cell" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "antenna pin $inst_name/$pin_name: no such pin or no net" }
        set net [$iterm getNet]
        set box [$iterm getBBox]
        if {$::diode_skip_guarded && ![dict exists $::antenna_pin_diode $item]} {
            incr ::diodes_beyond
            continue
        }
        # With ::diode_skip_window_nets set, a net whose wire enters a
        # window of ::diode_keepout gets no diode: its whole net is routed
        # again, and in the fourth pass's first run six nets routed again
        # through the stepper's dense window kept met2 shorts and met3
        # spacings there, and the retry stopped with DRT-0218
        # (runs/eco_antennas.rst)
        if {$::diode_skip_window_nets && [net_in_keepout $net]} {
            lappend ::diodes_left_out "$inst_name/$pin_name"
            continue
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set spot {}
        if {![diode_kept_out [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
            set spot [free_diode_site $rows $taken $wired $net $x $y $width $height]
            # a site inside a window is not taken either where nets may
            # cross the diode (::diode_met1_tracks)
            if {$spot ne {} && $::diode_met1_tracks > 0} {
                lassign $spot sx sy
                if {[diode_kept_out $sx $sy [expr {$sx + $width}] [expr {$sy + $height}]]} { set spot {} }
            }
        }
        if {$spot eq {} && $::diode_along_wire && [dict exists $::antenna_pin_layers $item]} {
            set spot [diode_site_along_wire $rows $taken $wired $net $x $y $width $height \
                [dict get $::antenna_pin_layers $item]]
            if {$spot ne {}} { incr ::diodes_along_wire }
        }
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
    puts "[llength $diodes] diodes on sites free of cells and of other nets' wires ($::diodes_along_wire of them under the violating layer's wire, away from the gate); [llength $::diodes_left_out] pins found no such site and have none; $::diodes_beyond pins beyond a diode skipped"
    return $diodes
}

# Windows where the held wires leave no room for a diode and its new
# route: 25 um bins whose signal wires on met1 to met3 fill more than 60%
# of the tracks, on average over the three layers. On the fourth pass's
# database of the first flow with diodes these were 87 bins, 30 of them in
# the stepper's east end, where the repair stage's violations gathered
# (median 55% there against 27% over the block). Returns {x0 y0 x1 y1} in um.
proc dense_windows {{fill 0.6} {bin 25.0}} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pitches {met1 0.34 met2 0.46 met3 0.68}
    set used [dict create]
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "SIGNAL"} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        while {[$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} continue
                set layer [[$shape getTechLayer] getName]
                if {![dict exists $pitches $layer]} continue
                set length [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / double($dbu)}]
                set key [list [expr {int(([$shape xMin] + [$shape xMax]) / 2.0 / $dbu / $bin)}] \
                    [expr {int(([$shape yMin] + [$shape yMax]) / 2.0 / $dbu / $bin)}]]
                if {![dict exists $used $key]} { dict set used $key 0.0 }
                dict set used $key [expr {[dict get $used $key] + $length * [dict get $pitches $layer]}]
            }
        }
    }
    set windows {}
    dict for {key tracks} $used {
        if {$tracks / (3.0 * $bin * $bin) <= $fill} continue
        lassign $key x y
        lappend windows [list [expr {$x * $bin}] [expr {$y * $bin}] [expr {($x + 1) * $bin}] [expr {($y + 1) * $bin}]]
    }
    return $windows
}

if {![info exists ::diode_skip_window_nets]} { set ::diode_skip_window_nets 0 }
# a net with a wire segment or via in a window of ::diode_keepout
proc net_in_keepout {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0 }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[diode_kept_out [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} { return 1 }
        }
    }
    return 0
}
# a box (dbu) that meets a window of ::diode_keepout
proc diode_kept_out {x0 y0 x1 y1} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    foreach window $::diode_keepout {
        lassign $window wx0 wy0 wx1 wy1
        if {$x1 > $wx0 * $dbu && $x0 < $wx1 * $dbu && $y1 > $wy0 * $dbu && $y0 < $wy1 * $dbu} { return 1 }
    }
    return 0
}

# With ::diode_along_wire set, a gate pin that finds no free site near it
# (or lies in a window of ::diode_keepout) takes one under its net's wire on
# a violating layer: points every 20 um along each of those shapes, nearest
# the gate first, each searched within 2 rows and 10 um. The diode guards
# the gate wherever it joins the gate's part of the net below the
# violating layer; route_alone's guides bridge it to the nearest shape of
# the net's wire (route_alone_wire_guides). Which part of the net a shape
# belongs to is not computed, so the check on the new routes decides.
if {![info exists ::diode_along_wire]} { set ::diode_along_wire 0 }
if {![info exists ::diode_skip_guarded]} { set ::diode_skip_guarded 0 }
proc diode_site_along_wire {rows taken wired net x y width height layers} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    set points {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} continue
            set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
            if {$x1 - $x0 >= $y1 - $y0} {
                set cy [expr {($y0 + $y1) / 2}]
                for {set px $x0} {$px <= $x1} {incr px 20000} {
                    lappend points [list [expr {abs($px - $x) + abs($cy - $y)}] $px $cy]
                }
            } else {
                set cx [expr {($x0 + $x1) / 2}]
                for {set py $y0} {$py <= $y1} {incr py 20000} {
                    lappend points [list [expr {abs($cx - $x) + abs($py - $y)}] $cx $py]
                }
            }
        }
    }
    foreach point [lsort -integer -index 0 $points] {
        lassign $point d px py
        set spot [free_diode_site $rows $taken $wired $net $px $py $width $height 2 10000]
        if {$spot eq {}} continue
        lassign $spot sx sy
        if {[diode_kept_out $sx $sy [expr {$sx + $width}] [expr {$sy + $height}]]} continue
        return $spot
    }
    return {}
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
# every signal wire's shapes on li1, mcon and met1 (or the layers given,
# a via by its bottom layer), grown by 0.2 um (or the dbu given), with
# their net's name
proc site_map_wires {{layers {li1 mcon met1}} {grow 200}} {
    set map [dict create]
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
                if {$layer ni $layers} continue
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
# (or the rows and distance given)
proc free_diode_site {rows taken wired net x y width height {row_reach 6} {reach 60000}} {
    set name [$net getName]
    set candidates {}
    foreach row $rows {
        lassign $row ry rx0 rx1 site orient
        set dy [expr {abs($ry + $height / 2 - $y)}]
        if {$dy > $row_reach * $height + $height / 2} continue
        set first [expr {max($rx0, $x - $reach)}]
        set first [expr {$rx0 + (($first - $rx0 + $site - 1) / $site) * $site}]
        set last [expr {min($rx1 - $width, $x + $reach)}]
        for {set sx $first} {$sx <= $last} {incr sx $site} {
            lappend candidates [list [expr {abs($sx + $width / 2 - $x) + $dy}] $sx $ry $orient]
        }
    }
    foreach candidate [lsort -integer -index 0 $candidates] {
        lassign $candidate d sx sy orient
        if {[site_map_hits $taken $sx $sy [expr {$sx + $width}] [expr {$sy + $height}]]} continue
        if {[site_map_hits $wired $sx $sy [expr {$sx + $width}] [expr {$sy + $height}] $name]} continue
        if {$::diode_met1_tracks > 0 && [info exists ::site_met1] && [met1_tracks_free $sx $sy $width $name] < $::diode_met1_tracks} continue
        return [list $sx $sy $orient]
    }
    return {}
}

# With ::diode_met1_tracks above 0, insert_diodes lets other nets' met1
# cross a diode's site (li1 and mcon of other nets still block it) where
# at least that many of the row's six inner met1 tracks (0.51 to 2.21 um
# above the row's edge, pitch 0.34 um) stay free over the diode: room for
# an mcon via onto its li1 pin with the met1 pad's half width (0.145 um)
# and spacing (0.14 um) to the crossing wires (::site_met1, the met1
# shapes and vias of every signal net, not grown).
if {![info exists ::diode_met1_tracks]} { set ::diode_met1_tracks 0 }
proc met1_tracks_free {sx sy width name} {
    set free 0
    for {set track 510} {$track <= 2210} {incr track 340} {
        if {![site_map_hits $::site_met1 [expr {$sx - 140}] [expr {$sy + $track - 285}] \
                [expr {$sx + $width + 140}] [expr {$sy + $track + 285}] $name]} { incr free }
    }
    return $free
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

# A buffer in front of each listed gate over the antenna ratio that a
# diode cannot bring under it: every macro input, and a cell's input that
# antenna_pins marked as beyond a diode where the setup slack at the pin
# is at least $slack ns at the slow corner. The SRAMs' inputs carry a gate
# area of 0.06 um2 in the flow's copy of their LEF, so a few hundred um of
# met3 or met4 on the net put them at ratios of 6,000 to 13,000, beyond
# what diodes can raise the limit to (11,600 at most in the kit's rule,
# about 3,000 with a driver and one diode). A buf_6 (gate area 0.495 um2,
# against 0.126 to 0.25 for most inputs) on the nearest site free of
# cells and of other nets' li1 to met1 wires within 6 rows and 60 um of
# the pin takes the long wire on its input; a new net joins its output to
# the pin. Returns {buffers nets pins}: the new buffers, the nets to route
# (the old net, whose wire now ends at the buffer, and the new one), and
# the pins buffered. The gate's cell is no changed cell, so its other
# nets keep their wires (a flop's clock among them).
proc buffer_antenna_pins {pins prefix slack} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_6]
    if {$master eq "NULL"} { error "no buf_6 cell" }
    set width [$master getWidth]
    set height [$master getHeight]
    set taken [site_map_cells]
    set wired [site_map_wires]
    set rows [site_rows]
    set cells {}
    set nets {}
    set done {}
    set index 0
    set ::buffers_left_out {}
    set counts [dict create macro 0 cell 0 slack 0]
    foreach item $pins {
        lassign $item inst_name pin_name
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} { error "antenna pin $inst_name/$pin_name: no such cell" }
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { error "antenna pin $inst_name/$pin_name: no such pin or no net" }
        if {![$iterm isInputSignal]} continue
        set macro [[$inst getMaster] isBlock]
        if {!$macro} {
            if {[dict exists $::antenna_pin_diode $item]} continue
            set sta_pin [get_pins -quiet [string map {\\[ [ \\] ]} $inst_name/$pin_name]]
            if {$sta_pin eq ""} { error "antenna pin $inst_name/$pin_name not found in the timer" }
            set pin_slack [get_property $sta_pin slack_max]
            if {$pin_slack eq "" || $pin_slack < $slack} {
                dict incr counts slack
                continue
            }
        }
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set spot [free_diode_site $rows $taken $wired $net \
            [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $width $height]
        if {$spot eq {}} {
            lappend ::buffers_left_out "$inst_name/$pin_name"
            continue
        }
        while {[$block findInst ${prefix}_$index] ne "NULL" || [$block findNet ${prefix}_$index] ne "NULL"} { incr index }
        set buffer [odb::dbInst_create $block $master ${prefix}_$index]
        lassign $spot x y orient
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        site_map_add taken $x $y [expr {$x + $width}] [expr {$y + $height}] $buffer
        set out [odb::dbNet_create $block ${prefix}_$index]
        $iterm disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $out
        $iterm connect $out
        lappend cells $buffer
        lappend nets $net $out
        lappend done $item
        dict incr counts [expr {$macro ? "macro" : "cell"}]
    }
    puts "[llength $cells] buffers in front of gates beyond a diode ([dict get $counts macro] macro inputs, [dict get $counts cell] cell inputs); [dict get $counts slack] cell inputs with less than $slack ns of slack left out; [llength $::buffers_left_out] pins found no free site"
    return [list $cells $nets $done]
}
