source flow/setup.tcl
source flow/names.tcl
source flow/routed.tcl
source flow/route_alone.tcl
source flow/cell_record.tcl
source flow/room.tcl

# Clock pins moved to other leaves of the built tree on the routed database,
# and the route stage's violations routed again: no cell is added or
# resized, and the only cells moved are those pushed apart along their row
# at a violation (flow/room.tcl); only the leaf nets that lose or gain a
# pin, the nets at the violations and the moved cells' nets are routed
# again (route_alone). Moving each lane's
# load_start to the leaf of most of its accumulators was tried here and
# made the recurrence worse (lane A 0.622 to 0.518 ns, lane B 1.101 to
# 0.783 ns on extracted routes); the cause was not analysed. The move below
# takes the leaf of the lane's worst recurrence endpoint instead, and only
# where the timing of the moved pin says it gains.
file delete -force $build/rehang_violations_left.rpt
read_db $build/route.odb
puts "[plain_clock_names] names without backslashes"
set ::clock_tree_built 1
read_sdc $sdc_file
parasitics_setup
routing_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_parasitics $build/route

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}
proc late {pin} { return [get_property [get_pins $pin] arrival_max_rise] }
proc clock_leaf {inst} { return [[$inst findITerm CLK] getNet] }

# registers, buffers and the clock source of a leaf
proc flop {inst} {
    set master [$inst getMaster]
    if {![$master isSequential] || [$inst findITerm CLK] eq "NULL"} { return 0 }
    if {[string match *clkp* [$master getName]]} { return 0 }
    return [expr {[$inst findITerm Q] ne "NULL" || [$inst findITerm Q_N] ne "NULL"}]
}
proc buffer_cell {inst} {
    return [string match {sky130_fd_sc_hd__*buf_*} [[$inst getMaster] getName]]
}
# the first cell up the tree that is no buffer (a clock gate), or the port
proc clock_source {net} {
    for {set depth 0} {$depth < 40} {incr depth} {
        if {[llength [$net getBTerms]]} { return "port [[lindex [$net getBTerms] 0] getName]" }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "NULL"} { return "undriven [$net getName]" }
        if {![buffer_cell $driver]} { return "cell [$driver getName]" }
        set net [[$driver findITerm A] getNet]
        if {$net eq "NULL"} { return "undriven buffer [$driver getName]" }
    }
    error "no clock source within 40 buffers of [$net getName]"
}
proc on_clk {inst} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    return [expr {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk"}]
}

# (register, new leaf net, reason) of every move
set moves {}

# Flip-flops at ports whose clock arrives over 0.4 ns from their mean at
# ss move to the nearest leaf within 300 um whose flops' arrival lies
# within 0.25 ns of that mean. The flops at ports are those on port paths,
# as the sign-off's clock check counts them: the timer's endpoints of each
# input's fanout and startpoints of each output's fanin, on clk. (A flop
# with D or Q within ten buffers of a port, the earlier rule, found 79 of
# them and left out the SRAM capture registers whose data reach an output:
# ray_states/read_capture[32] failed the port skew at 0.603 ns on the
# whole run of the carry select, runs/clock_detours.rst.) Clock gates are
# no such registers, and a leaf qualifies only if it has the same source as
# the flop's own leaf (the same clock gate, or the clock port through
# buffers alone), so that the flop's clock keeps its gating.
set port_cells [concat \
    [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -only_cells] \
    [get_fanin -to [all_outputs] -startpoints_only -flat -only_cells]]
set port_registers {}
foreach cell $port_cells {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL" || $inst in $port_registers || ![flop $inst] || ![on_clk $inst]} continue
    lappend port_registers $inst
}
set total 0.0
foreach inst $port_registers { set total [expr {$total + [late [$inst getName]/CLK]}] }
set mean [expr {$total / [llength $port_registers]}]
puts [format "%d flops at ports on clk, mean clock arrival %.3f ns at ss" [llength $port_registers] $mean]

# arrival of each free-running leaf of clk at ss, from one of its flops
set leaf_arrival [dict create]
foreach inst [$block getInsts] {
    if {![flop $inst]} continue
    set net [clock_leaf $inst]
    if {$net eq "NULL" || [dict exists $leaf_arrival [$net getName]]} continue
    if {![on_clk $inst]} continue
    dict set leaf_arrival [$net getName] [list $net [late [$inst getName]/CLK] [centre $inst] [clock_source $net]]
}
puts "[dict size $leaf_arrival] free-running leaves of clk"
foreach inst $port_registers {
    set arrival [late [$inst getName]/CLK]
    if {abs($arrival - $mean) <= 0.4} continue
    set source [clock_source [clock_leaf $inst]]
    lassign [centre $inst] x y
    set best {}
    set nearest {}
    dict for {name item} $leaf_arrival {
        lassign $item net leaf_late point leaf_source
        if {$leaf_source ne $source} continue
        set d [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        lappend nearest [list $d $leaf_late $name]
        if {abs($leaf_late - $mean) > 0.25 || $d > 300.0} continue
        if {$best eq {} || $d < [lindex $best 1]} { set best [list $net $d $leaf_late] }
    }
    puts [format "%s: clock at %.3f ns from %s; nearest leaves of that source:" [$inst getName] $arrival $source]
    foreach item [lrange [lsort -real -index 0 $nearest] 0 4] {
        puts [format "    %s %.0f um away at %.3f ns" [lindex $item 2] [lindex $item 0] [lindex $item 1]]
    }
    if {$best eq {}} {
        puts "    none within 300 um and 0.25 ns of the mean"
        continue
    }
    lappend moves [list $inst [lindex $best 0] [format "port register at %.3f ns, leaf %.0f um away at %.3f ns" \
        $arrival [lindex $best 1] [lindex $best 2]]]
}

# Each lane's opacity recurrence starts at its load_start register. On the
# clean checkout's final database lane A's worst path ran from load_start
# on one leaf to accumulator[0] on another; below the last common buffer
# the launch clock took 1.047 ns (late) and the capture clock 0.922 ns
# (early), 0.125 ns of the lane's 0.123 ns shortfall against 1.0 ns. With
# load_start on the endpoint's leaf, the timer gave lane A 0.991 ns (from
# 0.877) in a trial on that database with the SPEF of the old connection
# (runs/route_repair.rst). The pin moves if the leaf has the same clock source, its
# driver lies within 150 um, and the lane's slack at ss, timed with the
# pin on its new leaf, rises; else it stays.
foreach lane {0 1} {
    lassign [recurrence_paths $lane] through ends
    set path [find_timing_paths -path_delay max -corner slow -through $through -to $ends]
    set before_slack [get_property $path slack]
    set end_inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path endpoint]]]
    set start_inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $path startpoint]]]
    set leaf [clock_leaf $end_inst]
    set old [clock_leaf $start_inst]
    set what [format "lane %d: recurrence %.3f ns from %s to %s" $lane $before_slack [$start_inst getName] [$end_inst getName]]
    if {$leaf eq $old} { puts "$what, both on [$leaf getName]"; continue }
    if {[clock_source $leaf] ne [clock_source $old]} { puts "$what, leaves of other sources"; continue }
    set driver NULL
    foreach iterm [$leaf getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "NULL"} { error "leaf [$leaf getName] has no driver" }
    lassign [centre $driver] x0 y0
    lassign [centre $start_inst] x1 y1
    set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance > 150.0} { puts [format "%s, leaf driver %.0f um away" $what $distance]; continue }
    set pin [$start_inst findITerm CLK]
    $pin disconnect
    $pin connect $leaf
    set after_slack [get_property [find_timing_paths -path_delay max -corner slow -through $through -to $ends] slack]
    $pin disconnect
    $pin connect $old
    puts [format "%s; on %s (driver %.0f um away) %.3f ns" $what [$leaf getName] $distance $after_slack]
    if {$after_slack > $before_slack} {
        lappend moves [list $start_inst $leaf [format "recurrence start, lane %d: %.3f to %.3f ns in the trial" $lane $before_slack $after_slack]]
    }
}

