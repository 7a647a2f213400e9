source flow/setup.tcl

read_db $::env(A0_BUILD)/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
parasitics_setup
routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {from to} {
    lassign $from x0 y0
    lassign $to x1 y1
    return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc loads {net} {
    return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "tap net $name not found" }
    return $net
}

proc family {master} {
    regsub {^sky130_fd_sc_hd__} [$master getName] {} name
    regsub {_[0-9]+$} $name {} name
    return $name
}

# cells as they stand, to prove at the end that none was added, moved or resized
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

# free spares by family: every data input on a tie cell and no output in use
# (a flop's Q runs on in its scan chain)
proc tied {net} {
    if {$net eq "NULL"} { return 0 }
    set iterm [driver $net]
    return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"}]
}
proc free_spare {inst} {
    set sequential [[$inst getMaster] isSequential]
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        if {[$iterm isInputSignal]} {
            if {$sequential && [[$iterm getMTerm] getName] in {CLK SCD SCE}} continue
            if {![tied [$iterm getNet]]} { return 0 }
            incr inputs
        } elseif {!$sequential && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]]} {
            return 0
        }
    }
    return [expr {$inputs > 0}]
}
set spares [dict create]
foreach inst [$block getInsts] {
    set kind [family [$inst getMaster]]
    if {$kind in {sdfrtp nand2 nor2 and2 or2 inv a21oi o21ai mux2 xor2 xnor2 buf}
        && [free_spare $inst]} {
        dict lappend spares $kind $inst
    }
}

proc take_spare {inst} {
    set kind [family [$inst getMaster]]
    dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $inst]
    return $inst
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# the wire that a new pin at point adds to a net: its distance to the
# nearest pin already on the net
proc added_wire {net point} {
    set best {}
    foreach iterm [$net getITerms] {
        set d [distance [pin_centre $iterm] $point]
        if {$best eq {} || $d < $best} { set best $d }
    }
    return $best
}

# a net and the copies that non-inverting buffers make of it
proc copies {net} {
    set found [list $net]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [loads $current] {
            set inst [$iterm getInst]
            if {[family [$inst getMaster]] ne "buf"} continue
            set copy [[$inst findITerm X] getNet]
            if {$copy eq "NULL" || $copy in $found} continue
            lappend found $copy
            lappend queue $copy
        }
    }
    return $found
}

# the copy of a net that a new pin at point joins with the least wire
proc nearest_copy {net point} {
    set best {}
    foreach copy [copies $net] {
        set cost [added_wire $copy $point]
        if {$best eq {} || $cost < [lindex $best 1]} { set best [list $copy $cost] }
    }
    return [lindex $best 0]
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

# pins that leave and join each net, by net name
set gone [dict create]
set joined [dict create]
proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        touch $old
        dict lappend ::gone [$old getName] $iterm
    }
    $iterm disconnect
    $iterm connect $net
    touch $net
    dict lappend ::joined [$net getName] $iterm
}

source flow/route_alone.tcl
source eco/b0_wires.tcl

# spare gates are dont_touch, which odb enforces on their pins, so the
# flag is lifted while they are wired and set again afterwards
set used {}
set guarded {}
proc use_spare {inst change} {
    lappend ::used [list [$inst getName] [[$inst getMaster] getName] $change]
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend ::guarded $inst
    }
}

global_route -start_incremental

# Rounding: each lane's carry-in leaves its tie cell for p[7], taken from
# the product's buffered copy of the bit, which has no other load.
foreach tie [$block getInsts] {
    if {![string match *carry_tie/u_cell [$tie getName]]} continue
    regexp {sample_path\\\[([0-9]+)\\\]} [$tie getName] -> lane
    set carry [[$tie findITerm LO] getNet]
    set p7 [net_named "sample_path\\\[$lane\\\].sampler/product\\\[7\\\]"]
    if {[family [[[driver $p7] getInst] getMaster]] ne "buf"} { error "p\[7\] of lane $lane is not driven by a buffer" }
    foreach iterm [loads $carry] {
        rewire $iterm $p7
    }
    puts "lane $lane: carry-in from [$p7 getName]"
}

