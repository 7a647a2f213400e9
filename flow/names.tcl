# The tree stage of the third routed run named the SRAM clock buffers and
# their nets after the escaped macro names, with backslashes that no SPEF
# reader takes (STA-1670), so they lose the backslashes.
proc plain_clock_names {} {
    set block [ord::get_db_block]
    set renamed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[string match sram_clock_* $name] && [string first \\ $name] >= 0} {
            $inst rename [string map {\\ {}} $name]
            incr renamed
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {[string match sram_clock_* $name] && [string first \\ $name] >= 0} {
            $net rename [string map {\\ {}} $name]
            incr renamed
        }
    }
    return $renamed
}
