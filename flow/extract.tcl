source flow/setup.tcl
source flow/names.tcl

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own for each corner and only the SPEF is kept.
# The rules are the kit's calibre-matched sets, maximum at ss and minimum at
# ff, and the cuts get the kit's via resistances, which the technology LEF
# leaves out.
set name $::env(EXTRACT)
set corner $::env(CORNER)
set rules [dict get {slow max fast min typical nom} $corner]
read_db $build/$name.odb
puts "[plain_clock_names] names without backslashes"
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
write_spef $build/$name.$corner.spef.partial
file rename -force $build/$name.$corner.spef.partial $build/$name.$corner.spef
