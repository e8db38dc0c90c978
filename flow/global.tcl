# Global route, repair on its wires, and power recovery on the paths that
# keep slack to spare
set corners {SS FF}
source flow/common.tcl
set ::clock_tree_built 1
open_stage 6_cts
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustment { set_global_routing_layer_adjustment $layer $share }

# global route, with every round of congestion removal it needs
global_route -congestion_iterations 200 -congestion_report_file $build/reports/7_global.congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 7_global_before global_routing

# repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup
if {[info exists recover_power]} { repair_timing -recover_power $recover_power }
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_route -end_incremental
global_connect
check_placement -verbose
report_stage_timing 7_global global_routing
save_stage 7_global
