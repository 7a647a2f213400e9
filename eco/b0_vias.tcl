source eco/b0_wires.tcl

# B0's li1 vias against A0's: a via that A0 has not, whose li1 square
# reaches past the li1 of the pin it stands on, changes li1, and is moved
# to the nearest place where the square lies inside the pin. Its met1
# follows it; another net's met1 or mcon too near is no place.

# every li1 via of a block as {net x y via square}, and each wire's
# bounds by net
proc li1_vias {block} {
    set vias {}
    set bounds [dict create]
    set squares [dict create]
    set decoder [odb::dbWireDecoder]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $decoder begin $wire
        set points [dict create]
        set xs {}
        set ys {}
        while {1} {
            set op [$decoder next]
            if {$op == $::odb::dbWireDecoder_END_DECODE} break
            if {$op == $::odb::dbWireDecoder_POINT || $op == $::odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                dict set points [$decoder getJunctionId] $point
                lappend xs [lindex $point 0]
                lappend ys [lindex $point 1]
            } elseif {$op == $::odb::dbWireDecoder_JUNCTION} {
                set point [dict get $points [$decoder getJunctionValue]]
            } elseif {$op == $::odb::dbWireDecoder_TECH_VIA} {
                set via [$decoder getTechVia]
                dict set points [$decoder getJunctionId] $point
                if {[[$via getBottomLayer] getName] ne "li1"} continue
                if {![dict exists $squares [$via getName]]} { dict set squares [$via getName] [via_box $via 0 0 li1] }
                lassign [dict get $squares [$via getName]] s0 t0 s1 t1
                lassign $point x y
                lappend vias [list $net $x $y $via [list [expr {$x + $s0}] [expr {$y + $t0}] [expr {$x + $s1}] [expr {$y + $t1}]]]
            }
        }
        if {[llength $xs]} {
            dict set bounds [$net getName] [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
                [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        }
    }
    return [list $vias $bounds]
}

# the pin of a net under a via's li1 square, and whether the square lies inside it
proc via_pin {net via x y} {
    set square [via_box $via $x $y li1]
    foreach iterm [$net getITerms] {
        set rects [pin_rects $iterm li1]
        foreach rect $rects {
            if {[boxes_overlap $square $rect]} { return [list $iterm [box_covered $square $rects]] }
        }
    }
    return [list NULL 0]
}

proc boxes_overlap {a b} {
    lassign $a a0 b0 a1 b1
    lassign $b c0 d0 c1 d1
    return [expr {$a0 < $c1 && $c0 < $a1 && $b0 < $d1 && $d0 < $b1}]
}

proc box_distance {a b} {
    lassign $a a0 b0 a1 b1
    lassign $b c0 d0 c1 d1
    set dx [expr {max(0, max($c0 - $a1, $a0 - $c1))}]
    set dy [expr {max(0, max($d0 - $b1, $b0 - $d1))}]
    return [expr {hypot($dx, $dy)}]
}

# met1 boxes of an element
proc met1_boxes {element} {
    set boxes {}
    foreach shape [element_shapes $element] {
        if {[lindex $shape 0] eq "met1"} { lappend boxes [lrange $shape 1 4] }
    }
    return $boxes
}

# whether every box of a list overlaps one of others
proc all_met {boxes others} {
    foreach box $boxes {
        set met 0
        foreach other $others { if {[boxes_overlap $box $other]} { set met 1; break } }
        if {!$met} { return 0 }
    }
    return 1
}

# A wire's elements with the li1 via at index moved to (x, y): a met1
# segment that ends at the via and runs along the move ends at the new
# place, and a jog from the old point joins any other met1 (a segment
# across the move, a patch, another via's pad) that the old pad met and
# the new shapes do not. Returns {elements changed}, or {} if a met1
# shape would come loose.
proc move_via {elements index x y} {
    lassign [lindex $elements $index] kind via px py
    set old_pad [via_box $via $px $py met1]
    set kept {}
    set changed [list [list via $via $x $y]]
    set joined {}
    for {set i 0} {$i < [llength $elements]} {incr i} {
        if {$i == $index} continue
        set element [lindex $elements $i]
        if {[lindex $element 0] eq "seg" && [[lindex $element 1] getName] eq "met1"} {
            lassign $element kind layer x0 y0 e0 x1 y1 e1
            set along [expr {($y0 == $y1 && $y == $py) || ($x0 == $x1 && $x == $px)}]
            if {$along && [list $x0 $y0] eq [list $px $py]} { lassign [list $x $y] x0 y0 }
            if {$along && [list $x1 $y1] eq [list $px $py]} { lassign [list $x $y] x1 y1 }
            if {[list $x0 $y0] eq [list $x1 $y1]} continue
            set element [list seg $layer $x0 $y0 $e0 $x1 $y1 $e1]
        }
        if {$element ne [lindex $elements $i]} {
            lappend changed $element
        } else {
            lappend kept $element
        }
        foreach box [met1_boxes [lindex $elements $i]] {
            if {[boxes_overlap $box $old_pad]} { lappend joined {*}[met1_boxes $element]; break }
        }
    }
    set new_boxes [concat {*}[lmap element $changed {met1_boxes $element}]]
    if {[all_met $joined $new_boxes]} { return [list [concat $kept $changed] $changed] }
    set met1 [[ord::get_db_tech] findLayer met1]
    set jog {}
    if {$px != $x} { lappend jog [list seg $met1 $px $py "" $x $py ""] }
    if {$py != $y} { lappend jog [list seg $met1 $x $py "" $x $y ""] }
    lappend changed {*}$jog
    lappend new_boxes {*}[concat {*}[lmap element $jog {met1_boxes $element}]]
    if {![all_met $joined $new_boxes]} { return {} }
    return [list [concat $kept $changed] $changed]
}

set dbu [$block getDbUnitsPerMicron]
set a0_build $::env(A0_BUILD)
set a0_db [odb::dbDatabase_create]
odb::read_db $a0_db $a0_build/final.odb
set a0_block [[$a0_db getChip] getBlock]

# li1 squares of both
set a0_squares [dict create]
foreach item [lindex [li1_vias $a0_block] 0] {
    dict set a0_squares [lindex $item 4] $item
}
lassign [li1_vias $block] b0_vias bounds
set b0_squares [dict create]
set off {}
foreach item $b0_vias {
    lassign $item net x y via square
    dict set b0_squares $square 1
    if {[dict exists $a0_squares $square]} continue
    lassign [via_pin $net $via $x $y] iterm inside
    if {!$inside} { lappend off [list $net $via $x $y $iterm] }
}
puts "[llength $b0_vias] li1 vias in B0, [llength $off] not in A0 and past their pin's li1"

# A0's vias past their pins that B0 lost: li1 changes that no move mends
set lost 0
dict for {square item} $a0_squares {
    if {[dict exists $b0_squares $square]} continue
    lassign $item net x y via
    lassign [via_pin $net $via $x $y] iterm inside
    if {$inside} continue
    puts [format "A0's via of %s at (%.3f, %.3f) um, past the pin's li1, is gone" [$net getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr lost
}
odb::dbDatabase_destroy $a0_db

# other nets' met1 and every mcon near the vias
set tech [ord::get_db_tech]
set grid [$tech getManufacturingGrid]
set met1_spacing [[$tech findLayer met1] getSpacing]
set mcon_spacing [[$tech findLayer mcon] getSpacing]
set reach [expr {$dbu * 1}]
set margin [expr {$reach + $dbu * 1}]
set windows {}
foreach item $off {
    lassign $item net via x y
    lappend windows [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]]
}
proc in_windows {box} {
    foreach window $::windows {
        if {[boxes_touch $box $window]} { return 1 }
    }
    return 0
}
set obstacles {}
if {[llength $off]} {
    dict for {name box} $bounds {
        lassign $box x0 y0 x1 y1
        if {![in_windows [list [expr {$x0 - $dbu}] [expr {$y0 - $dbu}] [expr {$x1 + $dbu}] [expr {$y1 + $dbu}]]]} continue
        set net [$block findNet $name]
        foreach element [wire_elements [$net getWire]] {
            set shapes [element_shapes $element]
            if {[lindex $element 0] eq "via"} {
                set via [lindex $element 1]
                set cut [via_box $via {*}[lrange $element 2 3] mcon]
                if {$cut ne {}} { lappend shapes [list mcon {*}$cut] }
            }
            foreach shape $shapes {
                if {[lindex $shape 0] in {met1 mcon} && [in_windows [lrange $shape 1 4]]} { lappend obstacles [list $name {*}$shape] }
            }
        }
    }
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    set via [$sbox getTechVia]
                    if {$via eq "NULL"} { set via [$sbox getBlockVia] }
                    foreach layer {met1 mcon} {
                        set box [via_box $via {*}[$sbox getViaXY] $layer]
                        if {$box ne {} && [in_windows $box]} { lappend obstacles [list [$net getName] $layer {*}$box] }
                    }
                } elseif {[[$sbox getTechLayer] getName] in {met1 mcon}} {
                    set box [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                    if {[in_windows $box]} { lappend obstacles [list [$net getName] [[$sbox getTechLayer] getName] {*}$box] }
                }
            }
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![in_windows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]} continue
        foreach iterm [$inst getITerms] {
            set name [expr {[$iterm getNet] eq "NULL" ? "[$inst getName]/[[$iterm getMTerm] getName]" : [[$iterm getNet] getName]}]
            foreach rect [pin_rects $iterm met1] { lappend obstacles [list $name met1 {*}$rect] }
        }
        foreach obstruction [[$inst getMaster] getObstructions] {
            if {[$obstruction getTechLayer] eq "NULL" || [[$obstruction getTechLayer] getName] ne "met1"} continue
            lassign [placed_frame $inst [$obstruction xMin] [$obstruction yMin]] x0 y0
            lassign [placed_frame $inst [$obstruction xMax] [$obstruction yMax]] x1 y1
            lappend obstacles [list [$inst getName] met1 [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
        }
    }
}

# whether a net's changed shapes keep their distance: met1 from other
# nets, a moved mcon from every other mcon
proc clear_place {name changed old_cut} {
    foreach element $changed {
        set shapes [element_shapes $element]
        if {[lindex $element 0] eq "via"} { lappend shapes [list mcon {*}[via_box [lindex $element 1] {*}[lrange $element 2 3] mcon]] }
        foreach shape $shapes {
            set layer [lindex $shape 0]
            if {$layer ni {met1 mcon}} continue
            foreach obstacle $::obstacles {
                lassign $obstacle other other_layer
                if {$other_layer ne $layer} continue
                if {$layer eq "met1" && ($other eq $name
                    || [box_distance [lrange $shape 1 4] [lrange $obstacle 2 5]] >= $::met1_spacing)} continue
                if {$layer eq "mcon" && ([lrange $obstacle 2 5] eq $old_cut
                    || [box_distance [lrange $shape 1 4] [lrange $obstacle 2 5]] >= $::mcon_spacing)} continue
                return 0
            }
        }
    }
    return 1
}

# nearest place first: grid points where the square lies inside one of
# the pin's li1 shapes, within reach
set moves 0
set stuck 0
foreach item $off {
    lassign $item net via x y iterm
    set name [$net getName]
    set from [format "(%.3f, %.3f)" [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    if {$iterm eq "NULL"} {
        puts "via of $name at $from um on no pin of its net: not moved"
        incr stuck
        continue
    }
    if {[$net getNonDefaultRule] ne "NULL"} {
        puts "via of $name at $from um: net with a non-default rule, not moved"
        incr stuck
        continue
    }
    set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lassign [via_box $via 0 0 li1] s0 t0 s1 t1
    set places {}
    foreach rect [pin_rects $iterm li1] {
        lassign $rect x0 y0 x1 y1
        set low_x [expr {max($x0 - $s0, $x - $reach)}]
        set high_x [expr {min($x1 - $s1, $x + $reach)}]
        set low_y [expr {max($y0 - $t0, $y - $reach)}]
        set high_y [expr {min($y1 - $t1, $y + $reach)}]
        for {set px [expr {($low_x + $grid - 1) / $grid * $grid}]} {$px <= $high_x} {incr px $grid} {
            for {set py [expr {($low_y + $grid - 1) / $grid * $grid}]} {$py <= $high_y} {incr py $grid} {
                lappend places [list $px $py [expr {abs($px - $x) + abs($py - $y)}] [expr {hypot($px - $x, $py - $y)}]]
            }
        }
    }
    set places [lsort -real -index 2 [lsort -real -index 3 [lsort -unique $places]]]
    set elements [wire_elements [$net getWire]]
    set index [lsearch -exact $elements [list via $via $x $y]]
    if {$index < 0} { error "via of $name at $from um not found in its wire" }
    set old_cut [via_box $via $x $y mcon]
    set done 0
    foreach place $places {
        lassign $place px py
        set result [move_via $elements $index $px $py]
        if {$result eq {} || ![clear_place $name [lindex $result 1] $old_cut]} continue
        lassign $result elements changed
        encode_elements [$net getWire] $elements
        set expected [lsort [concat {*}[lmap element $elements {element_shapes $element}]]]
        set written [lsort [concat {*}[lmap element [wire_elements [$net getWire]] {element_shapes $element}]]]
        if {$expected ne $written} { error "$name: wire written other than planned" }
        puts [format "via of %s on %s moved from %s to (%.3f, %.3f) um, %d shapes changed" \
            $name $pin $from [expr {double($px) / $dbu}] [expr {double($py) / $dbu}] [llength $changed]]
        incr moves
        set done 1
        break
    }
    if {!$done} {
        puts "via of $name on $pin at $from um: no place inside the pin within [expr {double($reach) / $dbu}] um clear of other nets"
        incr stuck
    }
}
puts "li1 vias: $moves moved inside their pins, $stuck left past them, $lost of A0's past their pins gone"
