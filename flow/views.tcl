# Abstract and timing view of a level, for the level above; one corner a session
source flow/common.tcl
set stage $::env(VIEW_STAGE)
open_stage $stage
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
} else {
    estimate_parasitics -placement
}

file mkdir $build/views
set name [string tolower $corner]
write_timing_model -library_name ${level}_$name $build/views/${level}_$name.lib
if {$corner eq "SS"} { write_abstract_lef $build/views/$level.lef }