# Status bit 4: set while the tile waits for its next brick (tile_active
# with no brick held), cleared by a write of 1 to STATUS bit 4, reset with
# the core. The decode nets come from A0's synthesis and are checked by the
# cells that drive them.
# the net that a chain of repair buffers copies
proc source_name {net} {
    while {1} {
        set iterm [driver $net]
        if {$iterm eq "NULL" || [family [[$iterm getInst] getMaster]] ne "buf"} { return [$net getName] }
        set net [[[$iterm getInst] findITerm A] getNet]
    }
}
proc tap {name kind {inputs {}}} {
    set net [net_named $name]
    set inst [[driver $net] getInst]
    if {[family [$inst getMaster]] ne $kind} { error "$name is driven by [[$inst getMaster] getName], not $kind" }
    foreach input $inputs {
        set found 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [source_name [$iterm getNet]] eq $input} { set found 1 }
        }
        if {!$found} { error "$name is not formed from $input" }
    }
    return $net
}
set status_address [tap registers/_0878_ nor2]
set status_clear_n [tap registers/_0987_ nand3 [list [$status_address getName]]]
set tile_inactive [tap stepper/_05283_ inv [list stepper/tile_active]]
set held_first [tap stepper/held\\\[0\\\] sdfrbp]
set held_second [tap stepper/held\\\[1\\\] sdfrbp]
set write_data [tap request_data\\\[4\\\] sedfxbp]
set core_reset [net_named core_reset_n]
set capture [[$block findInst registers/acknowledge_data\\\[4\\\]\$_DFFE_PP_] findITerm D]
set read_bit [$capture getNet]
if {[source_name $read_bit] ne "registers/read_value\\\[4\\\]"} { error "acknowledge_data\[4\] is not loaded from read_value\[4\]" }

# Each gate: kind, output, inputs by pin. Every gate takes the free spare
# that adds the least wire, summed over its inputs (to the nearest pin of
# the nearest copy of each tapped net, or to the gate that drives it) and
# its loads; three rounds let each choice see the others.
# The two o21ai_1 spares of the status bit's next-state chain each drive
# a spare buf_2 that drives the long new net: on B0 of the run of
# runs/detours.rst they drove 66 and 56 fF of new wire themselves (2.27 and
# 1.68 ns at ss), on the path that missed setup by 0.176 ns into the
# status flop. A buffer's input wire counts four times in its cost, so
# that it stands by the weak gate that drives it.
set gates {
    sdfrtp status         {D status_next_b RESET_B core_reset}
    inv    write_data_n   {A write_data}
    o21ai  status_keep_n  {A1 status_clear_n A2 write_data_n B1 status}
    buf    status_keep_b  {A status_keep_n}
    or2    brick_held     {A held_first B held_second}
    o21ai  status_next    {A1 tile_inactive A2 brick_held B1 status_keep_b}
    buf    status_next_b  {A status_next}
    a21oi  capture_next_n {A1 status_address A2 status B1 read_bit}
    inv    capture_next   {A capture_next_n}
}
set gate_kind [dict create]
foreach {kind output inputs} $gates { dict set gate_kind $output $kind }
set nets [dict create write_data $write_data status_clear_n $status_clear_n \
    tile_inactive $tile_inactive held_first $held_first held_second $held_second \
    status_address $status_address read_bit $read_bit core_reset $core_reset]
set tap_points [dict create]
dict for {name net} $nets {
    set points {}
    foreach copy [copies $net] {
        foreach iterm [$copy getITerms] { lappend points [pin_centre $iterm] }
    }
    dict set tap_points $name $points
}
set loads_of [dict create capture_next [list [pin_centre $capture]]]

