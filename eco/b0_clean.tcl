source flow/setup.tcl
source flow/route_alone.tcl
source flow/cell_record.tcl

# B0's final database from the ECO's route (eco/b0_eco.tcl, eco_route.odb).
# Violations that the ECO's route left between a net that it routed again
# and a held one are routed again here, in a session of their own: the
# nets of each violation, alone, with the access points that the ECO chose
# and guides from each net's own wire (route_alone's "wire" mode, as in the
# timing ECO's retries), every other net held. The ECO's route has left one such
# violation at the same place on every B0 since the first flow with the
# timing ECO, a met2 spacing between registers/_0217_ and
# registers/net12415 at (1498.38, 806.04) um in the bank[2]/bank[3]
# channel mouth. This session with guides from a plain global route of
# the nets without wires, and pin access kept, stopped with DRT-0218;
# with fresh access and wire guides it routed clean (runs/b0_eco.rst).
# No cell is added, moved or resized.
# Violations left after a session are routed again in a new one, up to
# three sessions (the second try of a session stopped the router, as in
# route_alone_retry): on the whole run of the carry select the one session
# left a met1 short of request_data[4] (runs/clock_detours.rst).
set try [expr {[info exists ::env(B0_CLEAN_TRY)] ? $::env(B0_CLEAN_TRY) : 0}]
set input [expr {$try ? "$build/b0_clean_retry$try" : "$build/eco_route"}]
set drc_in [expr {$try ? "$build/b0_clean_retry$try.rpt" : "$build/b0_drc.rpt"}]
read_db $input.odb
set ::clock_tree_built 1
read_sdc $sdc_file
parasitics_setup
routing_layers
set block [ord::get_db_block]

set before [cell_record]
if {![file exists $drc_in]} { error "no routing report $drc_in of the ECO" }
if {[file size $drc_in] == 0} {
    puts "the ECO's route left no violation; nothing routed again"
    set violations 0
} else {
    set touched [report_signal_nets $drc_in]
    puts "try [expr {$try + 1}]: nets of the violations routed again: [dict keys $touched]"
    # Guides come from a new global route and from each net's own wire,
    # with pin access computed again: on the whole run of the carry select
    # the router stopped with DRT-0218 on three of the five nets with the
    # kept pin access and the wire's guides, alone or with the new global
    # route's (runs/clock_detours.rst). Computed again, pin access may move
    # a via that the ECO placed inside its pin's li1; the li1 vias are
    # moved into their pins below, and b0-base-layers judges the rest.
    set violations [route_alone $touched $build/b0_clean_drc.rpt 1 both]
    if {$violations > 0 && $try < 2} {
        cell_record_check $before
        set next [expr {$try + 1}]
        write_db $build/b0_clean_retry$next.odb
        file copy -force $build/b0_clean_drc.rpt $build/b0_clean_retry$next.rpt
        puts "try [expr {$try + 1}]: $violations violations left, their nets routed again in a new session"
        exec env B0_CLEAN_TRY=$next openroad -no_init -no_splash -threads $::env(NUM_CORES) -exit eco/b0_clean.tcl >@ stdout 2>@ stderr
        return
    }
    puts "[check_antennas -report_file $build/b0_antenna.rpt] nets over the antenna ratio"
}

# li1 vias of the new routes into their pins (eco/b0_vias.tcl)
source eco/b0_vias.tcl

cell_record_check $before
save_stage final
write_def $build/final.def
write_verilog $build/final.v
# Violations left stay in the database for the sign-off's routing and DRC
# checks to judge; the count is printed here.
puts "$violations routing violations left in B0's final database"
