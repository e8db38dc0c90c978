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

    # One obstruction over the reference chain's pin span, the full height of
    # the level. The merged obstruction of our own wires has steps, and the
    # router at the level above takes it by its largest rectangles. A step
    # within 0.072 um of a chain pin's column (what M5 asks of a wide shape)
    # then runs the whole height beside the pin, and every wire into that pin
    # is a spacing fault. The margin keeps the span's own ends clear of the
    # outer pins.
    if {[info exists chain_layer]} {
        set block [ord::get_db_block]
        set dbu [$block getDbUnitsPerMicron]
        set chain_margin [expr {round(0.12 * $dbu)}]
        set span_low ""
        set span_high ""
        foreach port [concat $chain_in $chain_out] {
            foreach bterm [$block getBTerms] {
                if {![string match $port [$bterm getName]] && ![string match "$port\\\[*\\\]" [$bterm getName]]} continue
                set box [$bterm getBBox]
                if {$span_low eq "" || [$box xMin] < $span_low} { set span_low [$box xMin] }
                if {$span_high eq "" || [$box xMax] > $span_high} { set span_high [$box xMax] }
            }
        }
        if {$span_low eq ""} { error "views: no reference chain pins found" }
        set die [$block getDieArea]
        odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $chain_layer] \
            [expr {$span_low - $chain_margin}] [$die yMin] [expr {$span_high + $chain_margin}] [$die yMax]
        puts [format "views: %s obstruction over the chain pins, x %.3f to %.3f um" $chain_layer \
            [expr {($span_low - $chain_margin) / double($dbu)}] [expr {($span_high + $chain_margin) / double($dbu)}]]
    }
    write_abstract_lef $build/views/$level.lef
    write_sdc $build/views/$level.sdc
}
