# Global route and repair on its wires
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
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_route -end_incremental
if {[info exists route_again_after_repair] && $route_again_after_repair} {
    global_route -congestion_iterations 200 -congestion_report_file $build/reports/7_global.repaired.congestion.rpt -verbose
}
global_connect
check_placement -verbose
report_stage_timing 7_global global_routing

# The route stage runs on in this session. A tile detail-routed in a session
# of its own from the saved stage left the top 23 to 27 router markers at the
# tile's pins, where release 1.4's tile left 4.
if {$::env(FLOW_STAGE) eq "global"} { save_stage 7_global }
