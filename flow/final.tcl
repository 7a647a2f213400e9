source flow/setup.tcl

# The database of the last stage, as signed off. Verilog takes no cell and
# wire of one name, and the tree stage gave each SRAM clock buffer the name
# of its net, so such cells get a suffix.
read_db $build/met1_diodes.odb
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    if {[$block findNet [$inst getName]] ne "NULL"} {
        $inst rename [$inst getName]_buffer
        incr renamed
    }
}
puts "$renamed cells renamed apart from their nets"

write_db $build/final.odb.partial
write_verilog $build/final.v
write_def $build/final.def
file rename -force $build/final.odb.partial $build/final.odb
