# Sizing and hold again on the extracted routes of the antenna buffer
# stage, with no diodes or buffers. That stage's buffers and diodes come
# after its sizing, so their nets are timed only here: on the clean
# checkout's routes lane A's recurrence read 0.977 ns before this sizing
# (runs/eco_antennas.rst).
set eco_from antenna_buffers
set eco_stage sizing
set eco_diodes 0
set eco_antenna_buffers 0
source flow/routed_repair.tcl
