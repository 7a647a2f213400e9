# Antenna diodes on sites that other nets' met1 crosses, then sizing and
# hold, on the extracted routes of the sizing stage.
#
# After the sizing stage, 55 of the 95 nets over the antenna ratio end on a
# cell input with no diffusion on the violating part of the net, where
# one diode brings the ratio under the limit, but the antenna buffer stage found
# no site for it: its search takes a site only where no other net's wire
# lies on li1, mcon or met1 (grown by 0.2 um), and met1 carries most of
# the signal routes over the rows (runs/eco_antennas.rst). The diode's pin
# is on li1 and needs one mcon via and a met1 pad, so this stage lets
# other nets' met1 cross the site where two of the row's six inner met1
# tracks stay free over the diode (::diode_met1_tracks, met1_tracks_free
# in flow/cell_record.tcl); li1 and mcon of other nets still block it.
# No buffers: the antenna buffer stage's sites stand as they were.
set eco_from sizing
set eco_stage met1_diodes
set eco_diodes 1
set eco_antenna_buffers 0
set ::diode_along_wire 1
set ::diode_skip_guarded 1
set ::diode_met1_tracks 2
# nets whose wire enters a dense window are left out: the first run of
# this stage put diodes on two such nets (ray_busy[225] and
# [227]), whose new routes kept six violations there and stopped the
# retry with DRT-0218 (runs/eco_antennas.rst)
set ::diode_skip_window_nets 1
source flow/routed_repair.tcl
