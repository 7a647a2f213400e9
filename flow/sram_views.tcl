# usage: tclsh flow/sram_views.tcl OUTPUT_DIRECTORY MACRO...

lassign $argv output
set macros [lrange $argv 1 end]
set kit $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
file mkdir $output

proc slurp {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc spill {path text} {
    set channel [open $path.partial w]
    puts -nonewline $channel $text
    close $channel
    file rename -force $path.partial $path
}

foreach macro $macros {
    # the kit's LEF has no antenna values, so the router would never protect
    # the nets into the macro; every input pin gets the gate area of a small cell
    set lef [slurp $kit/lef/$macro.lef]
    set count [regsub -all {(\n(\s*)DIRECTION INPUT ;)} $lef "\\1\n\\2ANTENNAGATEAREA 0.06 ;" lef]
    if {$count == 0} { error "$macro: no input pins found in the LEF" }
    spill $output/$macro.lef $lef
    puts "$macro.lef: antenna gate area on $count input pins"

    # the 0.04 ns transition limit on address and mask pins is met by no cell
    # and stops repair_design at the slow corner; the SDC sets its own limit
    set liberty [slurp $kit/lib/${macro}_TT_1p8V_25C.lib]
    set count [regsub -all {\n\s*max_transition\s*:\s*0\.04\s*;} $liberty "" liberty]
    if {$count == 0} { error "$macro: no 0.04 ns transition limit found in the Liberty" }
    spill $output/${macro}_TT_1p8V_25C.lib $liberty
    puts "${macro}_TT_1p8V_25C.lib: $count transition limits removed"
}
