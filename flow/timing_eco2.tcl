# Second pass of the timing ECO on the first pass's database and its
# extracted routes: sizing and hold repair again, the changed cells' nets
# routed alone, fill. The first pass sizes on the rehang stage's
# parasitics, and the diodes' nets and the nets that it routes again come
# out slower than it assumed: on the clean checkout's routes lane A's
# recurrence read 0.962 ns after the first pass and 1.016 ns after a
# second one (runs/route_repair.rst).
#
# Antennas that the first pass left are taken again on its routes: a
# diode for each gate pin over the ratio where one diode can reach the
# limit (a gate already joined to diffusion and further over is skipped),
# under the violating layer's wire where no site near the gate is free,
# and a buffer in front of each SRAM input over the ratio and of each cell
# input beyond a diode with 0.4 ns of setup slack. On the first
# pass's database of the clean checkout's routes: 217 nets over the ratio
# before, 174 with the diodes alone (70 diodes, 176 nets routed alone),
# 95 with 89 buffers and 66 diodes (306 nets routed alone, clean after 18
# router passes; runs/eco_antennas.rst). Its sizing comes before these
# nets are routed, so a third pass (flow/timing_eco3.tcl) sizes again.
set eco_from timing_eco
set eco_stage timing_eco2
# ECO_DIODES=0 leaves out the diodes and buffers of both passes
set eco_diodes [expr {![info exists ::env(ECO_DIODES)] || $::env(ECO_DIODES) ne "0"}]
set eco_antenna_buffers $eco_diodes
set ::diode_along_wire 1
set ::diode_skip_guarded 1
source flow/timing_eco.tcl
