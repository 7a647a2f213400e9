# A probe of the global route that gives the repair stage's nets their
# guides, not in the flow (runs/repair_stage.rst). It reads the database
# that the repair stage writes with REPAIR_PROBE=1 (PREP, the nets to route
# in TOUCHED), sets the layer adjustments ADJ, runs global_route with ITER
# congestion iterations (-allow_congestion if ALLOW is 1), with every wire
# taken off its net first if DETACH is 1, and counts the guides of the nets
# to route that lie inside a macro on met1 to met3.
source flow/setup.tcl
read_db $::env(PREP)
set block [ord::get_db_block]
routing_layers
foreach {layer value} $::env(ADJ) { set_global_routing_layer_adjustment $layer $value }
set detached {}
if {$::env(DETACH)} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set w [$net getWire]
    if {$w ne "NULL"} { $w detach; lappend detached $net $w }
  }
  puts "detached [expr {[llength $detached]/2}] wires"
}
set t0 [clock seconds]
set cmd [list global_route -congestion_iterations $::env(ITER) -verbose -congestion_report_file $build/congestion_$::env(TAG).rpt]
if {$::env(ALLOW)} { lappend cmd -allow_congestion }
set failed [catch {{*}$cmd} msg]
foreach {net w} $detached { $w attach $net }
puts "grt failed=$failed $msg time [expr {[clock seconds]-$t0}] s"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { set b [$inst getBBox]; lappend macros [list [$b xMin] [$b yMin] [$b xMax] [$b yMax] [$inst getName]] }
}
set f [open $::env(TOUCHED)]; set names [split [string trim [read $f]] "\n"]; close $f
set crossing 0; set nets_crossing 0; set unguided 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set guides [$net getGuides]
  if {![llength $guides] && [llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr unguided }
  set hit 0
  foreach g $guides {
    set layer [[$g getLayer] getName]
    if {$layer ni {met1 met2 met3}} continue
    set b [$g getBox]
    foreach m $macros {
      lassign $m x0 y0 x1 y1 mn
      # guide inside the macro by more than 2 um
      if {[$b xMin] > $x0 + 2000 && [$b xMax] < $x1 - 2000 && [$b yMin] > $y0 + 2000 && [$b yMax] < $y1 - 2000} { incr crossing; set hit 1 }
    }
  }
  if {$hit} { incr nets_crossing }
}
puts "TAG $::env(TAG): [llength $names] nets, $unguided without guides, $crossing guides inside macros on met1-met3, $nets_crossing nets"
