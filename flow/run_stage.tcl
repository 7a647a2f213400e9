# Runs flow/$STAGE.tcl. A failing stage leaves $STAGE-failed.odb and .sdc with
# the design as it was at the failure, never $STAGE.odb, and fails with the
# original error.

set stage $::env(STAGE)
set build $::env(BUILD)
file delete -force $build/$stage-failed.odb $build/$stage-failed.sdc $build/$stage.odb $build/$stage.sdc

if {[catch {source flow/$stage.tcl} message options]} {
    puts stderr "stage $stage failed: $message"
    if {[ord::get_db_block] ne "NULL"} {
        catch {write_db $build/$stage-failed.odb}
        catch {write_sdc -no_timestamp $build/$stage-failed.sdc}
    }
    exit 1
}
