# Placement: global placement, scan stitching, port buffers, repair and
# legalization
source flow/common.tcl
source flow/scan.tcl
open_stage 4_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# first global placement, which the chains follow
global_placement -density $place_density -pad_left 1 -pad_right 1
stitch_scan_chains $scan_chain_count $build/scan_chains.txt
save_stage 5_1_stitched

# port buffers and electrical repair, then a timing-driven pass from the
# stitched placement
buffer_ports
estimate_parasitics -placement
repair_design
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

report_stage_timing 5_place
report_stage_drop 5_place 0.63
save_stage 5_place 1
write_verilog -remove_cells {TAPCELL*} $build/5_place.v
