# Lead of each SRAM clock pin over the registers that capture its dout. The
# kit's model drives dout unknown 1 ns after the rising edge, which its
# Liberty does not show, so the latest capture clock may trail the earliest
# SRAM clock by at most 0.5 ns.
# usage: DATABASE=... BUILD=... openroad -exit scripts/sram_capture_skew.tcl

source flow/setup.tcl

set limit 0.5
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $sdc_file
parasitics_setup
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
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
        set sram_arrival [get_property $clock_pin arrival_min_rise]
        set latest {}
        set latest_arrival -1e9
        foreach iterm [$inst getITerms] {
            if {![string match dout$port* [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach load [$net getITerms] {
                set register [$load getInst]
                if {$register eq $inst || ![[$register getMaster] isSequential]} continue
                set capture [get_property [get_pins [$register getName]/CLK] arrival_max_rise]
                if {$capture > $latest_arrival} {
                    set latest_arrival $capture
                    set latest [$register getName]
                }
            }
        }
        if {$latest eq {}} continue
        incr checked
        set lead [expr {$latest_arrival - $sram_arrival}]
        if {$lead > $worst} { set worst $lead }
        set verdict ok
        if {$lead > $limit} {
            set verdict FAIL
            incr failures
        }
        puts [format "%-40s clk%d %6.3f ns  latest capture %6.3f ns (%s)  lead %6.3f  %s" \
            [$inst getName] $port $sram_arrival $latest_arrival $latest $lead $verdict]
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