# The clock pins move first, so that the global routes below see them.
global_route -start_incremental
set touched [dict create]
foreach move $moves {
    lassign $move inst leaf reason
    set pin [$inst findITerm CLK]
    set old [$pin getNet]
    if {$old eq $leaf} {
        puts "[$inst getName]: already on [$leaf getName] ($reason)"
        continue
    }
    if {[clock_source $old] ne [clock_source $leaf]} {
        error "[$inst getName]: [$leaf getName] comes from [clock_source $leaf], its leaf from [clock_source $old]"
    }
    set before [late [$inst getName]/CLK]
    $pin disconnect
    $pin connect $leaf
    dict set touched [$old getName] $old
    dict set touched [$leaf getName] $leaf
    puts [format "%s: clock pin moved from %s to %s (%s; %.3f ns before)" [$inst getName] [$old getName] [$leaf getName] $reason $before]
}
if {![dict size $touched]} { error "no clock pin to move" }

# Violations that the route stage's detailed routing left (route_drc.rpt)
# are routed again here with the moved leaves, with guides from the first
# global route below: on the RTL with the synchronizer wrapper a scratch
# run of the route stage still had 4 violations from its pass 32 to pass
# 41 (runs/reset_crossings.rst). The nets named in them are taken, and
# with them every signal net of the cells within 1 um of each violation
# and every net whose li1, mcon or met1 wire crosses those cells, since
# retries of the named nets alone, among held neighbours, had taken 378
# such violations in the stepper's register cluster only to 87 in three
# tries (same record, section Third start of the route stage). A net named there that no
# longer exists stops the stage.
# The cells on either side of each violation are first pushed apart in
# their row (room_at_violations), and their nets, with those whose wires
# cross them, are routed again with pin access computed afresh.
set moved [room_at_violations $build/route_drc.rpt]
set left [dict create]
if {[llength $moved]} {
    dict for {name net} [eco_nets $moved] { dict set left $name $net }
}
foreach name [route_alone_report_nets $build/route_drc.rpt] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { error "net $name of the route stage's violations not found" }
    dict set left $name $net
}
set near [route_alone_report_cells $build/route_drc.rpt 1.0]
foreach inst $near {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        dict set left [$net getName] $net
    }
}
if {[llength $near]} {
    foreach net [nets_over $near] { dict set left [$net getName] $net }
}
set added 0
dict for {name net} $left {
    if {[$net isSpecial] || [dict exists $touched $name]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    dict set touched $name $net
    incr added
}
puts "route stage's violations: [llength $moved] cells moved, [llength $near] cells near them, $added nets routed again"

# Nets that the route stage's incremental global route sent round the
# SRAMs: on the whole run of the carry select, clknet_6_13__leaf_clk_regs
# (from below bank[2] to its two clock buffers and four leaf buffers in the
# north strip) had 7,726 um of wire for a 979 um half perimeter, down to
# the south edge and back up the west edge, and gave the leaves above
# bank[2] 4.4 ns of slew and the hold misses there (-1.838 ns at ff); 63
# signal nets were so detoured as well (registers/net11287: 4,661 um for
# 406), among them the worst slew pins at ss.
# A net of more than 2.5 times its pins' half perimeter and over 300 um
# longer than it is a candidate (bank_read1_data[22], an SRAM output of a
# 27.56 fF limit, ran 440 um for pins 17 um apart, and a diode put on its
# detour left it at 49 fF on the final database; runs/detours.rst).
# Three global routes of every net (as route_alone's full_global), with
# the route stage's layer adjustments and with those less by 0.05 and by
# 0.10 (not below 0), give each candidate guides, and it takes the shortest (with
# adjustments more by 0.05 the global router was still removing overflow after 40
# minutes, one clock rule after another turned off); a candidate whose guides are under
# 0.8 times its wire and over 300 um shorter is routed again with exactly
# those guides (route_alone's "given"), the others keep their wires. The
# north strip's nets come out of each global route differently: in a
# first try of this stage a second global route, run for the routing,
# gave net11363 6,726 um where the first had given it 138 um of guides,
# and kept clknet_6_13__leaf_clk_regs at 4,966 um, where an earlier run
# had given it 2,172 (runs/detours.rst). The moved pins' leaves take the
# first global route's guides.
# the route stage's layer adjustments
set route_adjustments {met1 0.30 met2 0.10 met3 0.00 met4 0.00}
set candidates {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set length [wire_length $net]
    set half [pins_half_perimeter $net]
    if {$length > 2.5 * $half && $length - $half > 300.0} { lappend candidates $net }
}
set ::route_alone_given [dict create]
set best [dict create]
foreach variant {0 1 2} {
    set step [lindex {0.0 -0.05 -0.10} $variant]
    foreach {layer value} $route_adjustments {
        set_global_routing_layer_adjustment $layer [expr {max(0.0, $value + $step)}]
    }
    set routes [global_route_guides [concat $candidates [dict values $touched]]]
    if {$variant == 0} {
        dict for {name net} $touched { dict set ::route_alone_given $name [lindex [dict get $routes $name] 1] }
    }
    foreach net $candidates {
        set name [$net getName]
        set route [dict get $routes $name]
        if {![dict exists $best $name] || [lindex $route 0] < [lindex [dict get $best $name] 0]} {
            dict set best $name [list {*}$route $variant]
        }
    }
}
foreach {layer value} $route_adjustments {
    set_global_routing_layer_adjustment $layer $value
}
set detoured {}
foreach net $candidates {
    set length [wire_length $net]
    lassign [dict get $best [$net getName]] guide guides variant
    set what [format "%s net %s: %.0f um of wire for a %.0f um half perimeter, %.0f um of guides (global route %d)" \
        [string tolower [$net getSigType]] [$net getName] $length [pins_half_perimeter $net] $guide $variant]
    if {$guide < 0.8 * $length && $length - $guide > 300.0} {
        lappend detoured $net
        dict set touched [$net getName] $net
        dict set ::route_alone_given [$net getName] $guides
        puts "$what: routed again"
    } else {
        puts "$what: kept"
    }
}

set ::route_alone_passes 20
set violations [route_alone $touched $build/rehang_drc.rpt [expr {[llength $moved] > 0}] given]
foreach net $detoured {
    puts [format "net %s: %.0f um of wire after routing" [$net getName] [wire_length $net]]
}
# The nets named in violations left, held ones among them, are routed again
# in a new session (route_alone_retry): in this one the router stopped on
# them with DRT-0218 or DRT-0053 (runs/clock_detours.rst). Their guides
# come from a new global route and their own wires, so that a net routed
# again above keeps the way it found.
if {$violations > 0} {
    route_alone_retry rehang $build/rehang_drc.rpt 1 0 both
    return
}
rehang_finish
# The moved pins' timing is read on the extracted final database (make
# recurrence, the sign-off's clocks check).
