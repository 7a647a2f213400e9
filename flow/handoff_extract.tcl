# Extraction rewrites the routing of the database in memory, so it runs in
# a session of its own and only the SPEF is kept.
set output $::env(OUTPUT)
set_thread_count $::env(NUM_CORES)
read_db $::env(DATABASE)

# The tech LEF gives the cut layers no resistance, so the per-cut values of
# the sign-off (ohm) are set before extraction.
set tech [ord::get_db_tech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RULES)
write_spef $output.partial
file rename -force $output.partial $output
