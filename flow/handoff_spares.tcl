read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc table_lines {path} {
    set channel [open $path]
    set lines [lmap line [split [read $channel] \n] {expr {[string trim $line] eq "" ? [continue] : $line}}]
    close $channel
    return $lines
}

# position of every flop in its chain, counted from scan_in
set place_in_chain [dict create]
set chain_length [dict create]
foreach line [table_lines $::env(SCAN_CHAINS)] {
    lassign $line chain name
    dict incr chain_length $chain
    dict set place_in_chain $name [list $chain [expr {[dict get $chain_length $chain] - 1}]]
}

# spares taken by the B0 change
set change_of [dict create]
set b0_list $::env(B0_SPARES)
if {$b0_list ne ""} {
    foreach line [table_lines $b0_list] {
        if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S.*?)\s*$} $line -> name cell change]} {
            error "$b0_list: no instance, cell and change in '$line'"
        }
        if {$name eq "instance"} continue
        dict set change_of $name [list $cell $change]
    }
}

set output [open $::env(OUTPUT).partial w]
puts $output [format "%-14s %-26s %7s %9s %9s %6s %5s %8s  %s" \
    instance cell cluster x_um y_um orient chain position b0_change]
set listed 0
foreach line [lrange [table_lines $::env(SPARE_LIST)] 1 end] {
    lassign $line cluster centre_x centre_y name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "spare $name of the spare list is not in the database" }
    # timing repair may have resized a spare flop, so the cell is the database's
    set cell [[$inst getMaster] getName]
    set box [$inst getBBox]
    set chain none
    set position none
    if {[dict exists $place_in_chain $name]} { lassign [dict get $place_in_chain $name] chain position }
    set change none
    if {[dict exists $change_of $name]} {
        lassign [dict get $change_of $name] used_cell change
        if {$used_cell ne $cell} { error "$b0_list gives $name as $used_cell, the database as $cell" }
        dict unset change_of $name
    }
    puts $output [format "%-14s %-26s %7d %9.2f %9.2f %6s %5s %8s  %s" $name $cell $cluster \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [$inst getOrient] \
        $chain $position $change]
    incr listed
}
close $output

set in_database 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { incr in_database }
}
if {$listed != $in_database} { error "$listed spares listed, $in_database in the database" }
if {[dict size $change_of]} { error "$b0_list names cells that are no spares: [dict keys $change_of]" }
file rename -force $::env(OUTPUT).partial $::env(OUTPUT)
puts "$listed spares, [expr {$b0_list eq "" ? "no B0 change list" : "B0 changes from $b0_list"}]"
