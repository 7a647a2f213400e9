source flow/setup.tcl
source flow/names.tcl
source flow/routed.tcl

# The routed database with fill and supply connections and nothing else,
# to compare with the eco stage
read_db $build/route.odb
puts "[plain_clock_names] names without backslashes"
fill_and_connect

save_stage finish
write_def $build/finish.def
write_verilog $build/finish.v
