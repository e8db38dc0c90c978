# Clock latency of the register from which the level's port budgets count,
# near the mean and midway between early and late, with the ports' drivers
# as the constraints give them. The level above holds its arrivals at these
# pins to the budgets from there.
source flow/common.tcl
set ::clock_tree_built 1
open_stage $::env(VIEW_STAGE)
if {[file exists $build/$::env(VIEW_STAGE).spef]} {
    read_spef $build/$::env(VIEW_STAGE).spef
} else {
    estimate_parasitics -placement
}

file mkdir $build/views
set name [string tolower $corner]
write_sdc $build/views/${level}_$name.budgets.sdc
set in [open $build/views/${level}_$name.budgets.sdc]
set found [regexp {set_input_delay .* -max .*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $in] -> reference]
close $in
if {!$found} { error "views: the port budgets name no reference register" }
set reference [get_pins $reference]
set latency [expr {([get_property $reference arrival_min_rise] + [get_property $reference arrival_max_rise]) / 2}]
set clock [get_ports clk]
set latency [expr {$latency - ([get_property $clock arrival_min_rise] + [get_property $clock arrival_max_rise]) / 2}]
set out [open $build/views/${level}_reference_$name.tcl w]
puts $out "# [get_full_name $reference]"
puts $out [format "set tile_reference_latency %.1f" $latency]
close $out
