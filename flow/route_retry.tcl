# A retry of route_alone in a session of its own (route_alone_retry): the
# nets named in the violations of the try before are routed again, every
# other net held, with the pin access and guides that the stage asks for
# (route_alone's fresh_access and full_global), and the stage ends here
# (rehang_finish or repair_finish).
source flow/setup.tcl
source flow/names.tcl
source flow/routed.tcl
source flow/route_alone.tcl
source flow/cell_record.tcl
source flow/room.tcl

set stage $::env(RETRY_STAGE)
set try $::env(RETRY_TRY)
set base $build/${stage}_retry$try
read_db $base.odb
set ::clock_tree_built 1
read_sdc $base.sdc
parasitics_setup
routing_layers
# the route stage's layer adjustments
set_global_routing_layer_adjustment met1 0.30
set_global_routing_layer_adjustment met2 0.10
set_global_routing_layer_adjustment met3 0.00
set_global_routing_layer_adjustment met4 0.00
set ::route_alone_passes $::env(RETRY_PASSES)
# Each try first pushes apart the cells at the violations left
# (flow/room.tcl); their nets and those whose wires cross them are routed
# too, with pin access computed afresh.
set moved [room_at_violations $base.rpt]
set named [report_signal_nets $base.rpt]
set named_count [dict size $named]
if {[llength $moved]} {
    dict for {name net} [eco_nets $moved] { dict set named $name $net }
}
puts "try [expr {$try + 1}] of $stage: $named_count nets named in the violations, [llength $moved] cells moved, [dict size $named] nets routed again"
set fresh_access [expr {$::env(RETRY_FRESH_ACCESS) || [llength $moved] > 0}]
set guides $::env(RETRY_GUIDES)
set violations [route_alone $named $build/${stage}_drc.rpt $fresh_access $guides]
if {$violations > 0} {
    route_alone_retry $stage $build/${stage}_drc.rpt [expr {$try + 1}] $fresh_access $guides
} elseif {$stage eq "rehang"} {
    rehang_finish
} else {
    repair_finish $stage
}
