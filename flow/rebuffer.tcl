source flow/setup.tcl
source flow/names.tcl
source flow/routed.tcl
source flow/route_alone.tcl

# Buffers for the nets over the slew and capacitance limits on the routed
# database, on the extracted routes of the route stage. No cell is resized
# or moved: a cell that the repair resized gets its own cell back, the new
# buffers are legalised with every other cell locked, and only the nets of
# the new buffers are routed again (route_alone), with every other net held.
read_db $build/rehang.odb
puts "[plain_clock_names] names without backslashes"
set ::clock_tree_built 1
read_sdc $sdc_file
parasitics_setup
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_parasitics $build/route

proc report_electrical {when} {
    puts "$when:"
    report_check_types -max_slew -max_capacitance
    report_worst_slack -max -digits 3
    report_worst_slack -min -digits 3
}
report_electrical "routed"

set masters [dict create]
set kept {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

set restored 0
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
    } elseif {[$inst getMaster] ne [dict get $masters $name]} {
        $inst swapMaster [dict get $masters $name]
        incr restored
    }
}
foreach inst $kept { $inst setDoNotTouch 1 }
if {[llength [$block getInsts]] != [dict size $masters] + [llength $added]} { error "the repair removed cells" }
puts "[llength $added] buffers added, $restored resized cells given their own cell back"
if {![llength $added]} { error "the repair added no buffer" }

# legalise the new buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
# Wires of other nets that cross a new buffer on met1 or below would block
# its pins, so those nets are routed again too.
proc nets_over {insts} {
    set bin 20000
    set boxes [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        for {set bx [expr {[$box xMin] / $bin}]} {$bx <= [$box xMax] / $bin} {incr bx} {
            for {set by [expr {[$box yMin] / $bin}]} {$by <= [$box yMax] / $bin} {incr by} {
                dict lappend boxes $bx,$by $entry
            }
        }
    }
    set found {}
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set piece [odb::dbWirePathShape]
    foreach net [[ord::get_db_block] getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        $paths begin $wire
        set hit 0
        while {!$hit && [$paths getNextPath $path]} {
            while {[$paths getNextShape $piece]} {
                set shape [$piece cget -shape]
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    if {$via eq "NULL"} { set via [$shape getVia] }
                    set layer [[$via getBottomLayer] getName]
                } else {
                    set layer [[$shape getTechLayer] getName]
                }
                if {$layer ni {li1 mcon met1}} continue
                set x0 [$shape xMin]; set y0 [$shape yMin]; set x1 [$shape xMax]; set y1 [$shape yMax]
                for {set kx [expr {$x0 / $bin}]} {!$hit && $kx <= $x1 / $bin} {incr kx} {
                    for {set ky [expr {$y0 / $bin}]} {!$hit && $ky <= $y1 / $bin} {incr ky} {
                        if {![dict exists $boxes $kx,$ky]} continue
                        foreach box [dict get $boxes $kx,$ky] {
                            lassign $box bx0 by0 bx1 by1
                            if {$x1 > $bx0 && $x0 < $bx1 && $y1 > $by0 && $y0 < $by1} { set hit 1; break }
                        }
                    }
                }
                if {$hit} break
            }
        }
        if {$hit} { lappend found $net }
    }
    return $found
}
set crossing 0
foreach net [nets_over $added] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] $net
    incr crossing
}
puts "[dict size $touched] nets to route: those of the new buffers and $crossing that cross them"
set violations [route_alone $touched $build/rebuffer_drc.rpt 1]
if {$violations > 0} { error "$violations routing violations left, see $build/rebuffer_drc.rpt" }
puts "[check_antennas -report_file $build/rebuffer_antenna.rpt] nets over the antenna ratio"

save_stage rebuffer
write_def $build/rebuffer.def