proc nearest_point {points point} {
    set best {}
    foreach other $points {
        set d [distance $other $point]
        if {$best eq {} || $d < $best} { set best $d }
    }
    return $best
}
proc gate_cost {output inputs point places} {
    set cost 0.0
    set weight [expr {[dict get $::gate_kind $output] eq "buf" ? 4.0 : 1.0}]
    foreach {pin name} $inputs {
        if {[dict exists $::tap_points $name]} {
            set cost [expr {$cost + $weight * [nearest_point [dict get $::tap_points $name] $point]}]
        } elseif {[dict exists $places $name]} {
            set cost [expr {$cost + $weight * [distance [dict get $places $name] $point]}]
        }
    }
    foreach {kind other other_inputs} $::gates {
        if {$other ne $output && [dict exists $places $other] && $output in $other_inputs} {
            set load_weight [expr {$kind eq "buf" ? 4.0 : 1.0}]
            set cost [expr {$cost + $load_weight * [distance [dict get $places $other] $point]}]
        }
    }
    if {[dict exists $::loads_of $output]} {
        set cost [expr {$cost + [nearest_point [dict get $::loads_of $output] $point] * [llength [dict get $::loads_of $output]]}]
    }
    return $cost
}
set chosen [dict create]
set places [dict create]
set clear [dict create]
for {set round 1} {$round <= 3} {incr round} {
    foreach {kind output inputs} $gates {
        set taken [lmap {other inst} $chosen {expr {$other ne $output ? $inst : [continue]}}]
        set ranked {}
        foreach inst [dict get $spares $kind] {
            if {$inst in $taken} continue
            lappend ranked [list $inst [gate_cost $output $inputs [centre $inst] $places]]
        }
        set best {}
        foreach item [lsort -real -index 1 $ranked] {
            set inst [lindex $item 0]
            if {![dict exists $clear $inst]} { dict set clear $inst [spare_clear $inst] }
            if {[dict get $clear $inst]} { set best $item; break }
        }
        if {$best eq {}} { error "no free $kind spare left" }
        dict set chosen $output [lindex $best 0]
        dict set places $output [centre [lindex $best 0]]
        if {$round == 3} { puts [format "%-14s %-12s %7.1f um of wire" $output [[lindex $best 0] getName] [lindex $best 1]] }
    }
}
puts "[llength [lmap {inst ok} $clear {expr {$ok ? [continue] : $inst}}]] spares passed over: their tie net runs over a pin, or would fall into pieces without it"

# outputs first, then inputs, each from the copy nearest to its pin
foreach {kind output inputs} $gates {
    set gate [take_spare [dict get $chosen $output]]
    use_spare $gate status_bit
    if {$kind eq "sdfrtp"} {
        dict set nets $output [[$gate findITerm Q] getNet]
        continue
    }
    set net [odb::dbNet_create $block b0_$output]
    [$gate findITerm [expr {$kind in {and2 or2 mux2 buf} ? "X" : "Y"}]] connect $net
    touch $net
    dict set nets $output $net
}
foreach {kind output inputs} $gates {
    set gate [dict get $chosen $output]
    foreach {pin name} $inputs {
        set iterm [$gate findITerm $pin]
        set net [dict get $nets $name]
        if {[dict exists $tap_points $name]} {
            set net [nearest_copy $net [pin_centre $iterm]]
        }
        rewire $iterm $net
    }
}
rewire $capture [dict get $nets capture_next]
foreach inst $guarded { $inst setDoNotTouch 1 }

puts "[llength $used] spare cells used, [dict size $touched] nets touched"
dict for {name net} $touched {
    set in [expr {[dict exists $joined $name] ? [llength [dict get $joined $name]] : 0}]
    set out [expr {[dict exists $gone $name] ? [llength [dict get $gone $name]] : 0}]
    puts "  $name: [llength [$net getITerms]] pins, $in joined, $out left"
}
foreach entry $used { puts "  [join $entry]" }

# Nets that only lose pins keep their wires less the branches to those
# pins; the others are routed again alone.
set routed [dict create]
set pins {}
dict for {name net} $touched {
    if {[dict exists $joined $name]} {
        dict set routed $name $net
        lappend pins {*}[$net getITerms]
    }
}
set a0_vias [pin_vias [dict values $touched] $pins]
dict for {name net} $touched {
    if {[dict exists $routed $name]} continue
    set taken [trim_wire $net [dict get $gone $name]]
    set wire [$net getWire]
    puts "$name trimmed: [llength $taken] shapes off, [expr {$wire eq "NULL" ? 0 : [llength [wire_elements $wire]]}] kept"
    if {$wire ne "NULL" && ![trim_connected $net [wire_elements $wire] {} {}]} { error "$name: its trimmed wire does not join its pins" }
}

