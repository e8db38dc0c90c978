# Detailed route on the repaired global routes
set corners {SS FF}
source flow/common.tcl
set ::clock_tree_built 1
open_stage 7_global
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -global_routing
set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$worst < $route_worst_slack} {
    error [format "setup misses by %.1f ps on the global routes; not routing in detail" $worst]
}

detailed_route -output_drc $build/reports/7_route.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $signal_layers -] end]
save_stage 7_route 1

set antennas [check_antennas -report_file $build/reports/7_route.antenna.rpt]
puts "antenna violations: $antennas"
set faults [check_wiring]
puts "wiring faults: $faults"

extract_parasitics -for_timing
report_stage_timing 7_route extracted
