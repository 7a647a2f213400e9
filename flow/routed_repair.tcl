source flow/setup.tcl
source flow/names.tcl
source flow/routed.tcl
source flow/route_alone.tcl
source flow/cell_record.tcl
source flow/kept_cells.tcl

# One repair pass on the routed database, on the extracted routes of the
# stage before it ($eco_from, set by the stage that sources this file): antenna
# diodes and buffers where the stage asks for them, setup by sizing alone
# (larger cells, pin swaps), hold by buffers where needed, with the
# recurrence bound of the other repairs. Cells present before the pass stay
# locked while the changed ones are legalised, and only the nets of changed
# cells and the nets whose wires cross them on met1 or below are routed
# again (route_alone), every other net keeping its wire. Fill and supply
# connections close the pass. Sizing alone keeps the number of changed
# cells small: a repair with 2,035 new and 1,135 resized cells left the
# router hundreds of violations among the held wires (runs/repair_stage.rst).
if {![info exists eco_antenna_buffers]} { set eco_antenna_buffers 0 }
file delete -force $build/${eco_stage}_violations_left.rpt
read_db $build/$eco_from.odb
# fill of a finished pass is taken out, and put in again at the end
remove_fillers
puts "[plain_clock_names] names without backslashes"
set ::clock_tree_built 1
read_sdc $sdc_file
recurrence_margin
parasitics_setup
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_parasitics $build/$eco_from

report_electrical "routed"
report_tns -digits 3
set report $build/${eco_stage}_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 3 > $report
report_recurrence $report

set before [eco_cells]
# Antennas that the route stage's repair on global routes left, seen on the
# detailed routes: one diode beside each gate pin over the ratio (one
# diode raises the side-area limit of the metal layers from 400 to about
# 2,770 in the checker, above the worst ratio seen, 709). They go on free sites
# by eco_legalise with every cell present before locked, and their nets
# are routed again with the changed cells' nets. The resizer's
# repair_antennas put 1,984 diodes on 609 nets (a diode for every gate of a
# violating wire, and a ratio margin of 10) and took the wires off those
# nets (runs/route_repair.rst).
# No diode goes where the held wires leave no room (dense_windows): the
# repair stage's violations gathered in the stepper's east end
# (runs/repair_stage.rst), and with diodes only on free sites the flow's
# third run with them kept one met3 spacing there, at (1500.14, 696.93) um,
# on a diode's net, after 64 passes, and the router stopped on the retry
# with DRT-0053 although pin access was computed again
# (runs/route_repair.rst).
set ::diode_keepout [dense_windows]
puts "[llength $::diode_keepout] dense windows kept free of diodes"
check_antennas -report_file $build/${eco_stage}_antenna_before.rpt
set eco_extra_nets {}
set eco_buffered [dict create]
if {$eco_diodes} {
    set pins [antenna_pins $build/${eco_stage}_antenna_before.rpt]
    # With ::diode_skip_window_nets set, a pin whose net's wire enters a
    # dense window gets neither buffer nor diode: in the whole run of the
    # carry select the antenna buffer stage left 2 violations among stepper
    # nets there after three tries, as the diode stage had 7 before its
    # diodes skipped those nets (runs/clock_detours.rst).
    if {$::diode_skip_window_nets} {
        set kept {}
        set skipped 0
        foreach item $pins {
            set net [[[[ord::get_db_block] findInst [lindex $item 0]] findITerm [lindex $item 1]] getNet]
            if {[net_in_keepout $net]} { incr skipped } else { lappend kept $item }
        }
        set pins $kept
        puts "$skipped antenna pins on nets with wire in a dense window left without a buffer or diode"
    }
    if {$eco_antenna_buffers} {
        lassign [buffer_antenna_pins $pins ANTENNA_BUF 0.4] buffers eco_extra_nets buffered
        set left {}
        foreach item $pins {
            if {[lsearch -exact $buffered $item] < 0} {
                lappend left $item
            } else {
                set inst [[ord::get_db_block] findInst [lindex $item 0]]
                dict set eco_buffered [lindex $item 0] [eco_pins $inst]
            }
        }
        set pins $left
    }
    set diodes [insert_diodes $pins ANTENNA_ECO]
    puts "[llength $diodes] antenna diodes inserted; pins left without: $::diodes_left_out"
} else {
    puts "no antenna diodes in this pass"
}
# The resizer's cell swaps call the global router's callbacks, which
# crashed (signal 11 in GlobalRouter::addDirtyNet) on this database with no
# incremental global route open; the rebuffer stage opens one as well. It
# is never closed: closing it took the wires off the nets of swapped pins,
# and the touched nets take their guides from their wires below.
# The repairs take the wires off nets whose cells they try and take back:
# in the whole run of the carry select the diode stage found 588 nets
# without a wire after sizing and hold (none after the diodes), which were
# then routed with their pins' box as guide across the SRAMs, and the
# router began with 21,587 violations, many of them shorts over bank[2]
# (runs/clock_detours.rst). Every wire is copied here and put back on each
# net left without one: an unchanged net keeps its route, and a changed
# net takes its guides from its old wire.
set wire_copies [copy_wires]
global_route -start_incremental
with_kept_cells_released {
    repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -skip_buffer_removal -verbose
    with_rounding_carry {
        repair_timing -setup -setup_margin 0.05 -sequence "sizeup,swap" -skip_buffer_removal -verbose
    }
}
# Hold only where it is missed: with a margin of 0.02 ns the first try put
# a buffer on an address net of bank[2], where sign-off finds hold met
# (+0.019 ns)
repair_hold 0.0

