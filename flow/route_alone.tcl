# route_alone: detailed routing of a few changed nets on a routed database.
# A plain detailed_route there reroutes the whole block: on the route
# stage's database its first pass reached 14,698 violations at 40% after 20
# minutes, and the eco stage ended with 5,016. Here the router sees only the
# touched nets. Every other signal net is marked special for the run, with its wire
# detached (the router rewrites every wire it finds) and its guides cleared,
# and its shapes are copied onto special wires of its own net, which the
# router must avoid. The database's pin access is kept
# (-no_pin_access), so that new connections land where the old ones did.
# Afterwards each wire is attached to its net again.
# The caller opens global_route -start_incremental before its edits.

# The patches of a wire (DEF "RECT", the router's minimum-area patches),
# which the path iterator does not return: each is {layer x0 y0 x1 y1}.
# A patch is stored as PATH (layer id), X, Y and RECT with its four
# offsets from that point; any other order stops the flow.
proc route_alone_wire_patches {wire} {
    set tech [[ord::get_db] getTech]
    set patches {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        if {([$wire getOpcode $i] & 0x1f) != 14} continue
        if {$i < 3 || ([$wire getOpcode [expr {$i - 3}]] & 0x1f) != 0
            || ([$wire getOpcode [expr {$i - 2}]] & 0x1f) != 4
            || ([$wire getOpcode [expr {$i - 1}]] & 0x1f) != 5} {
            error "patch at [$wire getData [expr {$i - 2}]] of [[$wire getNet] getName] does not follow a path start"
        }
        set layer NULL
        set id [$wire getData [expr {$i - 3}]]
        foreach candidate [$tech getLayers] {
            if {[$candidate getId] == $id} { set layer $candidate }
        }
        if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
            error "patch of [[$wire getNet] getName] on layer id $id, no routing layer"
        }
        set x [$wire getData [expr {$i - 2}]]
        set y [$wire getData [expr {$i - 1}]]
        lappend patches [list $layer [expr {$x + [$wire getData $i]}] [expr {$y + [$wire getData [expr {$i + 1}]]}] \
            [expr {$x + [$wire getData [expr {$i + 2}]]}] [expr {$y + [$wire getData [expr {$i + 3}]]}]]
    }
    return $patches
}

# Copies a wire's shapes onto special wires of its net. The patches are
# copied too: without them the router did not see them, and routed other
# nets into them (a met1 spacing of clknet_leaf_194_clk_regs with a patch
# of sample_path[0].reader/net9812 after the rehang stage, and a short of
# two nets of lane A's product after the timing ECO, both found only by
# sign-off; runs/timing_eco.rst).
proc route_alone_copy_wire {wire swire} {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    $paths begin $wire
    set count 0
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                odb::dbSBox_create $swire $via {*}[$shape getViaXY] NONE
            } else {
                # The router extends a special wire by half its width at
                # each end, so the copy is shortened by as much: a copy of
                # full length stood 0.07 um past the wire's end and gave
                # spacing violations at pins that the real wire leaves free.
                set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
                set dx [expr {$x1 - $x0}]
                set dy [expr {$y1 - $y0}]
                if {$dx > $dy} {
                    set x0 [expr {$x0 + $dy / 2}]
                    set x1 [expr {$x1 - $dy / 2}]
                } elseif {$dy > $dx} {
                    set y0 [expr {$y0 + $dx / 2}]
                    set y1 [expr {$y1 - $dx / 2}]
                }
                odb::dbSBox_create $swire [$shape getTechLayer] $x0 $y0 $x1 $y1 NONE
            }
            incr count
        }
    }
    foreach patch [route_alone_wire_patches $wire] {
        odb::dbSBox_create $swire {*}$patch NONE
        incr count
    }
    return $count
}

