# Global route, repair on its wires, detailed route
set corners {SS FF}
source flow/common.tcl
set ::clock_tree_built 1
open_stage 6_cts
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustment { set_global_routing_layer_adjustment $layer $share }

# global route, with every round of congestion removal it needs
global_route -congestion_iterations 200 -congestion_report_file $build/reports/7_route.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 7_1_global_before global_routing

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_route -end_incremental
global_connect
check_placement -verbose
report_stage_timing 7_1_global global_routing
save_stage 7_1_global

set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
if {$worst < $route_worst_slack} {
    error [format "setup misses by %.1f ps on the global routes; not routing in detail" $worst]
}

# detailed route
detailed_route -output_drc $build/reports/7_route.drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $signal_layers -] end]
save_stage 7_route 1

set antennas [check_antennas -report_file $build/reports/7_route.antenna.rpt]
puts "antenna violations: $antennas"
set faults [check_wiring]
puts "wiring faults: $faults"

extract_parasitics -for_timing
report_stage_timing 7_route extracted
