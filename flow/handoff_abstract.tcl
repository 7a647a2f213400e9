set_thread_count $::env(NUM_CORES)
read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set output $::env(OUTPUT)
write_abstract_lef $output.partial
file rename -force $output.partial $output

# counts that the checks of every view compare against
set signal_ports 0
set supply_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} { incr supply_ports } else { incr signal_ports }
}
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr spares }
}
set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} { incr routed }
}
set die [$block getDieArea]
set summary [open $::env(SUMMARY) w]
puts $summary "design [$block getName]"
puts $summary [format "die_um %.3f %.3f" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $summary "signal_ports $signal_ports"
puts $summary "supply_ports $supply_ports"
puts $summary "instances [llength [$block getInsts]]"
puts $summary "routed_nets $routed"
puts $summary "spares $spares"
close $summary
