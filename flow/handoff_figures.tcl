read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set work $::env(HANDOFF_WORK)

proc um {value} { format %.2f [expr {$value / double($::dbu)}] }

proc row {args} {
    puts "   * - [lindex $args 0]"
    foreach cell [lrange $args 1 end] { puts [string trimright "     - $cell"] }
}

puts "database [file normalize $::env(DATABASE)]"
puts "sha256 [lindex [exec sha256sum $::env(DATABASE)] 0]"

# signal pins by bus, edge and layer
set groups [dict create]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bus [regsub {\[\d+\]$} [$bterm getName] ""]
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == [$die yMax]} {
                set edge north
                set along [list [$box xMin] [$box xMax]]
            } elseif {[$box yMin] == [$die yMin]} {
                set edge south
                set along [list [$box xMin] [$box xMax]]
            } elseif {[$box xMin] == [$die xMin]} {
                set edge west
                set along [list [$box yMin] [$box yMax]]
            } elseif {[$box xMax] == [$die xMax]} {
                set edge east
                set along [list [$box yMin] [$box yMax]]
            } else {
                error "[$bterm getName] lies on no edge of the die"
            }
            set key [list $edge $bus [[$box getTechLayer] getName]]
            dict lappend groups $key {*}$along
            dict set bits $key [$bterm getName] 1
        }
    }
}
puts "\npins: edge, port, layer, pins, from um, to um"
set rows {}
dict for {key span} $groups {
    lassign $key edge bus layer
    lappend rows [list [lsearch {west east north south} $edge] [tcl::mathfunc::min {*}$span] \
        $edge "``$bus``" $layer [dict size [dict get $bits $key]] \
        [um [tcl::mathfunc::min {*}$span]] [um [tcl::mathfunc::max {*}$span]]]
}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    row {*}[lrange $item 2 end]
}

# supply pins
puts "\nsupply: net, layer, straps, width um, pitch um, lowest centre um, from x um, to x um"
foreach net {VDD VSS} {
    set boxes {}
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] { lappend boxes $box }
    }
    set boxes [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $boxes]
    set first [lindex $boxes 0]
    set pitches [lsort -unique [lmap a [lrange $boxes 0 end-1] b [lrange $boxes 1 end] {expr {[$b yMin] - [$a yMin]}}]]
    row $net [[$first getTechLayer] getName] [llength $boxes] [um [$first getDY]] [join [lmap pitch $pitches {um $pitch}] ", "] \
        [um [expr {([$first yMin] + [$first yMax]) / 2}]] [um [$first xMin]] [um [$first xMax]]
}

# insertion delay of each tree, from the model sessions
puts "\nclocks: clock, corner, registers, mean ns, earliest ns, latest ns"
foreach clock {clk axil_clk} {
    foreach corner $::env(CORNERS) {
        set channel [open $work/clocks_$corner.txt]
        foreach line [lrange [split [string trim [read $channel]] \n] 1 end] {
            lassign $line name registers mean earliest latest
            if {$name eq $clock} { row "``$clock``" $corner $registers $mean $earliest $latest }
        }
        close $channel
    }
}

# port timing of the models, clock-to-output at the SDC's loads
proc interface {port} {
    foreach {pattern name} {s_axis_voxel_* voxel m_axis_pixel_* pixel s_axil_* axi-lite irq axi-lite
        scan_* scan *rst_n resets} {
        if {[string match $pattern $port]} { return $name }
    }
    return {}
}

proc at_load {index values load} {
    foreach x0 [lrange $index 0 end-1] x1 [lrange $index 1 end] y0 [lrange $values 0 end-1] y1 [lrange $values 1 end] {
        if {$load <= $x1} { return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}] }
    }
    error "load $load beyond the table"
}

proc worst {key value side} {
    if {![dict exists $::timing $key] || ($side eq "max" ? $value > [dict get $::timing $key] : $value < [dict get $::timing $key])} {
        dict set ::timing $key $value
    }
}

puts "\nmodels: interface, corner, setup ns, hold ns, clock-to-output min ns, max ns"
foreach corner $::env(CORNERS) {
    set timing [dict create]
    set group {}
    set table {}
    set channel [open [file dirname $work]/[$block getName]_$corner.lib]
    while {[gets $channel line] >= 0} {
        if {[regexp {^    pin\("(.+)"\)} $line -> pin]} {
            set group [interface $pin]
            set load [expr {[string match m_axis_pixel_* $pin] ? 0.025 : 0.010}]
        } elseif {[regexp {^      capacitance : ([0-9.]+);} $line -> farads] && $pin in {clk axil_clk}} {
            dict set capacitance $pin $corner $farads
        } elseif {[regexp {timing_type : (\w+);} $line -> type]} {
        } elseif {[regexp {^\s*(\w+)\((?:\w+)\) \{} $line -> table]} {
        } elseif {[regexp {index_1\("([^"]+)"\)} $line -> index]} {
            set index [split [string map {" " ""} $index] ,]
        } elseif {[regexp {values\("([^"]+)"\)} $line -> values] && $group ne {} && ![string match *transition $table]} {
            set values [split [string map {" " ""} $values] ,]
            switch $type {
                setup_rising { worst [list $group setup] [tcl::mathfunc::max {*}$values] max }
                hold_rising { worst [list $group hold] [tcl::mathfunc::max {*}$values] max }
                rising_edge {
                    set delay [at_load $index $values $load]
                    worst [list $group early] $delay min
                    worst [list $group late] $delay max
                }
            }
        }
    }
    close $channel
    foreach group {voxel pixel axi-lite scan resets} {
        set cells [list $group $corner]
        foreach what {setup hold early late} {
            if {[dict exists $timing [list $group $what]]} {
                lappend cells [format %.3f [dict get $timing [list $group $what]]]
            } else {
                lappend cells ""
            }
        }
        row {*}$cells
    }
}

puts "\nclock pins: clock, capacitance pF at each corner"
foreach clock {clk axil_clk} {
    row "``$clock``" {*}[lmap corner $::env(CORNERS) {dict get $capacitance $clock $corner}]
}

# scan chains and spare cells
puts "\nchains: chain, flops, spare flops"
set channel [open $::env(SCAN_CHAINS)]
set flops [dict create]
set spare_flops [dict create]
while {[gets $channel line] >= 0} {
    lassign $line chain name
    dict incr flops $chain
    if {[string match spare_* $name]} { dict incr spare_flops $chain }
}
close $channel
foreach chain [lsort -integer [dict keys $flops]] {
    row $chain [dict get $flops $chain] [expr {[dict exists $spare_flops $chain] ? [dict get $spare_flops $chain] : 0}]
}

puts "\nspares: cell, count"
set channel [open $::env(SPARES)]
gets $channel
set cells [dict create]
while {[gets $channel line] >= 0} { dict incr cells [lindex $line 1] }
close $channel
dict for {cell count} $cells { row "``$cell``" $count }
