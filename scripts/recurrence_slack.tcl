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

# The rounded half, which B0's carry turns on, is timed with the carry-in
# at 1 and must meet setup.
set failures 0
foreach {carry bound} [list 0 $limit 1 0.0] {
    if {$carry} { set_case_analysis 1 [carry_pins] }
    foreach lane {0 1} {
        lassign [recurrence_paths $lane] through ends
        set path [find_timing_paths -path_delay max -corner slow -through $through -to $ends]
        if {$path eq ""} { error "lane $lane: no recurrence path timed" }
        set slack [get_property $path slack]
        set start [get_full_name [get_property $path startpoint]]
        puts [format "lane %d, carry-in %d: %.3f ns from %s" $lane $carry $slack $start]
        if {$slack < $bound} { incr failures }
    }
}
if {$failures} {
    puts "RECURRENCE FAIL: $failures paths under their bound ($limit ns, 0 ns with the carry-in at 1)"
    exit 1
}
puts "RECURRENCE PASS"
