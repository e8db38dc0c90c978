# Placement: the scan enable's tree on the global placement, then
# legalization and the placement's reports
source flow/common.tcl
source flow/scan.tcl
source flow/scan_enable.tcl
open_stage 5_spares

set_routing_layers -signal $signal_layers -clock $clock_layers

build_scan_enable_tree $build/reports/5_place.scan_enable.rpt

# setup repair on the placement's wires, ahead of the clock tree
estimate_parasitics -placement
repair_design
repair_timing -setup

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

report_stage_timing 5_place
report_stage_drop 5_place 0.63
save_stage 5_place 1
write_verilog -remove_cells {TAPCELL*} $build/5_place.v
