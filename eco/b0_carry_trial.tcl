# B0's rounding carry on A0's placed database: each lane's carry-in loads
# moved from the tie cell to the product's bit 7, timed at ss on placement
# estimates. The database is not written.
# usage: make b0-carry-trial

source flow/setup.tcl

read_db $build/place.odb
read_sdc $sdc_file
parasitics_setup
routing_layers
set block [ord::get_db_block]

proc net_named {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "net $name not found" }
    return $net
}

proc clock_slack {lane} {
    lassign [recurrence_paths $lane] through ends
    return [get_property [find_timing_paths -path_delay max -corner slow -through $through -to $ends] slack]
}

estimate_parasitics -placement
foreach lane {0 1} {
    puts [format "A0: lane %d recurrence %.3f ns at ss" $lane [clock_slack $lane]]
}

# the swap
foreach lane {0 1} {
    set carry [net_named "sample_path\\\[$lane\\\].carry_in"]
    set p7 [net_named "sample_path\\\[$lane\\\].sampler/product\\\[7\\\]"]
    set moved 0
    foreach iterm [$carry getITerms] {
        if {![$iterm isInputSignal]} continue
        $iterm disconnect
        $iterm connect $p7
        incr moved
    }
    if {!$moved} { error "lane $lane: no carry-in load" }
    puts "lane $lane: $moved carry-in loads moved to [$p7 getName]"
}

estimate_parasitics -placement
set report $build/b0_carry_trial.rpt
set failures 0
foreach lane {0 1} {
    set p7 [net_named "sample_path\\\[$lane\\\].sampler/product\\\[7\\\]"]
    set path [find_timing_paths -path_delay max -corner slow -through [get_nets [$p7 getName]]]
    if {$path eq ""} { error "lane $lane: no path through p\[7\] timed" }
    set slack [get_property $path slack]
    puts [format "B0: lane %d carry path %.3f ns at ss to %s" $lane $slack [get_full_name [get_property $path endpoint]]]
    puts [format "B0: lane %d recurrence %.3f ns at ss" $lane [clock_slack $lane]]
    report_checks -path_delay max -corner slow -through [get_nets [$p7 getName]] -fields {slew cap fanout} -digits 3 >> $report
    if {$slack < 0} { incr failures }
}
if {$failures} {
    puts "B0 CARRY TRIAL FAIL: $failures lanes with negative slack"
    exit 1
}
puts "B0 CARRY TRIAL PASS"
