# Global placement: scan stitching, port buffers, repair and a timing-driven
# pass. Spare cells and the scan-enable tree follow in stages of their own,
# ahead of legalization.
source flow/common.tcl
source flow/scan.tcl
open_stage 4_pdn

set_routing_layers -signal $signal_layers -clock $clock_layers

# areas of the register groups, where the level has a placement table
if {[info exists placement_table]} { fence_units $placement_table }

if {[llength [info procs before_global_placement]]} { before_global_placement }

# first global placement, which the chains follow
global_placement -density [expr {[info exists placement_table] ? $fence_density : $place_density}] -pad_left 1 -pad_right 1
stitch_scan_chains $scan_chain_count $build/scan_stitched.txt \
    [expr {[info exists scan_block_report] ? $scan_block_report : ""}]
if {[info exists placement_table]} { settle_fenced_registers }
if {[llength [info procs buffer_chain_hop]]} { buffer_chain_hop }
save_stage 5_1_stitched

# port buffers and electrical repair, then a timing-driven pass from the
# stitched placement. The scan enable's net behind its port buffer is left
# to the tree that the placement stage builds for it.
buffer_ports
hold_scan_enable_net
estimate_parasitics -placement
repair_design
global_placement -incremental -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement
repair_design

report_stage_timing 5_gplace
save_stage 5_gplace