# Guides of a net from its own wire: each shape's box, grown by margin
# (dbu) on every side, on its layer (li1 on met1, since signals route from
# met1), a via on both of its layers, and a box round each cell pin on met1.
# The router then routes the net again in the corridor of its old wire
# instead of where a global route of every net would send it: in the timing
# ECO's first try a net whose wire crossed a resized cell took a guide
# through the bank[2]/bank[3] channel mouth, which its old wire did not
# enter, and kept a met3 short with a held via there (runs/timing_eco.rst).
# A net without a wire (of a new cell) gets the box round its pins on met1
# to met3, and a macro's pin its own box on its layer with a bridge to it. Returns the guides as {layer via_layer x0 y0 x1 y1}.
proc route_alone_wire_guides {net margin} {
    set tech [[ord::get_db] getTech]
    set met1 [$tech findLayer met1]
    set guides {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        set box {}
        set macro_guides {}
        foreach iterm [$net getITerms] {
            # a macro's pin: its own box on its layer, and the cells' box
            # below reaches it by a bridge from met1 up to that layer
            if {[[$iterm getInst] isBlock]} {
                set b [$iterm getBBox]
                set top {}
                foreach mpin [[$iterm getMTerm] getMPins] {
                    foreach geometry [$mpin getGeometry] {
                        if {[$geometry getTechLayer] ne "NULL"} { set top [$geometry getTechLayer] }
                    }
                }
                if {$top eq {}} { error "pin [[$iterm getMTerm] getName] of [[$iterm getInst] getName] has no layer" }
                lappend macro_guides [list $top [list [expr {[$b xMin] - $margin}] [expr {[$b yMin] - $margin}] \
                    [expr {[$b xMax] + $margin}] [expr {[$b yMax] + $margin}]]]
            } else {
                set b [[$iterm getInst] getBBox]
            }
            if {$box eq {}} {
                set box [list [$b xMin] [$b yMin] [$b xMax] [$b yMax]]
            } else {
                lassign $box x0 y0 x1 y1
                set box [list [expr {min($x0, [$b xMin])}] [expr {min($y0, [$b yMin])}] [expr {max($x1, [$b xMax])}] [expr {max($y1, [$b yMax])}]]
            }
        }
        if {$box eq {} || [llength [$net getBTerms]]} { return {} }
        lassign $box x0 y0 x1 y1
        set box [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
        set met2 [$tech findLayer met2]
        set met3 [$tech findLayer met3]
        set guides [list [list $met1 $met2 {*}$box] [list $met2 $met1 {*}$box] [list $met2 $met3 {*}$box] [list $met3 $met2 {*}$box]]
        foreach item $macro_guides {
            lassign $item top pin_box
            lassign $pin_box c0 d0 c1 d1
            set bridge [list [expr {min($x0, $c0)}] [expr {min($y0, $d0)}] [expr {max($x1, $c1)}] [expr {max($y1, $d1)}]]
            lappend guides [list $top $top {*}$pin_box]
            for {set level [$met1 getRoutingLevel]} {$level < [$top getRoutingLevel]} {incr level} {
                set low [$tech findRoutingLayer $level]
                set high [$tech findRoutingLayer [expr {$level + 1}]]
                lappend guides [list $low $high {*}$bridge] [list $high $low {*}$bridge]
            }
        }
        return $guides
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    set boxes {}
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            set box [list [expr {[$shape xMin] - $margin}] [expr {[$shape yMin] - $margin}] \
                [expr {[$shape xMax] + $margin}] [expr {[$shape yMax] + $margin}]]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set level [[$via getTopLayer] getRoutingLevel]
            } else {
                set level [[$shape getTechLayer] getRoutingLevel]
            }
            lappend boxes [list $box $level]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                set bottom [$via getBottomLayer]
                set top [$via getTopLayer]
                if {[$bottom getName] eq "li1"} { set bottom $met1 }
                lappend guides [list $bottom $top {*}$box] [list $top $bottom {*}$box]
            } else {
                set layer [$shape getTechLayer]
                if {[$layer getName] eq "li1"} { set layer $met1 }
                lappend guides [list $layer $layer {*}$box]
            }
        }
    }
    set met2 [$tech findLayer met2]
    foreach iterm [$net getITerms] {
        # a macro's pin: a box round the pin on its own layer, where the
        # wire ends (the macro's outline on met1 lies over its obstruction)
        if {[[$iterm getInst] isBlock]} {
            set pin [$iterm getBBox]
            set layer {}
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach geometry [$mpin getGeometry] {
                    if {[$geometry getTechLayer] ne "NULL"} { set layer [$geometry getTechLayer] }
                }
            }
            if {$layer eq {}} { error "pin [[$iterm getMTerm] getName] of [[$iterm getInst] getName] has no layer" }
            lappend guides [list $layer $layer [expr {[$pin xMin] - $margin}] [expr {[$pin yMin] - $margin}] \
                [expr {[$pin xMax] + $margin}] [expr {[$pin yMax] + $margin}]]
            continue
        }
        set inst_box [[$iterm getInst] getBBox]
        set pin_box [list [expr {[$inst_box xMin] - $margin}] [expr {[$inst_box yMin] - $margin}] \
            [expr {[$inst_box xMax] + $margin}] [expr {[$inst_box yMax] + $margin}]]
        lappend guides [list $met1 $met1 {*}$pin_box]
        # A pin that the wire does not reach on met1 (a diode or a cell that
        # the ECO placed away from it) gets a bridge to the nearest shape,
        # on met1 up to that shape's layer: its own box alone left the
        # guides unconnected (DRT-0218, seven diode nets in the timing ECO's
        # antenna repair, then two with a diode by an SRAM pin).
        # Among the nearest shapes the lowest counts: a met3 wire over the
        # pin reaches it only by a bridge of vias.
        set nearest {}
        set best -1
        foreach item $boxes {
            set gap [route_alone_box_gap $pin_box [lindex $item 0]]
            if {$best < 0 || $gap < $best || ($gap == $best && [lindex $item 1] < [lindex $nearest 1])} {
                set best $gap
                set nearest $item
            }
        }
        if {$best > 0 || [lindex $nearest 1] > [$met1 getRoutingLevel]} {
            lassign $pin_box a0 b0 a1 b1
            lassign $nearest box top
            lassign $box c0 d0 c1 d1
            set bridge [list [expr {min($a0, $c0)}] [expr {min($b0, $d0)}] [expr {max($a1, $c1)}] [expr {max($b1, $d1)}]]
            set bottom [$met1 getRoutingLevel]
            set top [expr {max($top, $bottom + 1)}]
            for {set level $bottom} {$level <= $top} {incr level} {
                set layer [$tech findRoutingLayer $level]
                if {$level > $bottom} { lappend guides [list $layer [$tech findRoutingLayer [expr {$level - 1}]] {*}$bridge] }
                if {$level < $top} { lappend guides [list $layer [$tech findRoutingLayer [expr {$level + 1}]] {*}$bridge] }
            }
        }
    }
    return $guides
}

