# a cell pin's shapes on one layer, placed, as {x0 y0 x1 y1} in dbu
proc pin_rects {iterm layer} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set box [$inst getBBox]
    set ox [$box xMin]
    set oy [$box yMin]
    set width [$master getWidth]
    set height [$master getHeight]
    set orient [$inst getOrient]
    set rects {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
            set shape_layer [$geometry getTechLayer]
            if {$shape_layer eq "NULL" || [$shape_layer getName] ne $layer} continue
            set x0 [$geometry xMin]; set y0 [$geometry yMin]; set x1 [$geometry xMax]; set y1 [$geometry yMax]
            switch $orient {
                R0 { }
                MX { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
                MY { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
                R180 {
                    lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                    lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                }
                default { error "[$inst getName]: orientation $orient" }
            }
            lappend rects [list [expr {$ox + $x0}] [expr {$oy + $y0}] [expr {$ox + $x1}] [expr {$oy + $y1}]]
        }
    }
    return $rects
}

proc boxes_touch {a b} {
    lassign $a a0 b0 a1 b1
    lassign $b c0 d0 c1 d1
    return [expr {$a0 <= $c1 && $c0 <= $a1 && $b0 <= $d1 && $d0 <= $b1}]
}

# whether a box lies wholly inside the union of rects
proc box_covered {box rects} {
    lassign $box x0 y0 x1 y1
    set xs [list $x0 $x1]
    set ys [list $y0 $y1]
    foreach rect $rects {
        lassign $rect a0 b0 a1 b1
        foreach x [list $a0 $a1] { if {$x > $x0 && $x < $x1} { lappend xs $x } }
        foreach y [list $b0 $b1] { if {$y > $y0 && $y < $y1} { lappend ys $y } }
    }
    set xs [lsort -integer -unique $xs]
    set ys [lsort -integer -unique $ys]
    for {set i 1} {$i < [llength $xs]} {incr i} {
        set mx [expr {([lindex $xs $i-1] + [lindex $xs $i]) / 2.0}]
        for {set j 1} {$j < [llength $ys]} {incr j} {
            set my [expr {([lindex $ys $j-1] + [lindex $ys $j]) / 2.0}]
            set inside 0
            foreach rect $rects {
                lassign $rect a0 b0 a1 b1
                if {$mx > $a0 && $mx < $a1 && $my > $b0 && $my < $b1} { set inside 1; break }
            }
            if {!$inside} { return 0 }
        }
    }
    return 1
}

# a via's box on one of its layers, placed at (x, y)
proc via_box {via x y layer} {
    foreach box [$via getBoxes] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            return [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
    }
    return {}
}

