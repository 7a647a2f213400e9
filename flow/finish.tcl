source flow/setup.tcl

# The routed database with fill and supply connections and nothing else,
# for the sign-off while the eco stage does not complete
read_db $build/route.odb
set block [ord::get_db_block]

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

# global_connect passes over dont_touch cells, so the spares are released for it
set spares [lmap inst [$block getInsts] {expr {[$inst isDoNotTouch] ? $inst : [continue]}}]
foreach inst $spares { $inst setDoNotTouch 0 }
global_connect
foreach inst $spares { $inst setDoNotTouch 1 }
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr unconnected }
    }
}
puts "[llength $spares] dont_touch cells connected to the supplies, $unconnected supply pins left on no net"
if {$unconnected > 0} { error "$unconnected supply pins on no net" }

save_stage finish
write_def $build/finish.def
write_verilog $build/finish.v
