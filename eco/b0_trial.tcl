source flow/setup.tcl

set a0 $::env(A0_BUILD)
read_db $a0/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
foreach corner {slow fast typical} {
    read_spef -corner $corner $a0/route.spef
}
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
    if {$net eq "NULL"} { error "net $name not found" }
    return $net
}

proc recurrence_slack {lane} {
    lassign [recurrence_paths $lane] through ends
    return [get_property [find_timing_paths -path_delay max -corner slow -through $through -to $ends] slack]
}

proc report_lanes {when} {
    foreach lane {0 1} {
        puts [format "%s: recurrence lane %d setup slack %.3f ns at ss" $when $lane [recurrence_slack $lane]]
    }
}

# A0 as routed
report_lanes "A0, routed"
set report $build/b0_trial_timing.rpt
foreach lane {0 1} {
    lassign [recurrence_paths $lane] through ends
    report_checks -path_delay max -corner slow -through $through -to $ends -digits 3 -fields {slew cap fanout} > $report.lane$lane
}

# free spares: inputs on a tie cell, outputs unused (a flop's Q may run on
# in its scan chain)
proc tied {net} {
    if {$net eq "NULL"} { return 0 }
    set iterm [driver $net]
    return [expr {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] eq "sky130_fd_sc_hd__conb_1"}]
}
proc free_spare {inst} {
    set master [$inst getMaster]
    set sequential [$master isSequential]
    set inputs 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            if {$sequential && $pin in {CLK SCD SCE}} continue
            if {![tied [$iterm getNet]]} { return 0 }
            incr inputs
        } elseif {!$sequential && [$iterm getNet] ne "NULL" && [llength [loads [$iterm getNet]]]} {
            return 0
        }
    }
    return [expr {$inputs > 0}]
}
proc family {master} {
    regsub {^sky130_fd_sc_hd__} [$master getName] {} name
    regsub {_[0-9]+$} $name {} name
    return $name
}
set spare_kinds {sdfrtp fa xor2 xnor2 mux2 nand2 nor2 and2 or2 a21oi o21ai inv buf}
set spares [dict create]
foreach inst [$block getInsts] {
    set kind [family [$inst getMaster]]
    if {$kind in $spare_kinds && [free_spare $inst]} { dict lappend spares $kind $inst }
}
dict for {kind insts} $spares { puts "[llength $insts] free $kind" }

# tap points
set taps [dict create]
foreach lane {0 1} {
    set p7 [net_named "sample_path\\\[$lane\\\].sampler/product\\\[7\\\]"]
    set carry [net_named "sample_path\\\[$lane\\\].carry_in"]
    dict set taps "lane $lane p\[7\]" [centre [[driver $p7] getInst]]
    foreach iterm [loads $carry] {
        puts [format "lane %d carry-in load %s/%s at %.1f um from p\[7\]" $lane [[$iterm getInst] getName] \
            [[$iterm getMTerm] getName] [distance [centre [$iterm getInst]] [dict get $taps "lane $lane p\[7\]"]]]
    }
}
foreach {label name} {
    "STATUS write decode" registers/_0936_
    "STATUS address" registers/_0935_
    "STATUS read, acknowledge_data[4]" registers/_0092_
    "write data bit 4" request_data\\\[4\\\]
    "tile inactive" stepper/_05298_
    "brick held" stepper/_05295_
} {
    dict set taps $label [centre [[driver [net_named $name]] getInst]]
}

set out [open $build/b0_trial_spares.txt w]
puts $out "tap x_um y_um kind nearest distance_um within_100um"
dict for {label point} $taps {
    puts [format "%s at %.1f %.1f um" $label {*}$point]
    foreach kind $spare_kinds {
        set best {}
        set near 0
        foreach inst [dict get $spares $kind] {
            set d [distance [centre $inst] $point]
            if {$d <= 100.0} { incr near }
            if {$best eq {} || $d < [lindex $best 1]} { set best [list [$inst getName] $d] }
        }
        puts $out [format "{%s} %.1f %.1f %s %s %.1f %d" $label {*}$point $kind {*}$best $near]
    }
}
close $out

# The swap on placement estimates, once from the buffered p[7] and once from
# the adder's own output, each against A0 on the same estimates.
estimate_parasitics -placement
report_lanes "A0, placement estimate"
proc swap {lane target} {
    set carry [net_named "sample_path\\\[$lane\\\].carry_in"]
    set moved [loads $carry]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $target
    }
    return $moved
}
proc restore {lane moved} {
    set carry [net_named "sample_path\\\[$lane\\\].carry_in"]
    foreach iterm $moved {
        $iterm disconnect
        $iterm connect $carry
    }
}
set choice {}
foreach source {product full_product} {
    set moved {}
    foreach lane {0 1} {
        set net [net_named [expr {$source eq "product" ? "sample_path\\\[$lane\\\].sampler/product\\\[7\\\]"
                                                        : "sample_path\\\[$lane\\\].sampler/u_product/full_product\\\[7\\\]"}]]
        dict set moved $lane [swap $lane $net]
    }
    estimate_parasitics -placement
    report_lanes "B0 from $source\[7\], placement estimate"
    set worst [expr {min([recurrence_slack 0], [recurrence_slack 1])}]
    if {$choice eq {} || $worst > [lindex $choice 1]} { set choice [list $source $worst] }
    dict for {lane iterms} $moved { restore $lane $iterms }
}
set source [lindex $choice 0]
puts "routing the swap from $source\[7\]"

# the chosen swap, routed with every other wire held
source flow/route_alone.tcl
global_route -start_incremental
set touched [dict create]
foreach lane {0 1} {
    set carry [net_named "sample_path\\\[$lane\\\].carry_in"]
    set net [net_named [expr {$source eq "product" ? "sample_path\\\[$lane\\\].sampler/product\\\[7\\\]"
                                                    : "sample_path\\\[$lane\\\].sampler/u_product/full_product\\\[7\\\]"}]]
    swap $lane $net
    dict set touched [$carry getName] $carry
    dict set touched [$net getName] $net
}
puts "[route_alone $touched $build/b0_trial_drc.rpt] routing violations left"
check_antennas -report_file $build/b0_trial_antenna.rpt

write_db $build/b0_trial.odb
