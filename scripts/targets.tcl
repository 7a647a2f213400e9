# Targets that the sign-off command does not measure: outline and aspect,
# final utilization, spare area and coverage, insertion delay and skew of
# each clock.
# usage: DATABASE=... BUILD=... openroad -exit scripts/targets.tcl

source flow/setup.tcl

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_file
parasitics_setup
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# outline
set core [$block getCoreArea]
set die [$block getDieArea]
set core_width [expr {[$core dx] / double($dbu)}]
set core_height [expr {[$core dy] / double($dbu)}]
set aspect [expr {$core_width / $core_height}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um, aspect %.3f" $core_width $core_height \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] $aspect]
if {$aspect < 2.1 || $aspect > 2.2} { lappend failures "aspect $aspect outside 2.1 to 2.2" }

# areas: standard cells without fill and taps, spares, macros with halos
set halo 10.0
set cell_area 0.0
set spare_area 0.0
set macro_area 0.0
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ([$master getWidth] / double($dbu) + 2 * $halo) * ([$master getHeight] / double($dbu) + 2 * $halo)}]
        continue
    }
    if {[$master isFiller] || [string match *tapvpwrvgnd* [$master getName]]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[string match spare_* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        set box [$inst getBBox]
        lappend spares [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
set free_area [expr {$core_width * $core_height - $macro_area}]
puts [format "standard cells %.0f um2, utilization of the core less macros and halos %.1f%%" \
    $cell_area [expr {100.0 * $cell_area / $free_area}]]
set spare_share [expr {100.0 * $spare_area / $cell_area}]
puts [format "spare cells %.0f um2, %.2f%% of the cell area" $spare_area $spare_share]
if {$spare_share < 2.5 || $spare_share > 3.5} { lappend failures "spare share $spare_share% is not about 3%" }

# spare coverage on a 10 um lattice of the standard-cell area
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $halo}] [expr {[$box yMin] / double($dbu) - $halo}] \
        [expr {[$box xMax] / double($dbu) + $halo}] [expr {[$box yMax] / double($dbu) + $halo}]]
}
set worst_distance 0.0
if {[llength $spares] == 0} {
    lappend failures "no spare cells"
} else {
    for {set x [expr {[$core xMin] / double($dbu) + 1}]} {$x < [$core xMax] / double($dbu)} {set x [expr {$x + 10}]} {
        for {set y [expr {[$core yMin] / double($dbu) + 1}]} {$y < [$core yMax] / double($dbu)} {set y [expr {$y + 10}]} {
            set blocked 0
            foreach box $keepouts {
                lassign $box x0 y0 x1 y1
                if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { set blocked 1; break }
            }
            if {$blocked} continue
            set nearest 1e9
            foreach spare $spares {
                set distance [expr {hypot($x - [lindex $spare 0], $y - [lindex $spare 1])}]
                if {$distance < $nearest} { set nearest $distance }
            }
            if {$nearest > $worst_distance} { set worst_distance $nearest }
        }
    }
}
puts [format "farthest standard-cell point from a spare cell %.1f um" $worst_distance]
if {$worst_distance > 100.0} { lappend failures "a standard-cell point lies $worst_distance um from every spare" }

# insertion delay and skew at register clock pins, slow corner
foreach clock {clk axil_clk} {
    set latest -1e9
    set earliest 1e9
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} continue
        if {![[[[sta::sta_to_db_pin $pin] getInst] getMaster] isSequential]} continue
        set arrival [get_property $pin arrival_max_rise]
        set total [expr {$total + $arrival}]
        incr count
        if {$arrival > $latest} { set latest $arrival }
        if {$arrival < $earliest} { set earliest $arrival }
    }
    if {$count == 0} {
        lappend failures "no registers on $clock"
        continue
    }
    puts [format "%s: %d registers, insertion delay mean %.3f ns, %.3f to %.3f ns, skew %.3f ns" \
        $clock $count [expr {$total / $count}] $earliest $latest [expr {$latest - $earliest}]]
}

if {[llength $failures]} {
    foreach failure $failures { puts "targets: FAIL $failure" }
    exit 1
}
puts "targets: PASS"
