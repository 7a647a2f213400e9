source flow/setup.tcl

# netlist
read_verilog $build/synth.v
link_design weser_vr
read_sdc $sdc_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every register becomes a scan flop now, so that the outline is sized with
# them. The chains are stitched after placement.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# macros by master, ordered by their generate index
proc macro_index {inst} {
    if {![regexp {\[(\d+)\\?\]} [$inst getName] -> index]} {
        error "no index in macro name [$inst getName]"
    }
    return $index
}
set banks {}
set ray_memories {}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    switch [$master getName] {
        sky130_sram_1kbyte_1rw1r_8x1024_8 { lappend banks [list [macro_index $inst] $inst] }
        sky130_sram_2kbyte_1rw1r_32x512_8 { lappend ray_memories [list [macro_index $inst] $inst] }
        default {
            set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        }
    }
}
set banks [lmap entry [lsort -integer -index 0 $banks] {lindex $entry 1}]
set ray_memories [lmap entry [lsort -integer -index 0 $ray_memories] {lindex $entry 1}]
if {[llength $banks] != 8 || [llength $ray_memories] != 2} {
    error "expected 8 voxel banks and 2 ray-state macros, found [llength $banks] and [llength $ray_memories]"
}
proc width_um {inst} { expr {double([[$inst getMaster] getWidth]) / $::dbu} }
proc height_um {inst} { expr {double([[$inst getMaster] getHeight]) / $::dbu} }
set bank_width [width_um [lindex $banks 0]]
set bank_height [height_um [lindex $banks 0]]
set ray_width [width_um [lindex $ray_memories 0]]
set ray_height [height_um [lindex $ray_memories 0]]

# outline
set spacing 40.0
set halo 10.0
set margin 10.0
set utilization 0.46
set site_width 0.46
set row_height 2.72

set core_width [expr {$spacing + 4 * $bank_width + 3 * $spacing + $spacing + $ray_width + $spacing}]
set core_width [expr {ceil($core_width / $site_width - 1e-6) * $site_width}]
set keepout_area 0.0
foreach inst [concat $banks $ray_memories] {
    set keepout_area [expr {$keepout_area + ([width_um $inst] + 2 * $halo) * ([height_um $inst] + 2 * $halo)}]
}
# The outline is frozen at release 1.0's, which the integration notes give:
# 472 rows, the height that 46% starting utilization gave at the RTL
# freeze. Sizing from a later netlist added a row, and the north macro row
# then snapped a gcell higher, which narrowed the strip above it, where
# the AXI-Lite unit lies, from 41.3 to 37.1 um; the first global route
# ended with 20 overflow there.
set core_height [expr {472 * $row_height}]
set sized_height [expr {($cell_area / $utilization + $keepout_area) / $core_width}]
if {abs($sized_height - $core_height) > 2 * $row_height} {
    error [format "the netlist sizes the core at %.2f um, more than two rows from the frozen %.2f um" $sized_height $core_height]
}
set channel [expr {$core_height - 2 * ($spacing + $bank_height)}]
if {$channel < 100.0} {
    error [format "central channel of %.1f um is too narrow" $channel]
}

