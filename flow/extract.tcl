source flow/setup.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own and only the SPEF is kept.
set name $::env(EXTRACT)
read_db $build/$name.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/$name.spef.partial
file rename -force $build/$name.spef.partial $build/$name.spef
