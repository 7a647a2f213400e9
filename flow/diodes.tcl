# Antenna diodes beside the gates over the ratio, then sizing and hold, on
# the extracted routes of the clock pin moves.
set eco_from rehang
set eco_stage diodes
set eco_diodes 1
# A net whose wire enters a dense window gets no diode here, as in the met1
# diode stage: on the whole run of the carry select all seven violations
# that this stage's route left after 64 passes lay in dense windows, on
# nets whose wires enter them (stepper nets, and terminate_ray[7] beside a
# VSS via stack), and their retries did not clear them
# (runs/clock_detours.rst).
set ::diode_skip_window_nets 1
source flow/routed_repair.tcl
