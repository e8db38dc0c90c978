# Abstract and timing views of a level for the level above, one corner a session
source flow/common.tcl
set stage $::env(VIEW_STAGE)
if {[scan $stage %d] >= 6} { set ::clock_tree_built 1 }

# The views leave the ports' drivers to the level above: write_timing_model
# would count the clock port's driving cell into every arc.
rename set_driving_cell ""
proc set_driving_cell {args} {}
open_stage $stage
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

file mkdir $build/views
set name [string tolower $corner]
write_timing_model -library_name ${level}_$name $build/views/${level}_$name.lib
if {$corner eq "SS"} {
    # The routing blockages keep the level's own wires out of bands that the
    # level above routes over, so they stay out of the abstract.
    foreach obstruction [[ord::get_db_block] getObstructions] { odb::dbObstruction_destroy $obstruction }
    write_abstract_lef $build/views/$level.lef
    write_sdc $build/views/$level.sdc
}
