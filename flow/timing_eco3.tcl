# Third pass of the timing ECO on the second pass's database and its
# extracted routes: sizing and hold again, the changed cells' nets routed
# alone, fill; no diodes or buffers. The second pass's antenna buffers and
# diodes come after its sizing, so their nets are timed only here: on the
# clean checkout's routes lane A's recurrence read 0.977 ns after the
# second pass (runs/eco_antennas.rst).
set eco_from timing_eco2
set eco_stage timing_eco3
set eco_diodes 0
set eco_antenna_buffers 0
source flow/timing_eco.tcl
