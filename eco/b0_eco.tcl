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

proc take_spare {kind point} {
    set best {}
    foreach inst [dict get $::spares $kind] {
        set d [distance [centre $inst] $point]
        if {$best eq {} || $d < [lindex $best 1]} { set best [list $inst $d] }
    }
    if {$best eq {}} { error "no free $kind spare left" }
    lassign $best inst d
    dict set ::spares $kind [lsearch -all -inline -not -exact [dict get $::spares $kind] $inst]
    return $inst
}

# A net and the copies that non-inverting buffers make of it. A new load
# taps the copy that is nearest, counting 20 um for each load it has and
# the half perimeter of its pins, since the whole tapped net is routed
# again: a long copy between two repair buffers, tapped for the status
# flop's reset, crossed SRAM pins and kept a short there.
proc tap_cost {net point} {
    set box [$net getTermBBox]
    set span [expr {([$box xMax] - [$box xMin] + [$box yMax] - [$box yMin]) / double($::dbu)}]
    return [expr {[distance [centre [[driver $net] getInst]] $point] + 20.0 * [llength [loads $net]] + $span}]
}
proc nearest_copy {net point} {
    set best [list $net [tap_cost $net $point]]
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        foreach iterm [loads $current] {
            set inst [$iterm getInst]
            if {[family [$inst getMaster]] ne "buf"} continue
            set copy [[$inst findITerm X] getNet]
            if {$copy eq "NULL"} continue
            lappend queue $copy
            set cost [tap_cost $copy $point]
            if {$cost < [lindex $best 1]} { set best [list $copy $cost] }
        }
    }
    return [lindex $best 0]
}

set touched [dict create]
proc touch {net} {
    dict set ::touched [$net getName] $net
}

proc rewire {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

source flow/route_alone.tcl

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
set status_address [tap registers/_0935_ nor2]
set status_clear_n [tap registers/_0936_ nand3 [list [$status_address getName]]]
set read_idle [tap registers/_0217_ inv [list registers/_0216_]]
set tile_inactive [tap stepper/_05298_ inv [list stepper/tile_active]]
set brick_held [tap stepper/_05295_ nand2 [list stepper/_05293_ stepper/_05294_]]
tap stepper/_05293_ inv [list stepper/held\\\[0\\\]]
tap stepper/_05294_ inv [list stepper/held\\\[1\\\]]
set write_data [tap request_data\\\[4\\\] sdfrbp]
set core_reset [net_named core_reset_n]
set capture [[$block findInst registers/acknowledge_data\\\[4\\\]\$_DFFE_PN0P_] findITerm D]
set inverter [[driver [$capture getNet]] getInst]
if {[family [$inverter getMaster]] ne "inv"} { error "acknowledge_data\[4\] is not loaded through an inverter" }
set read_hold_n [[$inverter findITerm A] getNet]

proc middle {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}
set points [lmap net [list $status_clear_n $write_data $tile_inactive $brick_held] {centre [[driver $net] getInst]}]
lappend points [centre [$capture getInst]]

set flop [take_spare sdfrtp [middle $points]]
use_spare $flop status_bit
set status [[$flop findITerm Q] getNet]
set here [centre $flop]
rewire [$flop findITerm RESET_B] [nearest_copy $core_reset $here]

# each gate: kind, name of its output, inputs by pin, and the register
# beside which it is taken. The register file spreads over 540 um. The gate
# that drives acknowledge_data[4] sits by that register, so that A0's read
# path keeps its short wire, and every other gate by the new bit, so that the
# STATUS decode (a nor2_1 that A0's status bits share) gets no long load.
set gates {
    inv   write_data_n  {A write_data}                                    bit
    o21ai status_keep_n {A1 status_clear_n A2 write_data_n B1 status}     bit
    o21ai status_next   {A1 tile_inactive A2 brick_held B1 status_keep_n} bit
    nand2 status_read_n {A status_address B status}                       bit
    o21ai capture_next  {A1 read_idle A2 status_read_n B1 read_hold_n}   capture
}
set nets [dict create write_data $write_data status_clear_n $status_clear_n status $status \
    tile_inactive $tile_inactive brick_held $brick_held status_address $status_address \
    read_idle $read_idle read_hold_n $read_hold_n]
set anchors [dict create bit $here capture [centre [$capture getInst]]]
# Experiments on the short that the ECO leaves (runs/b0_eco.rst), unset in
# the flow: B0_READ_IDLE_NET names a buffered copy of read_idle to tap in
# place of the nearest one, and B0_CAPTURE_RANK takes the n-th nearest
# spare for capture_next.
set read_idle_net [expr {[info exists ::env(B0_READ_IDLE_NET)] ? $::env(B0_READ_IDLE_NET) : ""}]
set capture_rank [expr {[info exists ::env(B0_CAPTURE_RANK)] ? $::env(B0_CAPTURE_RANK) : 1}]
foreach {kind output inputs register} $gates {
    set anchor [dict get $anchors $register]
    if {$output eq "capture_next"} {
        for {set rank 1} {$rank < $capture_rank} {incr rank} {
            puts "capture_next: spare [[take_spare $kind $anchor] getName] passed over"
        }
    }
    set gate [take_spare $kind $anchor]
    use_spare $gate status_bit
    foreach {pin name} $inputs {
        if {$name eq "read_idle" && $read_idle_net ne ""} {
            set copy [net_named $read_idle_net]
            if {[source_name $copy] ne [$read_idle getName]} { error "$read_idle_net is not a copy of [$read_idle getName]" }
        } else {
            set copy [nearest_copy [dict get $nets $name] [centre $gate]]
        }
        rewire [$gate findITerm $pin] $copy
    }
    set net [odb::dbNet_create $block b0_$output]
    [$gate findITerm [expr {$kind in {and2 or2 mux2 buf} ? "X" : "Y"}]] connect $net
    touch $net
    dict set nets $output $net
}
rewire [$flop findITerm D] [dict get $nets status_next]
rewire $capture [dict get $nets capture_next]
foreach inst $guarded { $inst setDoNotTouch 1 }

puts "[llength $used] spare cells used, [dict size $touched] nets to route"
dict for {name net} $touched { puts "  $name: [llength [$net getITerms]] pins" }
foreach entry $used { puts "  [join $entry]" }
# B0_KEEP_WIRES=1 (an experiment, unset in the flow) puts back the wires
# that the incremental global route takes from nets crossing its overflow.
set keep_wires [expr {[info exists ::env(B0_KEEP_WIRES)] ? $::env(B0_KEEP_WIRES) : 0}]
# Pin access is computed again: on the timing ECO's database, whose route
# computed it afresh, the stored access points left pins outside their
# guides (DRT-0215, then DRT-0218 on registers/net9273 and four more).
set violations [route_alone $touched $build/b0_drc.rpt 1 0 $keep_wires]
# A violation left here is routed again in a session of its own
# (eco/b0_clean.tcl, run after this script): a second detailed route in
# this session stopped with DRT-0053 on the net of the first one's
# violation.
puts "[check_antennas -report_file $build/b0_antenna.rpt] nets over the antenna ratio"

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