# The shapes of a wire, one element each: {seg layer x0 y0 e0 x1 y1 e1},
# {via via x y} or {patch layer x y dx0 dy0 dx1 dy1}; an end's extension
# is "" where the wire keeps the default. Needs flow/route_alone.tcl.
proc wire_elements {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set elements {}
    set points [dict create]
    set layer NULL
    set last {}
    while {1} {
        set op [$decoder next]
        if {$op == $::odb::dbWireDecoder_END_DECODE} break
        switch $op \
            $::odb::dbWireDecoder_PATH - $::odb::dbWireDecoder_SHORT - $::odb::dbWireDecoder_VWIRE {
                set layer [$decoder getLayer]
                set last {}
            } $::odb::dbWireDecoder_JUNCTION {
                set layer [$decoder getLayer]
                set last [dict get $points [$decoder getJunctionValue]]
            } $::odb::dbWireDecoder_POINT - $::odb::dbWireDecoder_POINT_EXT {
                if {$op == $::odb::dbWireDecoder_POINT} {
                    lassign [$decoder getPoint] x y
                    set ext ""
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {$last ne {} && [lrange $last 0 1] ne [list $x $y]} {
                    lappend elements [list seg $layer {*}$last $x $y $ext]
                }
                set last [list $x $y $ext]
                dict set points [$decoder getJunctionId] $last
            } $::odb::dbWireDecoder_TECH_VIA {
                set via [$decoder getTechVia]
                lappend elements [list via $via {*}[lrange $last 0 1]]
                set layer [expr {[$via getTopLayer] eq $layer ? [$via getBottomLayer] : [$via getTopLayer]}]
                set last [list {*}[lrange $last 0 1] ""]
            } $::odb::dbWireDecoder_ITERM - $::odb::dbWireDecoder_BTERM - $::odb::dbWireDecoder_RULE - $::odb::dbWireDecoder_RECT {
            } default {
                error "[[$wire getNet] getName]: wire opcode $op not handled"
            }
    }
    # the decoder's rectangles cannot be read from Tcl; route_alone's reader serves
    foreach patch [route_alone_wire_patches $wire] {
        lassign $patch layer x0 y0 x1 y1
        lappend elements [list patch $layer $x0 $y0 0 0 [expr {$x1 - $x0}] [expr {$y1 - $y0}]]
    }
    return $elements
}

# an element's shapes as {layer_name x0 y0 x1 y1}
proc element_shapes {element} {
    switch [lindex $element 0] {
        seg {
            lassign $element kind layer x0 y0 e0 x1 y1 e1
            set half [expr {[$layer getWidth] / 2}]
            if {$e0 eq ""} { set e0 $half }
            if {$e1 eq ""} { set e1 $half }
            if {$x0 == $x1} {
                lassign [lsort -integer [list $y0 $y1]] low high
                set lo_ext [expr {$y0 <= $y1 ? $e0 : $e1}]
                set hi_ext [expr {$y0 <= $y1 ? $e1 : $e0}]
                return [list [list [$layer getName] [expr {$x0 - $half}] [expr {$low - $lo_ext}] [expr {$x0 + $half}] [expr {$high + $hi_ext}]]]
            }
            lassign [lsort -integer [list $x0 $x1]] low high
            set lo_ext [expr {$x0 <= $x1 ? $e0 : $e1}]
            set hi_ext [expr {$x0 <= $x1 ? $e1 : $e0}]
            return [list [list [$layer getName] [expr {$low - $lo_ext}] [expr {$y0 - $half}] [expr {$high + $hi_ext}] [expr {$y0 + $half}]]]
        }
        via {
            lassign $element kind via x y
            set shapes {}
            foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
                lappend shapes [list [$layer getName] {*}[via_box $via $x $y [$layer getName]]]
            }
            return $shapes
        }
        patch {
            lassign $element kind layer x y dx0 dy0 dx1 dy1
            return [list [list [$layer getName] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]]
        }
    }
}

# every pin of a net as {iterm layer_name rect}
proc net_pin_shapes {net} {
    set shapes {}
    foreach iterm [$net getITerms] {
        foreach layer {li1 met1 met2 met3 met4} {
            foreach rect [pin_rects $iterm $layer] { lappend shapes [list $iterm $layer $rect] }
        }
    }
    return $shapes
}

proc encode_elements {wire elements} {
    set encoder [odb::dbWireEncoder]
    $encoder begin $wire
    foreach element $elements {
        switch [lindex $element 0] {
            seg {
                lassign $element kind layer x0 y0 e0 x1 y1 e1
                $encoder newPath $layer ROUTED
                if {$e0 eq ""} { $encoder addPoint $x0 $y0 } else { $encoder addPoint $x0 $y0 $e0 }
                if {$e1 eq ""} { $encoder addPoint $x1 $y1 } else { $encoder addPoint $x1 $y1 $e1 }
            }
            via {
                lassign $element kind via x y
                $encoder newPath [$via getBottomLayer] ROUTED
                $encoder addPoint $x $y
                $encoder addTechVia $via
            }
            patch {
                lassign $element kind layer x y dx0 dy0 dx1 dy1
                $encoder newPath $layer ROUTED
                $encoder addPoint $x $y
                $encoder addRect $dx0 $dy0 $dx1 $dy1
            }
        }
    }
    $encoder end
}

