# The repairs stop on a net with a dont_touch load (RSZ-3006, a port buffer
# or a spare), so those cells are released while the commands run, and any
# that a repair resized gets its own cell back.
proc with_kept_cells_released {commands} {
    set block [ord::get_db_block]
    set kept {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            lappend kept [list $inst [$inst getMaster]]
            $inst setDoNotTouch 0
        }
    }
    uplevel 1 $commands
    set restored 0
    foreach item $kept {
        lassign $item inst master
        if {[$inst getMaster] ne $master} {
            $inst swapMaster $master
            incr restored
        }
        $inst setDoNotTouch 1
    }
    puts "[llength $kept] dont_touch cells released for the repair, $restored resized back"
}
