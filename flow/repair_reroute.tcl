source flow/setup.tcl
source flow/names.tcl
source flow/routed.tcl
source flow/route_alone.tcl
source flow/cell_record.tcl

# The nets of the violations that the repair stage's route left, routed
# again alone in a session of their own, with every other net held: a
# second detailed route in the session of the first stopped with DRT-0053
# (B0's ECO). Input: the repair stage's database and router DRC report.
set from repair
read_db $build/$from.odb
puts "[plain_clock_names] names without backslashes"
set ::clock_tree_built 1
read_sdc $sdc_file
parasitics_setup
routing_layers
set block [ord::get_db_block]

set before [cell_record]
set report $build/${from}_drc.rpt
set touched [report_signal_nets $report]
puts "[dict size $touched] nets of the violations in $report routed again"

set_global_routing_layer_adjustment met1 0.25
set_global_routing_layer_adjustment met2 0.20
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set ::route_alone_passes 64
# guides from each net's own wire (a global route of every net sent two
# nets past their SRAM pins, DRT-0218, in the first try)
set violations [route_alone $touched $build/${stage}_drc.rpt 0 wire]

cell_record_check $before
puts "[check_antennas -report_file $build/${stage}_antenna.rpt] nets over the antenna ratio"
save_stage $stage
write_def $build/$stage.def
puts "$violations routing violations left (see $build/${stage}_drc.rpt)"