# Manhattan gap between two boxes {x0 y0 x1 y1}, 0 where they touch
proc route_alone_box_gap {a b} {
    lassign $a a0 b0 a1 b1
    lassign $b c0 d0 c1 d1
    set dx [expr {max(0, max($c0 - $a1, $a0 - $c1))}]
    set dy [expr {max(0, max($d0 - $b1, $b0 - $d1))}]
    return [expr {$dx + $dy}]
}

proc route_alone_set_guides {net guides} {
    $net clearGuides
    route_alone_add_guides $net $guides
}
proc route_alone_add_guides {net guides} {
    foreach guide $guides {
        lassign $guide layer via_layer x0 y0 x1 y1
        set rect [odb::Rect]
        $rect init $x0 $y0 $x1 $y1
        odb::dbGuide_create $net $layer $via_layer $rect 0
    }
}

# The held shapes can leave a violation that no pass removes, and the
# stubborn passes then grow until each takes several minutes, so the passes
# are bounded and what is left is returned. Routing a held net of a
# violation again as well was tried: the incremental global route gave it
# no new guide, and it was left without a wire.
set route_alone_passes 8
set route_alone_attempts 4
# With a step above 0, the router writes its violations every that many
# passes, so that a long route stopped early leaves its last report.
set route_alone_report_step 0
# growth of a wire's shapes into its guides (um), with full_global "wire"
set route_alone_guide_margin 3.0

