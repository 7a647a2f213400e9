set cell_libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_views build/sram
set sram_macros {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8}
set corner $::env(CORNER)
set_thread_count $::env(NUM_CORES)

# One corner a session. With several corners loaded, the model takes the
# worst of all of them, so the fast view would get the slow clock-to-output
# and lose the hold checks at the top level.
read_liberty $cell_libraries/sky130_fd_sc_hd__$corner.lib
foreach macro $sram_macros {
    read_liberty $sram_views/${macro}_TT_1p8V_25C.lib
}
read_db $::env(DATABASE)
read_spef $::env(SPEF)

# the functional SDC less its driving cells, read on the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)

set output $::env(OUTPUT)
write_timing_model -library_name weser_vr_$corner -cell_name weser_vr $output.partial
file rename -force $output.partial $output

# insertion delay of each tree at this corner, for the integration notes
set report [open $::env(LATENCY) w]
puts $report "clock registers mean_ns earliest_ns latest_ns"
foreach clock {clk axil_clk} {
    set early {}
    set late {}
    foreach pin [all_registers -clock_pins] {
        if {[string match sky130_sram_* [get_property [$pin instance] ref_name]]} continue
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} continue
        lappend early [get_property $pin arrival_min_rise]
        lappend late [get_property $pin arrival_max_rise]
    }
    if {![llength $late]} { error "no register clock pin on $clock" }
    puts $report [format "%s %d %.3f %.3f %.3f" $clock [llength $late] [mean_clock_arrival $clock] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
close $report
