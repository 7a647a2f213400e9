# Buffers in front of SRAM inputs and of gates beyond a diode, more
# diodes, then sizing and hold, on the extracted routes of the diode stage.
# The diode stage sizes on the clock pin moves' parasitics, and the nets
# that it routes again come out slower than it assumed: on the clean
# checkout's routes lane A's recurrence read 0.962 ns after it and 1.016 ns
# after a second sizing (runs/route_repair.rst).
#
# Antennas that the diode stage left are taken again on its routes: a
# diode for each gate pin over the ratio where one diode can reach the
# limit (a gate already joined to diffusion and further over is skipped),
# under the violating layer's wire where no site near the gate is free,
# and a buffer in front of each SRAM input over the ratio and of each cell
# input beyond a diode with 0.4 ns of setup slack. On the diode
# stage's database of the clean checkout's routes: 217 nets over the ratio
# before, 174 with the diodes alone (70 diodes, 176 nets routed alone),
# 95 with 89 buffers and 66 diodes (306 nets routed alone, clean after 18
# router passes; runs/eco_antennas.rst). Its sizing comes before these
# nets are routed, so the sizing stage sizes again.
set eco_from diodes
set eco_stage antenna_buffers
set eco_diodes 1
set eco_antenna_buffers 1
set ::diode_along_wire 1
set ::diode_skip_guarded 1
# nets with wire in a dense window get no buffer or diode (routed_repair)
set ::diode_skip_window_nets 1
source flow/routed_repair.tcl
