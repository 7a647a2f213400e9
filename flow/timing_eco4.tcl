# Fourth pass of the timing ECO on the third pass's database and its
# extracted routes: antenna diodes again, sizing and hold again, the
# changed cells' nets routed alone, fill.
#
# After the third pass, 55 of the 95 nets over the antenna ratio end on a
# cell input with no diffusion on the violating part of the net, where
# one diode brings the ratio under the limit, but the second pass found
# no site for it: its search takes a site only where no other net's wire
# lies on li1, mcon or met1 (grown by 0.2 um), and met1 carries most of
# the signal routes over the rows (runs/eco_antennas.rst). The diode's pin
# is on li1 and needs one mcon via and a met1 pad, so this pass lets
# other nets' met1 cross the site where two of the row's six inner met1
# tracks stay free over the diode (::diode_met1_tracks, met1_tracks_free
# in flow/cell_record.tcl); li1 and mcon of other nets still block it.
# No buffers: the second pass's buffer sites stand as they were.
set eco_from timing_eco3
set eco_stage timing_eco4
set eco_diodes [expr {![info exists ::env(ECO_DIODES)] || $::env(ECO_DIODES) ne "0"}]
set eco_antenna_buffers 0
set ::diode_along_wire 1
set ::diode_skip_guarded 1
set ::diode_met1_tracks 2
# nets whose wire enters the stepper's dense window are left out: the
# first run of this pass put diodes on two such nets (ray_busy[225] and
# [227]), whose new routes kept six violations there and stopped the
# retry with DRT-0218 (runs/eco_antennas.rst)
set ::diode_skip_window_nets 1
source flow/timing_eco.tcl
