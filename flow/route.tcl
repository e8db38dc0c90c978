# Detailed route on the repaired global routes of the same session
source flow/global.tcl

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