# The router takes the preferred access points from the database. Each
# pin that had a via in A0 keeps that place (a moved via whose li1 square
# stood past the pin changed li1), and every other pin gets a place where
# the via's li1 square lies inside the pin's li1.
route_alone_clear_access
set held {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
        $net setSpecial
        lappend held $net
    }
}
pin_access
foreach net $held { $net clearSpecial }
set default_via [[ord::get_db_tech] findVia L1M1_PR_MR]
set targets [dict create]
set counts [dict create held 0 moved 0 shared 0 inside 0 off 0]
foreach iterm $pins {
    if {[[$iterm getInst] isBlock]} continue
    if {[dict exists $a0_vias [$iterm getName]]} {
        lassign [dict get $a0_vias [$iterm getName]] x y via
        if {![catch {set_access $iterm $x $y $via} moved]} {
            dict incr counts [expr {$moved ? "moved" : "held"}]
            dict set targets [$iterm getName] [list $x $y]
            continue
        }
        # Cells of one access pattern share the point; where another pin
        # placed it already, it serves if both vias lie inside their pins.
        # Where one of the two vias would stand past the pin, the pin
        # takes the shared point all the same, and its via moves off A0's
        # place, which b0-base-layers judges: on the whole run of the carry
        # select one pin so stopped the ECO (registers/place8278/X, A0's via
        # 30 nm above the point that its pattern shares; runs/clock_detours.rst).
        lassign [access_place $iterm] px py
        set rects [pin_rects $iterm li1]
        if {![box_covered [via_box $via $x $y li1] $rects] || ![box_covered [via_box $via $px $py li1] $rects]} {
            puts "[$iterm getName]: the access point for A0's via at ($x, $y) is taken by another pin; the via goes to ($px, $py)"
            dict incr counts off
            dict set targets [$iterm getName] [list $px $py]
            continue
        }
        dict incr counts shared
        dict set targets [$iterm getName] [list $px $py]
        continue
    }
    if {![llength [$iterm getPrefAccessPoints]]} { error "[$iterm getName] has no access point" }
    lassign [access_place $iterm] x y
    if {![box_covered [via_box $default_via $x $y li1] [pin_rects $iterm li1]]} {
        set point [point_inside_pin $iterm $default_via $x $y]
        if {$point eq {}} { error "[$iterm getName]: no place for a via inside the pin" }
        lassign $point x y
        if {[catch {set_access $iterm $x $y $default_via}]} {
            lassign [access_place $iterm] x y
            if {![box_covered [via_box $default_via $x $y li1] [pin_rects $iterm li1]]} { error "[$iterm getName]: its access point is taken by another pin" }
            dict incr counts shared
        } else {
            dict incr counts inside
        }
    }
    dict set targets [$iterm getName] [list $x $y]
}
puts "access: [dict get $counts held] pins at A0's via as found, [dict get $counts moved] set back to A0's via, [dict get $counts shared] on a shared point inside the pin, [dict get $counts inside] set inside the pin, [dict get $counts off] off A0's via"

puts "[dict size $routed] nets to route"
# The wires that the incremental global route takes are put back: it takes
# those of the trimmed nets too, whose pins changed, and they would be
# routed again.
set violations [route_alone $routed $build/b0_drc.rpt 0 0 1]
# A violation left here is routed again in a session of its own
# (eco/b0_clean.tcl, run after this script): a second detailed route in
# this session stopped with DRT-0053 on the net of the first one's
# violation.
puts "[check_antennas -report_file $build/b0_antenna.rpt] nets over the antenna ratio"

# every via at a pin where it was set
set off 0
dict for {name net} $routed {
    if {[$net getWire] eq "NULL"} continue
    foreach element [wire_elements [$net getWire]] {
        if {[lindex $element 0] ne "via" || [[[lindex $element 1] getBottomLayer] getName] ne "li1"} continue
        lassign $element kind via x y
        set pin {}
        foreach iterm [$net getITerms] {
            foreach rect [pin_rects $iterm li1] {
                if {[boxes_touch [list $x $y $x $y] $rect]} { set pin $iterm }
            }
        }
        if {$pin eq {}} {
            puts "via at ($x, $y) of $name on no pin"
            incr off
        } elseif {[dict get $targets [$pin getName]] ne [list $x $y]} {
            puts "via at ($x, $y) of $name, on [$pin getName], not at [dict get $targets [$pin getName]]"
            incr off
        }
    }
}
puts "$off vias at pins away from their set place"

# metal only
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {![dict exists $before $name]} { error "cell $name was added" }
    if {[dict get $before $name] ne $now} { error "cell $name was moved or resized" }
}
if {[dict size $before] != [llength [$block getInsts]]} { error "cells were removed" }

set file [open $build/b0_spares_used.txt w]
puts $file "instance cell change"
foreach entry $used { puts $file [join $entry] }
close $file
# The route's database; eco/b0_clean.tcl routes the nets of any violation
# left again in a session of its own and writes B0's final database.
save_stage eco_route
puts "$violations routing violations left after the ECO route (see $build/b0_drc.rpt)"
