# Mirroring of placed cells about their vertical axis where it shortens
# the half-perimeter wirelength of their nets, in a fixed order.
#
# The placer's optimize_mirroring does not repeat: from the same floorplan
# database at the same thread count it mirrored 26,022 cells in one session
# and 26,023 in another (also with address-space randomisation off), and
# every later stage differed (runs/clean_checkout_signoff.rst). The
# OpenROAD pull request "dpl: make optimize_mirroring deterministic" gives
# the cause: it takes the nets from a hash keyed on their addresses and
# sorts them by wirelength alone, so nets of equal wirelength come in a
# different order each session. Without that pass two placement sessions
# wrote the same database. Here the cells are taken in order of their
# names and every decision depends only on the placement, so the result
# repeats (runs/placement_repeat.rst).
#
# A net of more than mirror_max_pins pins is left out of the sums: a
# single cell hardly moves its box, and its pins would dominate the run
# time. Only cells that are placed (not fixed or locked), are no block and
# whose cell allows mirroring about the Y axis are turned, R0 to MY and MX
# to R180 and back, which keeps each row's supply rails in place.

set mirror_max_pins 64

# pin centres of a net's cell pins and ports, as {x0 y0 x1 y1}, or {} if
# the net has no placed pin
proc mirror_net_box {net} {
    set box {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set inst_box [[$iterm getInst] getBBox]
            set x [expr {([$inst_box xMin] + [$inst_box xMax]) / 2}]
            set y [expr {([$inst_box yMin] + [$inst_box yMax]) / 2}]
        }
        if {$box eq {}} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
    }
    foreach bterm [$net getBTerms] {
        lassign [$bterm getFirstPinLocation] found x y
        if {!$found} continue
        if {$box eq {}} {
            set box [list $x $y $x $y]
        } else {
            lassign $box x0 y0 x1 y1
            set box [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
        }
    }
    return $box
}

proc mirror_hpwl {nets} {
    set total 0
    foreach net $nets {
        set box [mirror_net_box $net]
        if {$box eq {}} continue
        lassign $box x0 y0 x1 y1
        incr total [expr {$x1 - $x0 + $y1 - $y0}]
    }
    return $total
}

# the nets of an instance that count: signal nets of at most
# mirror_max_pins pins
proc mirror_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || $net in $nets} continue
        if {[$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::mirror_max_pins} continue
        lappend nets $net
    }
    return $nets
}

# Returns the number of cells mirrored; prints the wirelength of the nets
# that count before and after.
proc mirror_for_wirelength {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set flip {R0 MY MY R0 MX R180 R180 MX}
    set cells {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED"} continue
        set master [$inst getMaster]
        if {[$master isBlock] || ![$master getSymmetryY]} continue
        if {![dict exists $flip [$inst getOrient]]} continue
        lappend cells [list [$inst getName] $inst]
    }
    set counted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > $::mirror_max_pins} continue
        lappend counted $net
    }
    set before [mirror_hpwl $counted]
    set mirrored 0
    foreach item [lsort -index 0 $cells] {
        set inst [lindex $item 1]
        set nets [mirror_nets $inst]
        if {![llength $nets]} continue
        set old [mirror_hpwl $nets]
        set orient [$inst getOrient]
        set box [$inst getBBox]
        set x [$box xMin]
        set y [$box yMin]
        $inst setOrient [dict get $flip $orient]
        $inst setLocation $x $y
        if {[mirror_hpwl $nets] < $old} {
            incr mirrored
        } else {
            $inst setOrient $orient
            $inst setLocation $x $y
        }
    }
    set after [mirror_hpwl $counted]
    puts [format "mirroring: %d of %d cells mirrored; wirelength of %d nets of at most %d pins %.1f um before, %.1f um after" \
        $mirrored [llength $cells] [llength $counted] $::mirror_max_pins \
        [expr {double($before) / $dbu}] [expr {double($after) / $dbu}]]
    return $mirrored
}