eco_legalise $before
puts "[restore_wires $wire_copies] wires put back on nets that the repairs left without one"
set changed {}
foreach inst [eco_changed $before] {
    # a cell or macro whose input got a buffer, and is otherwise as it
    # was then (no pin swapped, resized or moved since), keeps its other
    # nets' wires
    set name [$inst getName]
    if {[dict exists $eco_buffered $name] && [dict exists $before $name]} {
        lassign [dict get $before $name] master x y orient
        if {[$inst getMaster] eq $master && [list {*}[$inst getOrigin] [$inst getOrient]] eq [list $x $y $orient]
            && [eco_pins $inst] eq [dict get $eco_buffered $name]} continue
    }
    lappend changed $inst
}
if {[llength $changed]} {
    set touched [eco_nets $changed]
    foreach net $eco_extra_nets { dict set touched [$net getName] $net }
    # Nets that the repairs left without a wire are routed too: in the
    # first run with diodes, 15 nets of lane A's product, where the sizing
    # worked, had lost their wires though their cells ended as they were,
    # and the router left them open (runs/route_repair.rst).
    set open [open_nets]
    foreach net $open { dict set touched [$net getName] $net }
    puts "[llength $open] nets without a wire after the repairs, routed as well"
    set ::route_alone_passes 64
    set ::route_alone_report_step 0
    # Guides from each net's own wire, not from a global route of every
    # net: in the first tries a net whose wire crossed a resized cell was
    # sent through the bank[2]/bank[3] channel mouth and kept a met3 short
    # with a held via there (runs/timing_eco.rst).
    set violations [route_alone $touched $build/${eco_stage}_drc.rpt 1 wire]
    # The nets named in violations left, held ones included, are routed
    # again in a new session (route_alone_retry), with every other net held:
    # in this one the whole run's diode stage stopped on the retry with
    # DRT-0218 (a pin of stepper/net7880 not covered by its guide), and the
    # rehang stage with DRT-0218 or DRT-0053 (runs/clock_detours.rst). In
    # the new session, guides from a new global route alone stopped the
    # router with DRT-0218 on five stepper nets (pins not covered), so the
    # retry takes those and the nets' own wires' guides, with pin access
    # computed again as in the first attempt.
    if {$violations > 0} {
        route_alone_retry $eco_stage $build/${eco_stage}_drc.rpt 1 1 both
        return
    }
} else {
    puts "no cell changed, no net routed again"
}

repair_finish $eco_stage