# The shapes of a net's wire that served only the given pins, which leave
# the net: from each such pin back along shapes whose other neighbours are
# joined without them, up to the first shape still needed between two
# others or on a pin that stays. Patches go with the last shape they touch.
# Returns {elements removed}, removed as a dict of element indices.
proc trim_plan {net gone} {
    set elements [wire_elements [$net getWire]]
    set count [llength $elements]
    set shapes [lmap element $elements {element_shapes $element}]
    set kept_pins {}
    foreach pin [net_pin_shapes $net] {
        if {[lindex $pin 0] ni $gone} { lappend kept_pins $pin }
    }
    set gone_pins {}
    foreach iterm $gone {
        foreach layer {li1 met1 met2 met3 met4} {
            foreach rect [pin_rects $iterm $layer] { lappend gone_pins [list $iterm $layer $rect] }
        }
    }
    set neighbours [dict create]
    set on_pin [dict create]
    set seeds {}
    for {set i 0} {$i < $count} {incr i} {
        dict set neighbours $i {}
        foreach shape [lindex $shapes $i] {
            set rect [lrange $shape 1 4]
            foreach pin $kept_pins {
                if {[lindex $pin 1] eq [lindex $shape 0] && [boxes_touch $rect [lindex $pin 2]]} { dict set on_pin $i 1 }
            }
            foreach pin $gone_pins {
                if {[lindex $pin 1] eq [lindex $shape 0] && [boxes_touch $rect [lindex $pin 2]]} { lappend seeds $i }
            }
        }
    }
    set adjacent [dict create]
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            foreach a [lindex $shapes $i] {
                foreach b [lindex $shapes $j] {
                    if {[lindex $a 0] eq [lindex $b 0] && [boxes_touch [lrange $a 1 4] [lrange $b 1 4]]} {
                        dict set adjacent $i,$j 1
                        dict set adjacent $j,$i 1
                    }
                }
            }
            if {[dict exists $adjacent $i,$j]} {
                dict lappend neighbours $i $j
                dict lappend neighbours $j $i
            }
        }
    }
    set removed [dict create]
    set queue [lsort -integer -unique $seeds]
    while {[llength $queue]} {
        set queue [lassign $queue i]
        if {[dict exists $removed $i] || [dict exists $on_pin $i]} continue
        if {[lindex $elements $i 0] eq "patch"} continue
        set live {}
        foreach j [dict get $neighbours $i] {
            if {![dict exists $removed $j] && [lindex $elements $j 0] ne "patch"} { lappend live $j }
        }
        # a shape on a through route: its neighbours meet only through it
        set reached [lrange $live 0 0]
        set grown 1
        while {$grown} {
            set grown 0
            foreach j $live {
                if {$j in $reached} continue
                foreach k $reached {
                    if {[dict exists $adjacent $j,$k]} { lappend reached $j; set grown 1; break }
                }
            }
        }
        if {[llength $reached] < [llength $live]} continue
        dict set removed $i 1
        lappend queue {*}$live
    }
    for {set i 0} {$i < $count} {incr i} {
        if {[lindex $elements $i 0] ne "patch" || [dict exists $removed $i]} continue
        set live 0
        foreach j [dict get $neighbours $i] {
            if {![dict exists $removed $j]} { incr live }
        }
        if {!$live && ![dict exists $on_pin $i]} { dict set removed $i 1 }
    }
    return [list $elements $removed]
}

# Takes the branches of trim_plan off a net's wire; a net left with a
# single pin loses its whole wire. Returns the shapes taken off.
proc trim_wire {net gone} {
    set wire [$net getWire]
    if {$wire eq "NULL"} { return {} }
    if {[$net getNonDefaultRule] ne "NULL"} { error "[$net getName]: no trim of a net with a non-default rule" }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        set elements [wire_elements $wire]
        odb::dbWire_destroy $wire
        return $elements
    }
    lassign [trim_plan $net $gone] elements removed
    set kept {}
    set taken {}
    for {set i 0} {$i < [llength $elements]} {incr i} {
        if {[dict exists $removed $i]} { lappend taken [lindex $elements $i] } else { lappend kept [lindex $elements $i] }
    }
    encode_elements $wire $kept
    return $taken
}

