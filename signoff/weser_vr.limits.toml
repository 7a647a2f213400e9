# Weser-VR renderer, revisions A0 and B0: the limits of its specification.
# Names fixed by the architecture: clocks clk and axil_clk, modes func and shift,
# port prefixes s_axis_voxel_ (west), m_axis_pixel_ (east), s_axil_ and irq (north), scan_ (south).

kind = "block"
kit = "sky130hd"
cells = 76000                       # twice the planned 38,000 standard cells

[limits]
ir_drop_pct = 3                     # static drop on each rail

[routing]
top_layer = "met4"                  # signals on met1 to met4
top_supply_layer = "met5"           # power on met4 and met5, met5 shared with the chip grid

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_8x1024_8 = 3.0    # each voxel bank
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 2.0    # each ray-state memory

# core clock, 80 MHz; slow corner ss_100C_1v60 with 5% OCV (the kit default)
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

# AXI4-Lite clock, 40 MHz, divided from the core clock and synchronous to it
[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.375]

# scan shift, 20 MHz on every clock port
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.375]

# west edge: voxel stream, the DMA is adjacent
[[timing.port]]
name = ["s_axis_voxel_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# east edge: pixel stream, the compositor is across the die
[[timing.port]]
name = ["m_axis_pixel_*"]
modes = ["func"]
input_ns = [0.0, 6.25]
output_ns = [0.0, 6.25]
load_ff = 25.0

# north edge: AXI4-Lite and interrupt, 11 ns of the 25 ns period
[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 11.0]
output_ns = [0.0, 11.0]

# south edge: scan ports while the design runs functionally
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drive and load at every port
[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10.0

# sustained samples per core cycle over a brick: 1.7 with two lanes, 1.0 with one
# (the workload prints FIGURE samples_per_cycle and FIGURE lanes)
[[goal]]
figure = "throughput_margin"
value = "bench_samples_per_cycle - 0.7 * bench_lanes - 0.3"
min = 0.0

# outline at RTL freeze: die 2,764.60 x 1,305.60 um (3,609,462 um2) from 46%
# starting utilization, aspect 2.14; within about two rows either way
[[goal]]
figure = "die_area_um2"
min = 3594000
max = 3625000
