source flow/setup.tcl

read_db $build/dft.odb
set ::clock_tree_built 0
read_sdc $sdc_file
parasitics_setup
routing_layers
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# The tree builder would put the SRAMs on a tree of their own, about 2.5 ns
# ahead of the registers that capture their dout, and the kit's model drives
# dout unknown 1 ns after the rising edge. The SRAM clock pins are therefore
# taken off the clock and joined to the leaf of their capture registers once
# the tree is built.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach port {0 1} {
        set iterm [$inst findITerm clk$port]
        lappend sram_clocks [list $inst $port]
        $iterm disconnect
    }
}

# clock trees of clk and axil_clk
repair_clock_inverters
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8} \
    -sink_clustering_enable -sink_clustering_size 24 -sink_clustering_max_diameter 60 \
    -repair_clock_nets

# an SRAM port clock joins the leaf net of a register it feeds or is fed by
proc register_leaf {inst port} {
    set patterns [list dout$port*]
    if {$port == 0} { lappend patterns din0* addr0* }
    foreach pattern $patterns {
        foreach iterm [$inst getITerms] {
            if {![string match $pattern [[$iterm getMTerm] getName]]} continue
            set net [$iterm getNet]
            if {$net eq "NULL"} continue
            foreach other [$net getITerms] {
                set register [$other getInst]
                if {$register eq $inst || ![[$register getMaster] isSequential]} continue
                set clock [$register findITerm CLK]
                if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { return [$clock getNet] }
            }
        }
    }
    return {}
}
foreach item $sram_clocks {
    lassign $item inst port
    set leaf [register_leaf $inst $port]
    if {$leaf eq {}} { error "no register leaf for [$inst getName]/clk$port" }
    [$inst findITerm clk$port] connect $leaf
}

# axil_clk has a much smaller tree than clk, and the two are timed together,
# so a chain of clock buffers at its root brings its latency up to clk's.
proc mean_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [get_pins -hierarchical */CLK] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] != 1 || [get_name [lindex $clocks 0]] ne $clock} continue
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
        incr count
    }
    return [expr {$total / $count}]
}
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
set core_latency [mean_latency clk]
set axil_latency [mean_latency axil_clk]
puts [format "mean latency before balancing: clk %.3f ns, axil_clk %.3f ns" $core_latency $axil_latency]
set root_net [[$block findBTerm axil_clk] getNet]
set root_pin [lindex [[$block findBTerm axil_clk] getBPins] 0]
set root_box [$root_pin getBBox]
set buffer_master [$db findMaster sky130_fd_sc_hd__clkbuf_8]
set loads [lmap iterm [$root_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set driven $root_net
set stages 0
while {$axil_latency < $core_latency - 0.15 && $stages < 24} {
    set net [odb::dbNet_create $block axil_clk_balance_$stages]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block $buffer_master axil_clk_balance_buffer_$stages]
    $buffer setLocation [expr {[$root_box xMin] + $stages * 3000}] [expr {[$root_box yMin] - 20000}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $driven
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    set driven $net
    incr stages
    global_connect
    estimate_parasitics -placement
    set axil_latency [mean_latency axil_clk]
}
puts [format "mean latency after %d balancing buffers: clk %.3f ns, axil_clk %.3f ns" $stages $core_latency $axil_latency]

set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement

# Port budgets follow the built tree, so the SDC is read again with
# propagated clocks before timing repair.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Setup is repaired in functional mode. Hold is repaired with scan_en and
# scan_mode free, so that the shift paths from Q to SCD are repaired too.
repair_timing -setup -setup_margin 0.1 -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -verbose
unset_case_analysis [get_ports {scan_en scan_mode}]
repair_timing -hold -hold_margin 0.12 -verbose
set_case_analysis 0 [get_ports {scan_en scan_mode}]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
set report $build/cts_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -digits 3 > $report
report_checks -path_delay min -corner fast -group_path_count 5 -digits 3 >> $report
report_clock_skew -digits 3 >> $report

save_stage cts
