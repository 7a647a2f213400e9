# Setup slack of each lane's opacity recurrence at ss on the extracted
# routes, which must leave 1.0 ns for revision B0's rounding carry.
# usage: DATABASE=... SPEF=prefix BUILD=... openroad -exit scripts/recurrence_slack.tcl

source flow/setup.tcl
source flow/routed.tcl
source flow/names.tcl

set limit 1.0
read_db $::env(DATABASE)
plain_clock_names
set ::clock_tree_built 1
read_sdc $sdc_file
read_parasitics $::env(SPEF)

set failures 0
foreach lane {0 1} {
    lassign [recurrence_paths $lane] through ends
    set path [find_timing_paths -path_delay max -corner slow -through $through -to $ends]
    if {$path eq ""} { error "lane $lane: no recurrence path timed" }
    set slack [get_property $path slack]
    set start [get_full_name [get_property $path startpoint]]
    puts [format "lane %d: %.3f ns from %s" $lane $slack $start]
    if {$slack < $limit} { incr failures }
}
if {$failures} {
    puts "RECURRENCE FAIL: $failures lanes under $limit ns"
    exit 1
}
puts "RECURRENCE PASS"
