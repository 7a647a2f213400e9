set_thread_count $::env(NUM_CORES)
read_db $::env(DATABASE)

write_verilog $::env(OUTPUT).partial
write_verilog -include_pwr_gnd $::env(OUTPUT_SUPPLIES).partial
file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
file rename -force $::env(OUTPUT_SUPPLIES).partial $::env(OUTPUT_SUPPLIES)