# Whether the shapes of a wire that trim_plan keeps still join every pin
# that stays on the net, with the pins in gone left out. A tie net may run
# from one spare to another through a spare's own li1 pin: on B0 of the
# whole run of the carry select spare_16_low ran through spare_16_11/A2,
# and with that pin taken for the status bit the trimmed net fell into two
# pieces (runs/b0_eco.rst).
proc trim_connected {net elements removed gone} {
    set nodes {}
    set shapes [dict create]
    for {set i 0} {$i < [llength $elements]} {incr i} {
        if {[dict exists $removed $i]} continue
        lappend nodes e$i
        dict set shapes e$i [element_shapes [lindex $elements $i]]
    }
    set pins {}
    foreach pin [net_pin_shapes $net] {
        lassign $pin iterm layer rect
        if {$iterm in $gone} continue
        set node p[$iterm getName]
        if {$node ni $pins} { lappend pins $node; lappend nodes $node }
        dict lappend shapes $node [list $layer {*}$rect]
    }
    if {[llength $pins] < 2} { return 1 }
    set reached [list [lindex $pins 0]]
    set queue $reached
    while {[llength $queue]} {
        set queue [lassign $queue node]
        foreach other $nodes {
            if {$other in $reached} continue
            set joined 0
            foreach a [dict get $shapes $node] {
                foreach b [dict get $shapes $other] {
                    if {[lindex $a 0] eq [lindex $b 0] && [boxes_touch [lrange $a 1 4] [lrange $b 1 4]]} { set joined 1; break }
                }
                if {$joined} break
            }
            if {$joined} { lappend reached $other; lappend queue $other }
        }
    }
    foreach pin $pins {
        if {$pin ni $reached} { return 0 }
    }
    return 1
}

# Whether a spare's tied inputs come free of their tie nets' met1 once the
# branches to them are trimmed: a tie net's route through a pin would
# block the new via there. A spare whose trim would leave its tie net in
# pieces (trim_connected) is not clear either.
proc spare_clear {inst} {
    set by_net [dict create]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
        if {![tied $net] || [$net getWire] eq "NULL"} continue
        dict lappend by_net [$net getName] $iterm
    }
    dict for {name iterms} $by_net {
        set net [[ord::get_db_block] findNet $name]
        lassign [trim_plan $net $iterms] elements removed
        if {![trim_connected $net $elements $removed $iterms]} { return 0 }
        for {set i 0} {$i < [llength $elements]} {incr i} {
            if {[dict exists $removed $i]} continue
            foreach shape [element_shapes [lindex $elements $i]] {
                if {[lindex $shape 0] ne "met1"} continue
                foreach iterm $iterms {
                    foreach rect [pin_rects $iterm li1] {
                        if {[boxes_touch [lrange $shape 1 4] $rect]} { return 0 }
                    }
                }
            }
        }
    }
    return 1
}

# The mcon vias of a list of elements whose li1 square is not wholly
# inside a pin of a cell, as {x y pins}: the square of each via at a pin
# must lie within that pin's li1 shapes, or the layers below mcon change.
proc vias_off_pins {elements iterms} {
    set bad {}
    foreach element $elements {
        if {[lindex $element 0] ne "via"} continue
        lassign $element kind via x y
        if {[[$via getBottomLayer] getName] ne "li1"} continue
        set square [via_box $via $x $y li1]
        set covered 0
        set touched {}
        foreach iterm $iterms {
            set rects [pin_rects $iterm li1]
            if {![llength $rects]} continue
            set hit 0
            foreach rect $rects { if {[boxes_touch $square $rect]} { set hit 1 } }
            if {!$hit} continue
            lappend touched "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            if {[box_covered $square $rects]} { set covered 1 }
        }
        if {!$covered} { lappend bad [list $x $y $touched] }
    }
    return $bad
}

