# Room at routing violations on a routed database: in the row of each
# violation of a router report, the cells on either side of it are pushed
# apart along the row, into free sites, until the gap at the violation is
# ::room_gap_sites wide. Only cells within ::room_reach um of it move; a cell that
# may not move (fixed, dont_touch, a clock buffer or clock gate, a macro,
# a multi-row cell), the row's end or a gap opened for an earlier violation
# ends the push on that side, and the other side then takes what it can.
# Each gap opened is kept free for the violations after it. The caller
# routes again the nets of the moved cells and those whose wires on met1
# or below cross them (eco_nets), with fresh pin access.
#
# The route stage's router leaves met1 shorts in the stepper's register
# window, where routing the nets there again among held neighbours does
# not clear them (run record "Reset crossings of the AXI-Lite hand-off",
# section Sixth start of the route stage).
set room_gap_sites 6
set room_reach 10.0

# violation boxes of a router report, as {x0 y0 x1 y1} in dbu
proc room_report_boxes {report} {
    set file [open $report]
    set text [read $file]
    close $file
    set boxes [regexp -all -inline {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $text]
    set count [llength [regexp -all -inline {violation type:} $text]]
    if {[llength $boxes] / 5 != $count} { error "$report: [expr {[llength $boxes] / 5}] boxes for $count violations" }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set result {}
    foreach {match x0 y0 x1 y1} $boxes {
        lappend result [lmap v [list $x0 $y0 $x1 $y1] {expr {round($v * $dbu)}}]
    }
    return $result
}

# a cell that the push may move (a tie cell stays, with the site on each
# side that legalisation keeps free beside it)
proc room_movable {inst} {
    if {[$inst getPlacementStatus] ne "PLACED" || [$inst isDoNotTouch]} { return 0 }
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} { return 0 }
    set name [$master getName]
    if {$name eq "sky130_fd_sc_hd__conb_1" || [string match *clkbuf* $name] || [string match *clkinv* $name] || [string match *dlclkp* $name]
        || [string match *sdlclkp* $name] || [string match *tap* $name]} { return 0 }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} { return 0 }
    }
    return 1
}

# Pushes the cells of one side away from the split point by d sites.
# items: the side's cells {inst x0 x1 movable}, nearest first; dir -1 for
# the left side, 1 for the right; limit: the row's end. A cell whose near
# edge lies over reach (dbu) from the split point does not move. Returns
# the moves {inst new_x0} or "fail".
proc room_push {items d dir site limit split reach} {
    set moves {}
    if {![llength $items]} {
        return $moves
    }
    # the edge of the gap after the push
    lassign [lindex $items 0] inst x0 x1 movable
    if {$dir < 0} { set bound [expr {$x1 - $d * $site}] } else { set bound [expr {$x0 + $d * $site}] }
    foreach item $items {
        lassign $item inst x0 x1 movable
        if {$dir < 0} {
            if {$x1 <= $bound} { return $moves }
            if {!$movable || $split - $x1 > $reach} { return fail }
            set new [expr {$bound - ($x1 - $x0)}]
            if {$new < $limit} { return fail }
            lappend moves [list $inst $new]
            set bound $new
        } else {
            if {$x0 >= $bound} { return $moves }
            if {!$movable || $x0 - $split > $reach} { return fail }
            set new $bound
            if {$new + ($x1 - $x0) > $limit} { return fail }
            lappend moves [list $inst $new]
            set bound [expr {$new + ($x1 - $x0)}]
        }
    }
    # past the last cell only the row's end bounds the push
    if {$dir < 0 && $bound < $limit} { return fail }
    if {$dir > 0 && $bound > $limit} { return fail }
    return $moves
}

