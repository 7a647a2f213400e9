# procs of the stages after placement

# parasitics of detailed routes, extracted at each corner by flow/extract.tcl
proc read_parasitics {prefix} {
    foreach corner {slow fast typical} {
        read_spef -corner $corner $prefix.$corner.spef
    }
}

# fill, then supplies: global_connect passes over dont_touch cells, which
# would leave the spares' and port buffers' supply pins on no net
proc fill_and_connect {} {
    set block [ord::get_db_block]
    filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
    set kept [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
    foreach inst $kept { $inst setDoNotTouch 0 }
    global_connect
    foreach inst $kept { $inst setDoNotTouch 1 }
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
        }
    }
    puts "[llength $kept] dont_touch cells connected to the supplies, $unconnected supply pins left on no net"
    if {$unconnected > 0} { error "$unconnected supply pins on no net" }
}

# Hold repair with the test inputs free, which covers the shift paths and
# the scan ports. The repair stops on a net whose only load is a dont_touch
# cell (RSZ-3009, a port buffer or a spare flop), so those cells are
# released for it and any that it resized get their own cell back.
proc repair_hold {margin} {
    set block [ord::get_db_block]
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend kept [list $inst [$inst getMaster]]
            $inst setDoNotTouch 0
        }
    }
    unset_case_analysis [get_ports {scan_en scan_mode}]
    repair_timing -hold -hold_margin $margin
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
    set restored 0
    foreach item $kept {
        lassign $item inst master
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr restored
        }
        $inst setDoNotTouch 1
    }
    puts "[llength $kept] dont_touch cells released for hold repair, $restored resized back"
}
