# usage: BUILD=build/weser_vr openroad -no_init -exit scripts/check_floorplan.tcl
# PLACED and FLOORPLAN name other databases than the stages' own.

set build $::env(BUILD)
set placed [expr {[info exists ::env(PLACED)] ? $::env(PLACED) : "$build/place.odb"}]
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "$build/floorplan.odb"}]
set spacing 40.0
set halo 10.0
set failures 0

proc fail {message} {
    puts "FAIL: $message"
    incr ::failures
}

proc pass {message} {
    puts "ok: $message"
}

proc um {value} { expr {double($value) / $::dbu} }

foreach path [list $placed $floorplan] {
    if {![file exists $path]} {
        puts "FAIL: $path does not exist"
        exit 1
    }
}

# starting utilization, from the netlist as the floorplan sized it
set start [odb::dbDatabase_create]
odb::read_db $start $floorplan
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set cell_area 0.0
set keepout_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set keepout_area [expr {$keepout_area + ([um [$master getWidth]] + 2 * $halo) * ([um [$master getHeight]] + 2 * $halo)}]
    } elseif {![string match *tapvpwrvgnd* [$master getName]]} {
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {100 * $cell_area / ([um [$core dx]] * [um [$core dy]] - $keepout_area)}]
if {abs($utilization - 46.0) > 1.0} {
    fail [format "starting utilization %.2f%%, not 46%% within a point" $utilization]
} else {
    pass [format "starting utilization %.2f%%" $utilization]
}

# everything else on the placed design
read_db $placed
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_x [um [$core xMin]]
set core_y [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]

set aspect [expr {double([$core dx]) / [$core dy]}]
if {$aspect < 2.1 || $aspect > 2.2} {
    fail [format "core aspect ratio %.3f, not 2.1 to 2.2" $aspect]
} else {
    pass [format "core %.2f x %.2f um, aspect ratio %.3f" [um [$core dx]] [um [$core dy]] $aspect]
}
foreach side {xMin yMin} {
    set gap [expr {abs([um [$core $side]] - [um [$die $side]])}]
    if {$gap < 9.0 || $gap > 12.0} {
        fail [format "core %s lies %.2f um inside the die, not about 10 um" $side $gap]
    }
}

# macros: rows 40 um inside the north and south core edges, north N (R0)
# and south FS (MX), ray state at the east end. The floorplan rounds each
# to a row and may move it by one more for the SRAM top-edge rule.
set banks {}
set ray_memories {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        sky130_sram_1kbyte_1rw1r_8x1024_8 { lappend banks $inst }
        sky130_sram_2kbyte_1rw1r_32x512_8 { lappend ray_memories $inst }
    }
}
proc macro_index {inst} {
    regexp {\[(\d+)\\?\]} [$inst getName] -> index
    return $index
}
if {[llength $banks] != 8 || [llength $ray_memories] != 2} {
    fail "expected 8 voxel banks and 2 ray-state macros, found [llength $banks] and [llength $ray_memories]"
}
# each macro may move by half a gcell to line its pins up with the gcell grid
set tolerance [expr {6.9 / 2 + 0.01}]
set expected {}
foreach inst $banks {
    set index [macro_index $inst]
    set width [um [[$inst getMaster] getWidth]]
    set x [expr {$core_x + $spacing + ($index % 4) * ($width + $spacing)}]
    if {$index < 4} {
        lappend expected $inst R0 $x {} [expr {$core_top - $spacing}]
    } else {
        lappend expected $inst MX $x [expr {$core_y + $spacing}] {}
    }
}
foreach inst $ray_memories {
    set x [expr {$core_right - $spacing - [um [[$inst getMaster] getWidth]]}]
    if {[macro_index $inst] == 0} {
        lappend expected $inst R0 $x {} [expr {$core_top - $spacing}]
    } else {
        lappend expected $inst MX $x [expr {$core_y + $spacing}] {}
    }
}
foreach {inst orient x bottom top} $expected {
    set box [$inst getBBox]
    set name [$inst getName]
    set problems {}
    if {[$inst getOrient] ne $orient} {
        lappend problems "orientation [$inst getOrient], not $orient"
    }
    if {abs([um [$box xMin]] - $x) > $tolerance} {
        lappend problems [format "x %.2f, not %.2f" [um [$box xMin]] $x]
    }
    if {$bottom ne "" && abs([um [$box yMin]] - $bottom) > $tolerance} {
        lappend problems [format "bottom %.2f, not %.2f" [um [$box yMin]] $bottom]
    }
    if {$top ne "" && abs([um [$box yMax]] - $top) > $tolerance} {
        lappend problems [format "top %.2f, not %.2f" [um [$box yMax]] $top]
    }
    if {[$box xMin] % 5 != 0 || [$box yMin] % 5 != 0} {
        lappend problems "not on the manufacturing grid"
    }
    if {![$inst isFixed]} {
        lappend problems "not fixed"
    }

    # keep-out: a hard blockage over the halo and no cell inside it
    set x1 [expr {[$box xMin] - round($halo * $dbu)}]
    set y1 [expr {[$box yMin] - round($halo * $dbu)}]
    set x2 [expr {[$box xMax] + round($halo * $dbu)}]
    set y2 [expr {[$box yMax] + round($halo * $dbu)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        if {[$blockage isSoft]} continue
        set area [$blockage getBBox]
        if {[$area xMin] <= $x1 && [$area yMin] <= $y1 && [$area xMax] >= $x2 && [$area yMax] >= $y2} {
            set covered 1
        }
    }
    if {!$covered} {
        lappend problems "no placement blockage over its $halo um keep-out"
    }
    set intruders 0
    foreach other [$block getInsts] {
        if {[[$other getMaster] isBlock]} continue
        set cell [$other getBBox]
        if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
            incr intruders
        }
    }
    if {$intruders} {
        lappend problems "$intruders cells inside its keep-out"
    }
    if {[llength $problems]} {
        fail "$name: [join $problems {, }]"
    } else {
        pass [format "%s %s at %.2f %.2f" $name $orient [um [$box xMin]] [um [$box yMin]]]
    }
}