# the core starts on the site and row grid, about 10 um inside the die
set core_x [expr {ceil($margin / $site_width) * $site_width}]
set core_y [expr {ceil($margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $platform/make_tracks.tcl

# Macro rows stand 40 um inside the north and south core edges. Global
# routing takes a gcell that a macro edge crosses as blocked for the tracks
# that cross that edge, and overflowed at the SRAM pins. Each macro therefore
# moves by at most half a gcell (6.9 um, 15 met2 tracks from the die origin)
# so that its channel-side edge and its east edge lie 0.3 um past a gcell
# boundary, which left the fewest overflowing gcells at the pins.
set gcell 6.9
set pin_offset 0.3
proc on_gcell {position offset} {
    set position [expr {round(($position - $offset) / $::gcell) * $::gcell + $offset}]
    return [expr {round($position / 0.005) * 0.005}]
}
proc place_memory {inst x y orientation} {
    set width [width_um $inst]
    set height [height_um $inst]
    set x [expr {[on_gcell [expr {$x + $width}] $::pin_offset] - $width}]
    if {$orientation eq "MX"} {
        set y [expr {[on_gcell [expr {$y + $height}] $::pin_offset] - $height}]
    } else {
        set y [on_gcell $y [expr {-$::pin_offset}]]
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
}
set core_top [expr {$core_y + $core_height}]
set north_y [expr {$core_top - $spacing - $bank_height}]
set south_y [expr {$core_y + $spacing}]
set ray_x [expr {$core_x + $core_width - $spacing - $ray_width}]

foreach inst $banks {
    set index [macro_index $inst]
    set column [expr {$index % 4}]
    set x [expr {$core_x + $spacing + $column * ($bank_width + $spacing)}]
    if {$index < 4} {
        place_memory $inst $x $north_y R0
    } else {
        place_memory $inst $x $south_y MX
    }
}
place_memory [lindex $ray_memories 0] $ray_x [expr {$core_top - $spacing - $ray_height}] R0
place_memory [lindex $ray_memories 1] $ray_x [expr {$core_y + $spacing}] MX

# keep-outs
foreach inst [concat $banks $ray_memories] {
    set box [$inst getBBox]
    set x1 [expr {double([$box xMin]) / $dbu - $halo}]
    set y1 [expr {double([$box yMin]) / $dbu - $halo}]
    set x2 [expr {double([$box xMax]) / $dbu + $halo}]
    set y2 [expr {double([$box yMax]) / $dbu + $halo}]
    create_blockage -region [list $x1 $y1 $x2 $y2]
    puts [format "%-40s %-2s %9.2f %9.2f" [$inst getName] [$inst getOrient] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
}

# The placer packs the gaps between macros, and global routing then
# overflows where they open into the central channel and the strips. Soft
# blockages keep ordinary logic out and leave room for buffers.
foreach row [list [lrange $banks 0 3] [lrange $banks 4 7]] memory $ray_memories {
    set row [concat $row [list $memory]]
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
        set x1 [expr {double([[$left getBBox] xMax]) / $dbu + $halo}]
        set x2 [expr {double([[$right getBBox] xMin]) / $dbu - $halo}]
        set y1 [expr {double(max([[$left getBBox] yMin], [[$right getBBox] yMin])) / $dbu}]
        set y2 [expr {double(min([[$left getBBox] yMax], [[$right getBBox] yMax])) / $dbu}]
        create_blockage -region [list $x1 $y1 $x2 $y2] -soft
    }
}

# rows and taps
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 14 -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1

# tapcell leaves rows of under 14 um without a tap, such as those between
# bank 3 and the ray-state macros, so each of them gets one at its west end
set tap_master [[ord::get_db] findMaster sky130_fd_sc_hd__tapvpwrvgnd_1]
set tapped [dict create]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tap_master} continue
    lassign [$inst getLocation] x y
    dict lappend tapped $y $x
}
set bare_rows 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $tapped [$box yMin]]} {
        foreach x [dict get $tapped [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
        }
    }
    if {$covered} continue
    set tap [odb::dbInst_create $block $tap_master bare_row_tap_$bare_rows]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr bare_rows
}
puts "$bare_rows rows without a tap got one"

# pins by edge
proc port_names {pattern} {
    lmap port [get_ports $pattern] {get_full_name $port}
}
set channel_bottom [expr {$south_y + $bank_height + $halo}]
set channel_top [expr {$north_y - $halo}]
set middle [expr {$die_width / 2}]
set_io_pin_constraint -pin_names [port_names s_axis_voxel_*] -region left:$channel_bottom-$channel_top
set_io_pin_constraint -pin_names [port_names m_axis_pixel_*] -region right:$channel_bottom-$channel_top
set_io_pin_constraint -pin_names [port_names {clk rst_n axil_clk axil_rst_n}] \
    -region top:[expr {$middle - 20}]-[expr {$middle + 20}]
set_io_pin_constraint -pin_names [concat [port_names s_axil_*] [port_names irq]] \
    -region top:[expr {$middle - 600}]-[expr {$middle - 30}]
set_io_pin_constraint -pin_names [port_names scan_*] -region bottom:[expr {$middle - 100}]-[expr {$middle + 100}]
place_pins -hor_layers met3 -ver_layers met2 -min_distance 1

# power grid
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 27.14 -offset 13.57
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 27.2 -offset 13.6
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# the SRAM rings join the met5 straps that cross them
define_pdn_grid -name sram -voltage_domains CORE -macro -default -halo {2 2 2 2} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}
pdngen

# outline report
set placeable_area [expr {$core_width * $core_height - $keepout_area}]
puts [format "core %.2f x %.2f um, die %.2f x %.2f um" $core_width $core_height $die_width $die_height]
puts [format "standard cells %.0f um2, scan flops included" $cell_area]
puts [format "starting utilization %.2f%%" [expr {100 * $cell_area / $placeable_area}]]
puts [format "aspect ratio %.3f" [expr {$core_width / $core_height}]]
puts [format "central channel %.1f um" [expr {$channel_top - $channel_bottom + 2 * $halo}]]
if {$core_width / $core_height < 2.1 || $core_width / $core_height > 2.2} {
    error "aspect ratio outside 2.1 to 2.2"
}

save_stage floorplan
