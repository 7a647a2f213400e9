source flow/setup.tcl
source flow/names.tcl
source flow/routed.tcl

# The routed database after the clock pin moves, with fill and supply
# connections and nothing else
read_db $build/rehang.odb
puts "[plain_clock_names] names without backslashes"
fill_and_connect

save_stage finish
write_def $build/finish.def
write_verilog $build/finish.v
