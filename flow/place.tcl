source flow/setup.tcl
source flow/mirror.tcl

read_db $build/floorplan.odb
read_sdc $sdc_file

# Repair sees the test inputs free, so that their nets to every scan flop,
# clock gate and reset bypass are buffered. The sign-off modes hold them at
# 0 and 1.
unset_case_analysis [get_ports {scan_en scan_mode}]
recurrence_margin
parasitics_setup
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Registers fed by a voxel bank's dout, and lane A's address registers
# beside addr1, go next to their macro pins, just outside the keep-out, and
# stay there through global placement. The capture registers must lie within
# 100 um of dout, which drives at most 27.6 fF.
set halo 10.0
proc outside_pin {iterm} {
    set macro [[$iterm getInst] getBBox]
    set pin [$iterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2.0 / $::dbu}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2.0 / $::dbu}]
    set step [expr {$::halo + 4.0}]
    set distances [list \
        [expr {$x - [$macro xMin] / double($::dbu)}] west \
        [expr {[$macro xMax] / double($::dbu) - $x}] east \
        [expr {$y - [$macro yMin] / double($::dbu)}] south \
        [expr {[$macro yMax] / double($::dbu) - $y}] north]
    set side [lindex [lsort -real -stride 2 -index 0 $distances] 1]
    switch $side {
        west { return [list [expr {[$macro xMin] / double($::dbu) - $step}] $y] }
        east { return [list [expr {[$macro xMax] / double($::dbu) + $step}] $y] }
        south { return [list $x [expr {[$macro yMin] / double($::dbu) - $step}]] }
        north { return [list $x [expr {[$macro yMax] / double($::dbu) + $step}]] }
    }
}

proc registers_on {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return {} }
    set found {}
    foreach other [$net getITerms] {
        set master [[$other getInst] getMaster]
        if {[$master isSequential] && ![$master isBlock]} {
            lappend found [$other getInst]
        }
    }
    return $found
}

# An address register that serves several banks is left where the placer put it.
set targets [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sky130_sram_1kbyte_1rw1r_8x1024_8"} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![string match dout* $pin] && ![string match addr1* $pin]} continue
        foreach register [registers_on $iterm] {
            dict lappend targets $register [list $inst {*}[outside_pin $iterm]]
        }
    }
}
set moved 0
set pinned {}
dict for {register points} $targets {
    if {[llength [lsort -unique [lmap point $points {lindex $point 0}]]] > 1} continue
    set x [expr {([join [lmap point $points {lindex $point 1}] +]) / [llength $points]}]
    set y [expr {([join [lmap point $points {lindex $point 2}] +]) / [llength $points]}]
    $register setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $register setPlacementStatus FIRM
    lappend pinned $register
    incr moved
}
puts "$moved of [dict size $targets] registers moved to their voxel bank pins"

# global placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
global_placement -timing_driven -density 0.65
estimate_parasitics -placement
report_worst_slack -max -digits 3

# the pinned registers may now be resized and legalised
foreach register $pinned {
    $register setPlacementStatus PLACED
}

# Every switching port gets a buffer beside its pin, so that port timing does
# not depend on where its logic lands. The buffers are kept through the
# repairs. The test inputs are free here, so they are buffered too.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
set port_buffers 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND CLOCK}} continue
    set net [$bterm getNet]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_4"} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts "$port_buffers port buffers"

# repair and legalisation
# PLACE_SLEW_MARGIN (percent, 0 unless given) makes the repair meet the
# slew and capacitance limits less that margin on placement parasitics.
# On the final databases 1,240 pins on about 354 nets miss the 0.75 ns
# slew limit at ss on extracted routes while the route stage's repair on
# global-route parasitics finds none over it; on this stage's estimate no
# pin is over 0.75 ns and 394 nets have a pin over 0.525 ns (30% less).
# Repairs after global routing with margins disturbed the global routes
# (runs/route_repair.rst), so the buffers are planned here, before them.
set slew_margin [expr {[info exists ::env(PLACE_SLEW_MARGIN)] ? $::env(PLACE_SLEW_MARGIN) : 0}]
if {$slew_margin > 0} {
    repair_design -slew_margin $slew_margin -cap_margin $slew_margin
} else {
    repair_design
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
# mirroring in a fixed order: the placer's optimize_mirroring does not
# repeat from one session to the next (flow/mirror.tcl)
mirror_for_wirelength
check_placement -verbose

# reports, setup at the slow corner
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
set report $build/place_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -format end > $report
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

report_recurrence $report

save_stage place
