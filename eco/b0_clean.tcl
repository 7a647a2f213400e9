source flow/setup.tcl
source flow/route_alone.tcl
source flow/cell_record.tcl

# Violations that the B0 ECO's route left between a net that it routed
# again and a held one (a met3 short with an SRAM input net on the first B0
# build, kept after 8 and after 24 passes): the nets of each violation are
# routed again, alone, with guides from a global route of the nets without
# wires, and every other net held. Runs in a session of its own after
# eco/b0_eco.tcl (make b0-clean) and writes b0_clean.odb beside B0's final
# database; an experiment, not in the flow: the short stayed where it was.
read_db $build/final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
parasitics_setup
routing_layers
set block [ord::get_db_block]

set before [cell_record]
set touched [report_signal_nets $build/b0_drc.rpt]
puts "nets of the violations routed again: [dict keys $touched]"
set violations [route_alone $touched $build/b0_clean_drc.rpt 0 1]

cell_record_check $before
save_stage b0_clean
puts "$violations routing violations left after routing the violations' nets again (see $build/b0_clean_drc.rpt)"
