# Second pass of the timing ECO on the first pass's database and its
# extracted routes: sizing and hold repair again, the changed cells' nets
# routed alone, fill; no diodes. The first pass sizes on the rehang
# stage's parasitics, and the diodes' nets and the nets that it routes
# again come out slower than it assumed: on the clean checkout's routes
# lane A's recurrence read 0.962 ns after the first pass and 1.016 ns
# after a second one (runs/route_repair.rst).
set eco_from timing_eco
set eco_stage timing_eco2
set eco_diodes 0
source flow/timing_eco.tcl
