# Antenna diodes beside the gates over the ratio, then sizing and hold, on
# the extracted routes of the clock pin moves.
set eco_from rehang
set eco_stage diodes
set eco_diodes 1
source flow/routed_repair.tcl