# With fresh_access, the router computes pin access again, which cells new
# to the database need.
# With full_global, the touched nets get their guides from a global route of
# every net, with every wire taken off for it and put back after, in place
# of the caller's incremental global route: after a repair
# that changed thousands of cells, the incremental one left 2,539 nets to
# route without guides. Its guides crossed SRAM obstructions on met1 and
# met2 in the repair stage, where 582 of the 600 violations left were shorts
# with the macros (runs/repair_stage.rst).
# With keep_wires, every held net's wire is copied before the incremental
# global route and put back on each net whose wire the global route took,
# so that only the touched nets are routed. Detaching the wires for the
# global route instead made it route every net, and it stopped with
# GRT-0232 (congestion too high).
proc route_alone {touched drc_report {fresh_access 0} {full_global 0} {keep_wires 0}} {
    set block [ord::get_db_block]
    if {$fresh_access} { route_alone_clear_access }

    for {set attempt 1} {1} {incr attempt} {
        # full_global "wire": every touched net takes its guides from its
        # own wire (route_alone_wire_guides), and no global route is run
        set own_guides [dict create]
        # full_global "given": a net without given guides (one added after
        # DRT-1231, whose pin access is computed afresh) takes guides from
        # its own wire, taken before the wires are destroyed below
        if {$full_global eq "given"} {
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            dict for {name net} $touched {
                if {[dict exists $::route_alone_given $name]} continue
                set guides [route_alone_wire_guides $net [expr {round($::route_alone_guide_margin * $dbu)}]]
                if {![llength $guides]} { error "net $name to route has neither given guides nor a wire or cell pins to take guides from" }
                dict set own_guides $name $guides
            }
        }
        if {$full_global in {wire both}} {
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            dict for {name net} $touched {
                set guides [route_alone_wire_guides $net [expr {round($::route_alone_guide_margin * $dbu)}]]
                if {![llength $guides]} { error "net $name to route has neither a wire nor cell pins to take its guides from" }
                dict set own_guides $name $guides
            }
        }
        foreach net [dict values $touched] {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        set wired {}
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} { lappend wired $net }
        }
        if {$full_global eq "wire"} {
            dict for {name guides} $own_guides {
                route_alone_set_guides [dict get $touched $name] $guides
            }
            puts "attempt $attempt: guides of [dict size $own_guides] nets from their own wires"
        } elseif {$full_global eq "given"} {
            # full_global "given": guides that the caller chose, by net name
            # in ::route_alone_given (global_route_guides), and no global route
            dict for {name net} $touched {
                if {[dict exists $::route_alone_given $name]} {
                    route_alone_set_guides $net [dict get $::route_alone_given $name]
                } else {
                    route_alone_set_guides $net [dict get $own_guides $name]
                }
            }
            puts "attempt $attempt: given guides of [expr {[dict size $touched] - [dict size $own_guides]}] nets, [dict size $own_guides] from their own wires"
        } elseif {$full_global in {1 both}} {
            # Every wire leaves its net for this global route, which
            # otherwise takes the routed nets' wires as obstructions: on the
            # repair stage's database it saw 230,425 met1 resources (410,977
            # in the route stage), overflowed by 4,095 and sent 623 guides
            # of 88 nets through the SRAMs; with the wires off, every net is
            # routed globally as in the route stage and the touched nets
            # take their guides from that (runs/repair_stage.rst).
            set detached {}
            foreach net [$block getNets] {
                if {[$net isSpecial]} continue
                set wire [$net getWire]
                if {$wire ne "NULL"} {
                    $wire detach
                    lappend detached $net $wire
                }
            }
            global_route -congestion_iterations 50 -allow_congestion -verbose
            foreach {net wire} $detached { $wire attach $net }
            # full_global "both": each touched net takes the guides of its
            # old wire as well
            if {$full_global eq "both"} {
                dict for {name guides} $own_guides {
                    route_alone_add_guides [dict get $touched $name] $guides
                }
                puts "attempt $attempt: guides of [dict size $own_guides] nets from a new global route and their own wires"
            }
        } else {
            set copies {}
            if {$keep_wires} {
                foreach net $wired {
                    if {[dict exists $touched [$net getName]]} continue
                    set copy [odb::dbWire_create $block 0]
                    $copy append [$net getWire]
                    lappend copies $net $copy
                }
            }
            global_route -end_incremental
            set put_back 0
            foreach {net copy} $copies {
                if {[$net getWire] eq "NULL"} {
                    $copy attach $net
                    incr put_back
                } else {
                    odb::dbWire_destroy $copy
                }
            }
            if {$keep_wires} { puts "attempt $attempt: $put_back wires that the global route took were put back" }
        }
        # The incremental global route also takes up nets that cross its
        # overflow and removes their wires: those are routed too, or they
        # would be left open (15 nets in a second B0 attempt).
        set opened 0
        foreach net $wired {
            if {[$net getWire] eq "NULL" && ![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] $net
                incr opened
            }
        }
        if {$opened} { puts "attempt $attempt: the global route took the wires of $opened more nets, which are routed too" }
        # A net without guides gets no wire from the router, so one is an
        # error here, before the routing time is spent.
        set unguided {}
        foreach net [dict values $touched] {
            if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
            if {![llength [$net getGuides]]} { lappend unguided [$net getName] }
        }
        if {[llength $unguided]} { error "[llength $unguided] nets to route have no global route guides: [lrange $unguided 0 9]" }

        # Every held net's wire is copied to special wires of its own net,
        # so that its shapes stay on its own pins and the router sees them
        # all: a wire left out would be a short that the router never
        # reports.
        set held {}
        set swires {}
        set shapes 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
            lappend held $net
            set wire [$net getWire]
            if {$wire eq "NULL"} continue
            set swire [odb::dbSWire_create $net ROUTED]
            lappend swires $swire
            incr shapes [route_alone_copy_wire $wire $swire]
        }
        # The touched nets lose their non-default rules: with the double
        # spacing of the clock rule, a leaf routed again among fixed
        # neighbours kept spacing violations at its pins. Sign-off holds
        # every net to the LEF's spacing.
        set ruled 0
        foreach net [dict values $touched] {
            if {[$net getNonDefaultRule] ne "NULL"} {
                $net setNonDefaultRule NULL
                incr ruled
            }
        }
        set wires {}
        foreach net $held {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                $wire detach
                lappend wires $net $wire
            }
            $net setSpecial
            $net clearGuides
        }
        puts "attempt $attempt: [dict size $touched] nets to route ($ruled lost a non-default rule), [llength $held] held, $shapes of their shapes kept as obstacles"

        set command [list detailed_route -output_drc $drc_report -droute_end_iter $::route_alone_passes -verbose 1]
        if {$::route_alone_report_step > 0} { lappend command -drc_report_iter_step $::route_alone_report_step }
        if {!$fresh_access} { lappend command -no_pin_access }
        set failed [catch {tee -variable ::route_alone_log $command} message]

        foreach swire $swires { odb::dbSWire_destroy $swire }
        foreach net $held { $net clearSpecial }
        foreach {net wire} $wires { $wire attach $net }
        set restored 0
        foreach {net wire} $wires {
            if {[$net getWire] eq $wire} { incr restored }
        }
        if {$restored != [llength $wires] / 2} { error "[expr {[llength $wires] / 2 - $restored}] held wires not restored" }
        if {!$failed} {
            set open {}
            foreach net [$block getNets] {
                if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
                if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { lappend open [$net getName] }
            }
            if {[llength $open]} { error "[llength $open] nets left without wires: [lrange $open 0 9]" }
            return [drt::detailed_route_num_drvs]
        }

        # DRT-1231 on a pin without an access point: the nets of its cell
        # are routed again too
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $::route_alone_log]
        if {![string match *DRT-1231* $message] || ![llength $pins] || $attempt == $::route_alone_attempts} { error $message }
        # given guides need no incremental global route
        if {$full_global ne "given"} { global_route -start_incremental }
        foreach {match pin} $pins {
            set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
            if {$inst eq "NULL"} { error "$message on $pin, whose cell was not found" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                    route_alone_mark $net
                    dict set touched [$net getName] $net
                }
            }
        }
        puts "attempt $attempt stopped with DRT-1231 on [expr {[llength $pins] / 2}] pins"
    }
    error "route_alone: no attempt left"
}

