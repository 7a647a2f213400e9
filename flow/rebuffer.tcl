source flow/setup.tcl
source flow/names.tcl
source flow/routed.tcl
source flow/route_alone.tcl
source flow/cell_record.tcl

# Buffers for the nets over the slew and capacitance limits on the routed
# database, on the extracted routes of the route stage. No cell is resized
# or moved: a cell that the repair resized gets its own cell back, the new
# buffers are legalised with every other cell locked, and only the nets of
# the new buffers are routed again (route_alone), with every other net held.
read_db $build/rehang.odb
puts "[plain_clock_names] names without backslashes"
set ::clock_tree_built 1
read_sdc $sdc_file
parasitics_setup
routing_layers
set_dont_use $dont_use_cells
set block [ord::get_db_block]
read_parasitics $build/route

report_electrical "routed"

set masters [dict create]
set kept {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
    if {[$inst isDoNotTouch]} {
        lappend kept $inst
        $inst setDoNotTouch 0
    }
}

global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20

set restored 0
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        lappend added $inst
    } elseif {[$inst getMaster] ne [dict get $masters $name]} {
        $inst swapMaster [dict get $masters $name]
        incr restored
    }
}
foreach inst $kept { $inst setDoNotTouch 1 }
if {[llength [$block getInsts]] != [dict size $masters] + [llength $added]} { error "the repair removed cells" }
puts "[llength $added] buffers added, $restored resized cells given their own cell back"
if {![llength $added]} { error "the repair added no buffer" }

# legalise the new buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $masters [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set touched [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
set crossing 0
foreach net [nets_over $added] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} continue
    dict set touched [$net getName] $net
    incr crossing
}
puts "[dict size $touched] nets to route: those of the new buffers and $crossing that cross them"
set violations [route_alone $touched $build/rebuffer_drc.rpt 1]
if {$violations > 0} { error "$violations routing violations left, see $build/rebuffer_drc.rpt" }
puts "[check_antennas -report_file $build/rebuffer_antenna.rpt] nets over the antenna ratio"

save_stage rebuffer
write_def $build/rebuffer.def
