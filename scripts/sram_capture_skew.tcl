# Lead of each SRAM clock pin over the registers that capture its dout. The
# kit's model drives dout unknown 1 ns after the rising edge, which its
# Liberty does not show, so the latest capture clock may trail the earliest
# SRAM clock by at most 0.5 ns.
# usage: DATABASE=... BUILD=... openroad -exit scripts/sram_capture_skew.tcl

source flow/setup.tcl
source flow/routed.tcl

set limit 0.5
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_file
parasitics_setup
if {[info exists ::env(SPEF)]} {
    read_parasitics $::env(SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set worst -1e9
set checked 0
set failures 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {0 1} {
        set clock_pin [get_pins [$inst getName]/clk$port]
        # late arrivals come from the slow corner and early ones from the
        # fast corner, so each lead compares like with like
        set sram_late [get_property $clock_pin arrival_max_rise]
        set sram_early [get_property $clock_pin arrival_min_rise]
        set latest {}
        set lead -1e9
        foreach iterm [$inst getITerms] {
            if {![string match dout$port* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach register [loads_through_buffers $net] {
                set capture_pin [get_pins [$register getName]/CLK]
                set register_lead [expr {max([get_property $capture_pin arrival_max_rise] - $sram_late,
                                             [get_property $capture_pin arrival_min_rise] - $sram_early)}]
                if {$register_lead > $lead} {
                    set lead $register_lead
                    set latest [$register getName]
                }
            }
        }
        if {$latest eq {}} continue
        incr checked
        if {$lead > $worst} { set worst $lead }
        set verdict ok
        if {$lead > $limit} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-40s clk%d %6.3f ns (slow) %6.3f ns (fast)  lead %6.3f ns over %s  %s" \
            [$inst getName] $port $sram_late $sram_early $lead $latest $verdict]
    }
}

if {$checked == 0} {
    puts "sram capture skew: FAIL, no SRAM read port with capture registers found"
    exit 1
}
puts [format "sram capture skew: %d ports, worst lead %.3f ns, limit %.1f ns" $checked $worst $limit]
if {$failures > 0} {
    puts "sram capture skew: FAIL"
    exit 1
}
puts "sram capture skew: PASS"
