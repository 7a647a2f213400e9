source flow/setup.tcl

read_db $::env(DATABASE)
foreach corner {slow fast typical} {
    read_spef -corner $corner $::env(SPEF_[string toupper $corner])
}

# The port budgets refer to a register clock pin chosen on the built tree,
# so the mode's SDC is read with propagated clocks and written back out.
set ::clock_tree_built 1
read_sdc constraints/$::env(MODE).sdc
set output $::env(OUTPUT)
write_sdc -no_timestamp $output.partial
file rename -force $output.partial $output