# Opens the gaps and returns the moved cells.
proc room_at_violations {report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set reach [expr {round($::room_reach * $dbu)}]
    set moved [dict create]
    # gaps opened so far, by row: {x0 x1}
    set kept [dict create]
    foreach box [room_report_boxes $report] {
        lassign $box bx0 by0 bx1 by1
        set cx [expr {($bx0 + $bx1) / 2}]
        set cy [expr {($by0 + $by1) / 2}]
        set row NULL
        foreach candidate [$block getRows] {
            set r [$candidate getBBox]
            if {$cy >= [$r yMin] && $cy < [$r yMax] && $cx >= [$r xMin] && $cx < [$r xMax]} { set row $candidate }
        }
        set where [format "(%.2f, %.2f)" [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
        if {$row eq "NULL"} {
            puts "room: violation at $where lies in no row"
            continue
        }
        set r [$row getBBox]
        set ry0 [$r yMin]
        set ry1 [$r yMax]
        set site [[$row getSite] getWidth]
        # every cell or macro in the row within reach of the violation
        set items {}
        foreach inst [$block getInsts] {
            set b [$inst getBBox]
            if {[$b yMax] <= $ry0 || [$b yMin] >= $ry1} continue
            if {[$b xMax] < $cx - 2 * $reach || [$b xMin] > $cx + 2 * $reach} continue
            set movable [expr {[room_movable $inst] && [$b yMin] == $ry0 && [$b yMax] == $ry1}]
            set pad [expr {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__conb_1" ? $site : 0}]
            lappend items [list $inst [expr {[$b xMin] - $pad}] [expr {[$b xMax] + $pad}] $movable]
        }
        set key $ry0,[$r xMin]
        set inside 0
        if {[dict exists $kept $key]} {
            foreach gap [dict get $kept $key] {
                lassign $gap g0 g1
                if {$g0 <= $cx && $cx <= $g1} { set inside 1 }
                lappend items [list {} {*}$gap 0]
            }
        }
        if {$inside} {
            puts "room: violation at $where in a gap opened for an earlier one"
            continue
        }
        # the split point: the violation's centre, or the nearer edge of a
        # cell that it falls inside
        set split $cx
        foreach item $items {
            lassign $item inst x0 x1 movable
            if {$x0 < $cx && $cx < $x1} {
                set split [expr {$cx - $x0 < $x1 - $cx ? $x0 : $x1}]
            }
        }
        set left {}
        set right {}
        foreach item $items {
            lassign $item inst x0 x1 movable
            if {$x1 <= $split} { lappend left $item } elseif {$x0 >= $split} { lappend right $item }
        }
        set left [lsort -integer -decreasing -index 2 $left]
        set right [lsort -integer -index 1 $right]
        set gap_x0 [expr {[llength $left] ? [lindex $left 0 2] : [$r xMin]}]
        set gap_x1 [expr {[llength $right] ? [lindex $right 0 1] : [$r xMax]}]
        set gap [expr {($gap_x1 - $gap_x0) / $site}]
        set need [expr {$::room_gap_sites - $gap}]
        if {$need <= 0} {
            puts "room: violation at $where in a gap of $gap sites"
            dict lappend kept $key [list $gap_x0 $gap_x1]
            continue
        }
        # the most each side can give, then the split: half each, the
        # rest from the side that has it
        set most [dict create]
        foreach side {left right} dir {-1 1} limit [list [$r xMin] [$r xMax]] {
            dict set most $side 0
            for {set d $need} {$d > 0} {incr d -1} {
                if {[room_push [set $side] $d $dir $site $limit $split $reach] ne "fail"} {
                    dict set most $side $d
                    break
                }
            }
        }
        set dl [expr {min([dict get $most left], ($need + 1) / 2)}]
        set dr [expr {min([dict get $most right], $need - $dl)}]
        set dl [expr {min([dict get $most left], $need - $dr)}]
        set pushes [concat [room_push $left $dl -1 $site [$r xMin] $split $reach] [room_push $right $dr 1 $site [$r xMax] $split $reach]]
        foreach push $pushes {
            lassign $push inst new
            lassign [$inst getLocation] lx ly
            $inst setLocation [expr {$lx + $new - [[$inst getBBox] xMin]}] $ly
            dict set moved [$inst getName] $inst
        }
        set opened [expr {$gap + $dl + $dr}]
        if {$dl + $dr == 0} {
            puts "room: violation at $where in a gap of $gap sites, no free site within reach on either side"
            continue
        }
        puts [format "room: violation at %s: gap of %d sites opened to %d (%d and %d sites pushed on the left and right), %d cells moved" \
            $where $gap $opened $dl $dr [llength $pushes]]
        dict lappend kept $key [list [expr {$gap_x0 - $dl * $site}] [expr {$gap_x1 + $dr * $site}]]
    }
    if {[dict size $moved]} { check_placement -verbose }
    return [dict values $moved]
}