# li1 vias of the given nets' wires that stand on a pin of the given
# cells, by pin name: {x y via}
proc pin_vias {nets iterms} {
    set vias {}
    foreach net $nets {
        if {[$net getWire] eq "NULL"} continue
        foreach element [wire_elements [$net getWire]] {
            if {[lindex $element 0] eq "via" && [[[lindex $element 1] getBottomLayer] getName] eq "li1"} {
                lappend vias [lrange $element 1 3]
            }
        }
    }
    set found [dict create]
    foreach iterm $iterms {
        set rects [pin_rects $iterm li1]
        foreach item $vias {
            lassign $item via x y
            foreach rect $rects {
                if {[boxes_touch [list $x $y $x $y] $rect]} {
                    dict set found [$iterm getName] [list $x $y $via]
                }
            }
        }
    }
    return $found
}

# the point nearest to (x, y) where a via's li1 square lies inside one of
# the pin's li1 shapes, {} if none
proc point_inside_pin {iterm via x y} {
    set square [via_box $via 0 0 li1]
    lassign $square s0 t0 s1 t1
    set best {}
    foreach rect [pin_rects $iterm li1] {
        lassign $rect x0 y0 x1 y1
        set low_x [expr {$x0 - $s0}]; set high_x [expr {$x1 - $s1}]
        set low_y [expr {$y0 - $t0}]; set high_y [expr {$y1 - $t1}]
        if {$low_x > $high_x || $low_y > $high_y} continue
        set px [expr {min(max($x, $low_x), $high_x)}]
        set py [expr {min(max($y, $low_y), $high_y)}]
        set d [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq {} || $d < [lindex $best 2]} { set best [list $px $py $d] }
    }
    return [lrange $best 0 1]
}

# A point of a cell in the frame of its master, where access points are
# stored, or back again: the cell's orientation flips the axes.
proc master_frame {inst x y} {
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 { return [list [expr {$x - [$box xMin]}] [expr {$y - [$box yMin]}]] }
        MX { return [list [expr {$x - [$box xMin]}] [expr {[$box yMax] - $y}]] }
        MY { return [list [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}]] }
        R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
        default { error "[$inst getName]: orientation [$inst getOrient]" }
    }
}
proc placed_frame {inst x y} {
    set box [$inst getBBox]
    switch [$inst getOrient] {
        R0 { return [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}]] }
        MX { return [list [expr {[$box xMin] + $x}] [expr {[$box yMax] - $y}]] }
        MY { return [list [expr {[$box xMax] - $x}] [expr {[$box yMin] + $y}]] }
        R180 { return [list [expr {[$box xMax] - $x}] [expr {[$box yMax] - $y}]] }
        default { error "[$inst getName]: orientation [$inst getOrient]" }
    }
}

# Moves the preferred access point of a cell pin to (x, y). Tcl cannot
# make an access point (dbAccessPoint_create takes a uint32_t), so the
# pin's own point is moved; cells of one access pattern share it, and a
# second pin that needs it elsewhere gets an error.
set ::moved_access [dict create]
proc set_access {iterm x y via} {
    set pref [lindex [$iterm getPrefAccessPoints] 0]
    if {$pref eq ""} { error "[$iterm getName] has no access point" }
    set point [master_frame [$iterm getInst] $x $y]
    if {[dict exists $::moved_access $pref] && [dict get $::moved_access $pref] ne $point} {
        error "shared access point"
    }
    dict set ::moved_access $pref $point
    if {[$pref getPoint] eq $point} { return 0 }
    $pref setPoint [odb::new_Point {*}$point]
    return 1
}

# where a pin's preferred access point stands, placed
proc access_place {iterm} {
    return [placed_frame [$iterm getInst] {*}[[lindex [$iterm getPrefAccessPoints] 0] getPoint]]
}