# pins by edge, clocks and resets at the middle of the north edge
set middle [expr {([um [$die xMin]] + [um [$die xMax]]) / 2}]
set misplaced {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set edge {}
    if {[$box xMin] == [$die xMin]} { set edge west }
    if {[$box xMax] == [$die xMax]} { set edge east }
    if {[$box yMin] == [$die yMin]} { set edge south }
    if {[$box yMax] == [$die yMax]} { set edge north }
    switch -glob $name {
        s_axis_voxel_* { set wanted west }
        m_axis_pixel_* { set wanted east }
        s_axil_* - irq { set wanted north }
        clk - rst_n - axil_clk - axil_rst_n { set wanted north }
        scan_* { set wanted south }
        default { set wanted {} }
    }
    if {$wanted eq ""} continue
    incr count
    if {$edge ne $wanted} {
        if {$edge eq ""} {
            lappend misplaced "$name is on no die edge, not on the $wanted edge"
        } else {
            lappend misplaced "$name on the $edge edge, not $wanted"
        }
    } elseif {$name in {clk rst_n axil_clk axil_rst_n} && abs($x - $middle) > 50.0} {
        lappend misplaced [format "%s %.1f um from the middle of the north edge" $name [expr {abs($x - $middle)}]]
    }
    foreach shape [$bterm getBPins] {
        foreach pin_box [$shape getBoxes] {
            set layer [[$pin_box getTechLayer] getName]
            if {$layer ni {met1 met2 met3 met4}} {
                lappend misplaced "$name on $layer"
            }
        }
    }
}
if {[llength $misplaced]} {
    foreach line $misplaced { fail $line }
} else {
    pass "$count pins on their edges"
}

# routing layers in the flow settings
set settings {}
foreach path [glob flow/*.tcl] {
    set channel [open $path]
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*set_routing_layers\s+(.*)$} $line -> arguments]} {
            lappend settings $path $arguments
        }
    }
    close $channel
}
if {![llength $settings]} {
    fail "no set_routing_layers in flow/*.tcl"
}
foreach {path arguments} $settings {
    foreach {option range} $arguments {
        set top [lindex [split $range -] end]
        if {![regexp {^met([1-4])$} $top]} {
            fail "$path: set_routing_layers $option $range reaches above met4"
        } else {
            pass "$path: set_routing_layers $option $range"
        }
    }
}

# scan flops, and chains once stitched
set plain {}
set scan 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock]} continue
    set name [$master getName]
    if {[string match *clkp* $name]} continue
    if {[string match sky130_fd_sc_hd__sdf* $name] || [string match sky130_fd_sc_hd__sedf* $name]} {
        incr scan
    } else {
        lappend plain "[$inst getName] ($name)"
    }
}
if {[llength $plain]} {
    fail "[llength $plain] registers without scan, for example [lindex $plain 0]"
} else {
    pass "$scan scan flops, no other register"
}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
        foreach iterm [[$bterm getNet] getITerms] {
            if {[[$iterm getMTerm] getName] eq "SCD"} { incr stitched; break }
        }
    }
}
if {$stitched == 0} {
    puts "note: scan chains are not stitched yet"
} elseif {$stitched != 8} {
    fail "$stitched of 8 scan inputs start a chain"
} else {
    pass "8 scan chains start at scan_in"
}

# read capture registers within 100 um of their dout pins, through buffers
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential]} {
            lappend found $inst
        } elseif {[regexp {__(buf|clkbuf|dlygate)} [$master getName]]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[loads_through_buffers [$output getNet]]
                }
            }
        }
    }
    return $found
}
set far {}
set captures 0
foreach inst $banks {
    foreach iterm [$inst getITerms] {
        if {![string match dout* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        set pin [$iterm getBBox]
        foreach register [loads_through_buffers [$iterm getNet]] {
            incr captures
            set cell [$register getBBox]
            set dx [expr {([$cell xMin] + [$cell xMax] - [$pin xMin] - [$pin xMax]) / 2.0}]
            set dy [expr {([$cell yMin] + [$cell yMax] - [$pin yMin] - [$pin yMax]) / 2.0}]
            set distance [um [expr {abs($dx) + abs($dy)}]]
            if {$distance > 100.0} {
                lappend far [format "%s is %.1f um from %s/%s" [$register getName] $distance [$inst getName] [[$iterm getMTerm] getName]]
            }
        }
    }
}
if {$captures == 0} {
    fail "no register is fed by a voxel bank's dout"
}
foreach line $far { fail $line }
if {$captures && ![llength $far]} {
    pass "$captures read capture registers within 100 um of their dout pins"
}

if {$failures} {
    puts "$failures floorplan checks failed"
    exit 1
}
puts "floorplan checks passed"
