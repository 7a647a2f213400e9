set view $::env(VIEW)
set file $::env(FILE)

proc fail {message} {
    puts stderr "handoff check $::view $::file: $message"
    exit 1
}

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc expect {what found wanted} {
    if {$found != $wanted} { fail "$what: $found, expected $wanted" }
}

if {![file isfile $file]} { fail "missing" }
if {[file size $file] < 10000} { fail "only [file size $file] bytes" }

# counts taken from the database by the abstract session
set summary [dict create]
foreach line [split [slurp $::env(SUMMARY)] \n] {
    if {[llength $line] >= 2} { dict set summary [lindex $line 0] [lrange $line 1 end] }
}
foreach key {design die_um signal_ports supply_ports instances routed_nets spares} {
    if {![dict exists $summary $key]} { fail "$::env(SUMMARY) gives no $key" }
}
set design [dict get $summary design]
set signal_ports [dict get $summary signal_ports]
set supply_ports [dict get $summary supply_ports]
if {$signal_ports < 1 || $supply_ports < 2} { fail "$::env(SUMMARY) gives $signal_ports signal and $supply_ports supply ports" }

switch $view {
    gds {
        set channel [open $file rb]
        binary scan [read $channel 4] SS length type
        close $channel
        if {$length != 6 || $type != 2} { fail "no GDSII HEADER record at the start" }
        if {[catch {exec cmp -s $file $::env(SOURCE)}]} { fail "differs from $::env(SOURCE)" }
        set detail "[file size $file] bytes, same as $::env(SOURCE)"
    }

    lef {
        set text [slurp $file]
        if {![regexp "\nMACRO $design\n" $text]} { fail "no MACRO $design" }
        lassign [dict get $summary die_um] width height
        if {![regexp {\n\s*SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> lef_width lef_height]
            || abs($lef_width - $width) > 0.001 || abs($lef_height - $height) > 0.001} {
            fail "SIZE is not $width BY $height"
        }
        set pins [regexp -all -line {^  PIN \S+$} $text]
        expect pins $pins [expr {$signal_ports + $supply_ports}]
        set ports [regexp -all -line {^    PORT$} $text]
        if {$ports < $pins} { fail "$ports of $pins pins have a shape" }
        foreach {-> use} [regexp -all -inline -line {^    USE (POWER|GROUND) ;$} $text] { dict incr supplies $use }
        if {![info exists supplies] || [dict size $supplies] != 2} { fail "no power and ground pin" }
        if {![regexp {\n  OBS\n} $text]} { fail "no obstructions" }
        if {![regexp {END LIBRARY\s*$} $text]} { fail "not complete" }
        set detail "$pins pins, SIZE $lef_width BY $lef_height"
    }

    netlist {
        set text [slurp $file]
        if {![regexp "\nmodule $design \\(" "\n$text"] || ![regexp {endmodule\s*$} $text]} { fail "no complete module $design" }
        set bits 0
        foreach {-> direction msb lsb} [regexp -all -inline -line {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?\S+;} $text] {
            incr bits [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
            dict incr directions $direction
        }
        set supplies [expr {[dict exists $directions inout] ? [dict get $directions inout] : 0}]
        expect "signal port bits" [expr {$bits - $supplies}] $signal_ports
        set instances [regexp -all -line {^\s*sky130_\S+\s+\S+\s*\(} $text]
        expect instances $instances [dict get $summary instances]
        set connected [regexp -all {\.(VPWR|vccd1)\(} $text]
        if {$::env(SUPPLIES)} {
            expect "supply ports" $supplies $supply_ports
            if {$connected < $instances * 0.9} { fail "$connected of $instances instances have a supply pin connected" }
        } elseif {$supplies || $connected} {
            fail "has supply pins"
        }
        set detail "$bits port bits, $instances instances, $connected supply connections"
    }

    spef {
        set channel [open $file]
        set head [read $channel 2000]
        if {![regexp {^\*SPEF} $head] || ![regexp "\\*DESIGN \"$design\"" $head]} { fail "no SPEF header for $design" }
        set nets [regexp -all -line {^\*D_NET } $head]
        set tail [string range $head end-100 end]
        while {![eof $channel]} {
            set chunk $tail[read $channel 4000000]
            incr nets [regexp -all -line {^\*D_NET } [string range $chunk [string length $tail] end]]
            set tail [string range $chunk end-100 end]
        }
        close $channel
        if {$nets < [dict get $summary routed_nets]} { fail "$nets nets, [dict get $summary routed_nets] routed in the database" }
        set detail "$nets nets"
    }

    lib {
        set corner $::env(CORNER)
        read_liberty $file
        if {[get_lib_cells -quiet weser_vr_$corner/$design] eq ""} { fail "no cell $design in library weser_vr_$corner" }
        set text [slurp $file]
        regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
        regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature
        regexp {_(n?)(\d+)C_(\d)v(\d\d)$} $corner -> minus degrees volts hundredths
        scan $degrees %d degrees
        if {abs($voltage - "$volts.$hundredths") > 0.001 || abs($temperature - ($minus eq "n" ? -$degrees : $degrees)) > 0.1} {
            fail "characterised at $voltage V and $temperature C, not at $corner"
        }
        set inputs 0
        set outputs 0
        set constrained 0
        set driven 0
        set clocks 0
        set bodies {}
        foreach line [split $text \n] {
            if {[regexp {^    pin\("(.+)"\) \{$} $line -> name]} {
                set body {}
            } elseif {$line eq "    \}" && [info exists body]} {
                lappend bodies $name $body
                unset body
            } elseif {[info exists body]} {
                append body $line \n
            }
        }
        foreach {name body} $bodies {
            if {[regexp {direction : input} $body]} {
                incr inputs
                if {[regexp {setup_rising} $body] && [regexp {hold_rising} $body]} { incr constrained }
                if {[regexp {clock : true} $body] && [regexp {max_clock_tree_path} $body]} { incr clocks }
            } else {
                incr outputs
                if {[regexp {timing_type : rising_edge} $body]} { incr driven }
            }
        }
        expect "clock pins with insertion delay" $clocks 2
        if {$inputs + $outputs < $signal_ports} { fail "[expr {$inputs + $outputs}] pins, $signal_ports ports" }
        if {$constrained < 0.8 * $inputs} { fail "only $constrained of $inputs inputs have setup and hold" }
        if {$driven < 0.8 * $outputs} { fail "only $driven of $outputs outputs have a clock-to-output arc" }
        set detail "$constrained of $inputs inputs with setup and hold, $driven of $outputs outputs timed, $voltage V"
    }

    sdc {
        set text [slurp $file]
        set periods [dict get {func {clk 12.5 axil_clk 25.0} shift {clk 50.0 axil_clk 50.0}} $::env(MODE)]
        dict for {clock period} $periods {
            if {![regexp "create_clock -name $clock -period (\[0-9.\]+)" $text -> found] || $found != $period} {
                fail "$clock is not created with a period of $period ns"
            }
            if {![regexp "set_propagated_clock \\\[get_clocks \\{$clock\\}\\\]" $text]} { fail "$clock is not propagated" }
        }
        set case [expr {$::env(MODE) eq "shift"}]
        foreach port {scan_en scan_mode} {
            if {![regexp "set_case_analysis $case \\\[get_ports \\{$port\\}\\\]" $text]} { fail "$port is not held at $case" }
        }
        set budgeted {}
        foreach line [split $text \n] {
            if {![regexp {^set_(?:input|output)_delay .*\[get_ports \{([^\}]+)\}\]$} $line -> ports]} continue
            if {![string match "* -reference_pin *" $line]} { fail "the budget of $ports has no reference pin on the built tree" }
            foreach port $ports { dict set budgeted $port 1 }
        }

        # every port has a budget but the clocks and the ports of the set_max_delay
        set unbudgeted [lmap {-> port} [regexp -all -inline {create_clock [^\n]*\[get_ports \{([^\}]+)\}\]} $text] {set port}]
        if {[regexp {\nset_max_delay((?:[^\n]*\\\n)*[^\n]*)} $text -> exception]} {
            foreach {-> ports} [regexp -all -inline {get_ports \{([^\}]+)\}} $exception] { lappend unbudgeted {*}$ports }
        }
        expect "ports with a budget" [dict size $budgeted] [expr {$signal_ports - [llength $unbudgeted]}]
        set detail "[dict size $budgeted] ports with a budget, none on [join $unbudgeted {, }]"
    }

    spares {
        set lines [lrange [split [string trimright [slurp $file] \n] \n] 1 end]
        expect spares [llength $lines] [dict get $summary spares]
        lassign [dict get $summary die_um] width height
        set flops 0
        foreach line $lines {
            if {![regexp {^(spare_\S+)\s+(\S+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S.*)$} $line \
                    -> name cell cluster x y orient chain position change]} {
                fail "not a spare row: $line"
            }
            if {$x >= $width || $y >= $height} { fail "$name lies outside the die" }
            if {[string match *sdfrtp* $cell]} {
                if {![string is integer -strict $chain] || ![string is integer -strict $position]} { fail "$name is in no chain" }
                incr flops
            }
        }
        if {$flops == 0} { fail "no spare flop" }
        set detail "[llength $lines] spares, $flops flops in a chain"
    }

    default { fail "unknown view" }
}
puts "handoff check $view [file tail $file]: $detail"
