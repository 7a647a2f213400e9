source flow/setup.tcl

read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_file
# parasitics for each corner, DATABASE's name with .CORNER.spef
set corners {}
foreach corner {slow fast typical} {
    set spef [file rootname $::env(DATABASE)].$corner.spef
    if {[file exists $spef]} {
        read_spef -corner $corner $spef
        lappend corners $corner
    }
}
if {"slow" ni $corners} { error "no slow-corner parasitics beside $::env(DATABASE)" }
set report $::env(REPORT)

# recurrence of each lane against clk, with the path through its carry-in
set file [open $report w]
close $file
foreach lane {0 1} {
    lassign [recurrence_paths $lane] through ends
    set path [find_timing_paths -path_delay max -corner slow -through $through -to $ends]
    puts [format "recurrence lane %d: setup slack %.3f ns at ss" $lane [get_property $path slack]]
    report_checks -path_delay max -corner slow -through $through -to $ends -digits 3 -fields {slew cap fanout} >> $report

    foreach pattern [list "*carry_in" "*sampler/product*7*"] {
        set nets [lmap net [get_nets -hierarchical $pattern] {
            expr {[string match "sample_path?$lane?.*" [get_full_name $net]] ? $net : [continue]}}]
        set pins [get_pins -of_objects $nets -filter "direction == input"]
        if {![llength $pins]} continue
        set path [find_timing_paths -path_delay max -corner slow -through $pins]
        if {$path eq ""} {
            puts "through [get_full_name [lindex $nets 0]]: no timed path"
            continue
        }
        puts [format "through %s: setup slack %.3f ns at ss to %s" [get_full_name [lindex $nets 0]] \
            [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        report_checks -path_delay max -corner slow -through $pins -digits 3 -fields {slew cap fanout} >> $report
    }
}

puts "parasitics: $corners"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