# The incremental global route gives new guides only to nets whose pins
# changed, so a net added after DRT-1231 has one pin taken off and put back
# (a kept cell's flag is lifted for it). For a net added after a violation
# this gave no guide, and the net was left without a wire; the path after
# DRT-1231 has not occurred on this design. The check for nets without
# wires above stops the stage if it happens.
proc route_alone_mark {net} {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} { return }
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    if {$kept} { $inst setDoNotTouch 0 }
    $iterm disconnect
    $iterm connect $net
    if {$kept} { $inst setDoNotTouch 1 }
}

# With fresh pin access, the router stopped with DRT-0300 (preferred access
# point not found) while writing its access points back: instances whose
# patterns were read from the database met access points that had no
# database object. Every access point in the database is taken out first,
# so that the router computes and writes back all of them.
proc route_alone_clear_access {} {
    set block [ord::get_db_block]
    set cleared 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] { $iterm clearPrefAccessPoints }
    }
    set indices [dict create]
    foreach inst [$block getInsts] { dict set indices [$inst getPinAccessIdx] 1 }
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            foreach index [dict keys $indices] { $master clearPinAccess $index }
            incr cleared
        }
    }
    puts "pin access of $cleared masters cleared ([dict size $indices] pattern indices)"
}

# Nets whose wires on li1, mcon or met1 cross one of the given cells: a
# wire left there would block the pins of a new or resized cell, so the
# caller routes those nets again too.
proc nets_over {insts {layers {li1 mcon met1}}} {
    set bin 20000
    set boxes [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                dict lappend boxes $bx,$by $entry
            }
        }
    }
    set found {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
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
                set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
                for {set kx [expr {$x0 / $bin}]} {!$hit && $kx <= $x1 / $bin} {incr kx} {
                    for {set ky [expr {$y0 / $bin}]} {!$hit && $ky <= $y1 / $bin} {incr ky} {
                        if {![dict exists $boxes $kx,$ky]} continue
                        foreach box [dict get $boxes $kx,$ky] {
                            lassign $box bx0 by0 bx1 by1
                            if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { set hit 1; break }
                        }
                    }
                }
                if {$hit} break
            }
        }
        if {$hit} { lappend found $net }
    }
    return $found
}

