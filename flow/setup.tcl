set platform $::env(FLOW_HOME)/platforms/sky130hd
set cell_libraries $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set build $::env(BUILD)
set sram_views build/sram
set sram_macros {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8}

set_thread_count $::env(NUM_CORES)

# libraries
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $sram_macros {
    read_lef $sram_views/$macro.lef
}

# The SRAMs have a typical view only, and it stands in at both corners.
define_corners slow fast
read_liberty -corner slow $cell_libraries/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty -corner fast $cell_libraries/sky130_fd_sc_hd__ff_n40C_1v95.lib
foreach macro $sram_macros {
    read_liberty -corner slow $sram_views/${macro}_TT_1p8V_25C.lib
    read_liberty -corner fast $sram_views/${macro}_TT_1p8V_25C.lib
}

# cells the flow never uses
set dont_use_cells {
    sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*
}

set sdc_file constraints/func.sdc

# signals on met1 to met4, power on met4 and met5
proc routing_layers {} {
    set_routing_layers -signal met1-met4 -clock met3-met4
}

proc parasitics_setup {} {
    source $::platform/setRC.tcl
    set_wire_rc -signal -layer met2
    set_wire_rc -clock -layer met4
}

proc save_stage {stage} {
    set base $::build/$stage
    write_db $base.odb.partial
    write_sdc -no_timestamp $base.sdc.partial
    file rename -force $base.sdc.partial $base.sdc
    file rename -force $base.odb.partial $base.odb
}
