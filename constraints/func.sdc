# clocks
create_clock -name clk -period 12.5 -waveform {0 6.25} [get_ports clk]
create_clock -name axil_clk -period 25.0 -waveform {0 12.5} [get_ports axil_clk]
set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, which stands in for every corner, so
# their delays get twice the derate of the characterized cells.
foreach macro {sky130_sram_1kbyte_1rw1r_8x1024_8 sky130_sram_2kbyte_1rw1r_32x512_8} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# functional mode: scan shift and the synchronizer bypass are off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# drive and load
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.025 [get_ports -filter "direction == output" m_axis_pixel_*]

# The kit's Liberty limits SRAM address and mask pins to 0.04 ns, which no
# cell meets, and the run-time view drops it. OpenSTA takes no pin in
# set_max_transition, so the limit that replaces it covers the design.
set_max_transition 0.75 [current_design]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set axil [at_mean_arrival axil_clk]

# voxel stream, west
set voxel_inputs [get_ports -filter "direction == input" s_axis_voxel_*]
set voxel_outputs [get_ports -filter "direction == output" s_axis_voxel_*]
set_input_delay {*}$core -max 5.0 $voxel_inputs
set_input_delay {*}$core -min 0.0 $voxel_inputs
set_output_delay {*}$core -max 5.0 $voxel_outputs
set_output_delay {*}$core -min 0.0 $voxel_outputs

# pixel stream, east
set pixel_inputs [get_ports -filter "direction == input" m_axis_pixel_*]
set pixel_outputs [get_ports -filter "direction == output" m_axis_pixel_*]
set_input_delay {*}$core -max 6.25 $pixel_inputs
set_input_delay {*}$core -min 0.0 $pixel_inputs
set_output_delay {*}$core -max 6.25 $pixel_outputs
set_output_delay {*}$core -min 0.0 $pixel_outputs

# AXI4-Lite and interrupt, north
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [concat [get_ports -filter "direction == output" s_axil_*] [get_ports irq]]
set_input_delay {*}$axil -max 11.0 $axil_inputs
set_input_delay {*}$axil -min 0.0 $axil_inputs
set_output_delay {*}$axil -max 11.0 $axil_outputs
set_output_delay {*}$axil -min 0.0 $axil_outputs

# scan, south: 40% of the port's clock, chain 7 on axil_clk
set scan_core_inputs [get_ports {scan_en scan_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 5.0 $scan_core_inputs
set_input_delay {*}$core -min 0.0 $scan_core_inputs
set_output_delay {*}$core -max 5.0 $scan_core_outputs
set_output_delay {*}$core -min 0.0 $scan_core_outputs
set_input_delay {*}$axil -max 10.0 [get_ports {scan_in[7]}]
set_input_delay {*}$axil -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$axil -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$axil -min 0.0 [get_ports {scan_out[7]}]

# resets
# rst_n and axil_rst_n are asserted asynchronously and reach only the first
# stages of their reset synchronizers, so they have no clock. The bound keeps
# the wire from the north pins to the synchronizers short.
set_max_delay -ignore_clock_latency 5.0 -from [get_ports {rst_n axil_rst_n}]
# asynchronous assertion has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