# nets named in a router DRC report (srcs: net:NAME)
proc route_alone_report_nets {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set names {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni $names} { lappend names $name }
    }
    return $names
}

# Standard cells within margin um of a violation's box in a router DRC
# report (bbox = (x0, y0) - (x1, y1) on Layer L, with or without spaces
# inside the brackets). A report whose box
# count differs from its violation count stops the caller.
proc route_alone_report_cells {report margin} {
    set file [open $report]
    set text [read $file]
    close $file
    set boxes [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text]
    set count [llength [regexp -all -inline {violation type:} $text]]
    if {[llength $boxes] / 5 != $count} { error "$report: [expr {[llength $boxes] / 5}] boxes for $count violations" }
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set windows {}
    foreach {match x0 y0 x1 y1} $boxes {
        lappend windows [lmap v [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {expr {round($v * $dbu)}}]
    }
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        foreach window $windows {
            lassign $window wx0 wy0 wx1 wy1
            if {[$box xMax] > $wx0 && [$box xMin] < $wx1 && [$box yMax] > $wy0 && [$box yMin] < $wy1} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Nets whose wires on the given layers (met2 or below unless given) cross
# a window {x0 y0 x1 y1} in um
proc nets_in_window {window {layers {li1 mcon met1 via met2}}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign [lmap v $window {expr {round($v * $dbu)}}] wx0 wy0 wx1 wy1
    set found {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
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
                if {[$shape xMax] > $wx0 && [$shape xMin] < $wx1 && [$shape yMax] > $wy0 && [$shape yMin] < $wy1} { set hit 1; break }
            }
        }
        if {$hit} { lappend found $net }
    }
    return $found
}

# Length of a net's wire in um, vias left out
proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return 0.0 }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    set length 0
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $piece]} {
            set shape [$piece cget -shape]
            if {![$shape isVia]} { incr length [expr {max([$shape getDX], [$shape getDY])}] }
        }
    }
    return [expr {$length / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Half perimeter of the box round the centres of a net's pins, in um (the
# pins' own shapes: a macro's centre lies hundreds of um from its pins, and
# with cell centres a detour of 440 um on a 15 um SRAM output net,
# bank_read1_data[22], was not seen; runs/detours.rst)
proc pins_half_perimeter {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} { return 0.0 }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A copy of every signal net's wire, as {net copy ...}
proc copy_wires {} {
    set block [ord::get_db_block]
    set copies {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
        set copy [odb::dbWire_create $block 0]
        $copy append [$net getWire]
        lappend copies $net $copy
    }
    return $copies
}

# Puts each copy back on its net if the net has no wire now, and deletes
# the others; returns the number put back
proc restore_wires {copies} {
    set put_back 0
    foreach {net copy} $copies {
        if {[$net getWire] eq "NULL"} {
            $copy attach $net
            incr put_back
        } else {
            odb::dbWire_destroy $copy
        }
    }
    return $put_back
}

# The end of a stage that routes: the rehang stage's, and a repair stage's
# (antenna check, fill and supplies; timing after it is taken by the next
# stage on extracted routes)
proc rehang_finish {} {
    save_stage rehang
    write_def $::build/rehang.def
}
proc repair_finish {stage} {
    check_antennas -report_file $::build/${stage}_antenna.rpt
    fill_and_connect
    save_stage $stage
    write_def $::build/$stage.def
    write_verilog $::build/$stage.v
}

# Routes the nets named in a violation report again, with every other net
# held, in a new session (flow/route_retry.tcl), which also ends the stage.
# A second detailed_route in one session stopped on such a retry with
# DRT-0218 (pin access computed again, guides from the wires or from a new
# global route) or DRT-0053 (the first call's pin access kept), while the
# same calls passed as a session's first (runs/clock_detours.rst). The
# database goes to the new session as ${stage}_retry$try.odb and .sdc.
# After the last try the stage ends with the violations left: it writes its
# database, and the violation report stays as ${stage}_drc.rpt with a copy
# as ${stage}_violations_left.rpt, so that the later stages and sign-off
# run. Sign-off's routing check fails on every short or open left, and the
# release lists it as a miss with its count.
set route_alone_tries 3
proc route_alone_retry {stage drc_report try {fresh_access 0} {full_global 1}} {
    if {$try >= $::route_alone_tries} {
        set left [drt::detailed_route_num_drvs]
        file copy -force $drc_report $::build/${stage}_violations_left.rpt
        puts "Warning: $left routing violations left after $try tries ($drc_report); the $stage stage writes its database with them, and sign-off's routing check counts them"
        if {$stage eq "rehang"} { rehang_finish } else { repair_finish $stage }
        return
    }
    set base $::build/${stage}_retry$try
    file copy -force $drc_report $base.rpt
    write_db $base.odb
    write_sdc -no_timestamp $base.sdc
    puts "try [expr {$try + 1}]: [drt::detailed_route_num_drvs] violations left, their nets routed again in a new session"
    exec env RETRY_STAGE=$stage RETRY_TRY=$try RETRY_PASSES=$::route_alone_passes \
        RETRY_FRESH_ACCESS=$fresh_access RETRY_GUIDES=$full_global \
        openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit flow/route_retry.tcl >@ stdout 2>@ stderr
}

# Guides of each listed net from a global route of every net, with every
# wire detached for it as route_alone's full_global does. Returns a dict by
# net name of {length guides}: the length in um is the sum of each guide's
# longer side less its shorter (neighbouring guides overlap by a gcell),
# and the guides are route_alone_set_guides' {layer via_layer x0 y0 x1 y1}.
# The caller sets the layer adjustments; other adjustments give another
# solution of about the same congestion. (Perturbed capacities,
# set_global_routing_random, stopped the router with an assertion in
# GlobalRouter::perturbCapacities on this design.)
proc global_route_guides {nets} {
    set block [ord::get_db_block]
    set detached {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            lappend detached $net $wire
        }
    }
    global_route -congestion_iterations 50 -allow_congestion -verbose
    foreach {net wire} $detached { $wire attach $net }
    set dbu [$block getDbUnitsPerMicron]
    set result [dict create]
    foreach net $nets {
        set length 0.0
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            set side [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
            set length [expr {$length + $side / double($dbu)}]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        dict set result [$net getName] [list $length $guides]
    }
    return $result
}
