# Clock tree, then timing repair against the tree's latencies
set corners {SS FF}
source flow/common.tcl
source flow/scan.tcl
open_stage 5_place
set_routing_layers -signal $signal_layers -clock $clock_layers

# tree
estimate_parasitics -placement
if {[info procs before_clock_tree] ne ""} { before_clock_tree }
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew \
    -max_slew $clock_max_slew
if {[info procs after_clock_tree] ne ""} { after_clock_tree }
report_cts -out_file $build/reports/6_cts.tree.rpt

# The port budgets count from the registers' mean clock arrival, which the
# constraints can find only once the tree stands.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
place_lockup_latches $build/scan_stitched.txt $build/scan_chains.txt $build/reports/6_cts.lockups.rpt
estimate_parasitics -placement
report_clock_skew -digits 1 > $build/reports/6_cts.skew.rpt
foreach scene [string tolower $corners] {
    report_clock_latency -scenes $scene -digits 1 >> $build/reports/6_cts.skew.rpt
}
puts [exec cat $build/reports/6_cts.skew.rpt]

# repair: setup binds at SS, hold at FF
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

report_stage_timing 6_cts
report_clock_skew -digits 1 >> $build/reports/6_cts.skew.rpt
save_stage 6_cts 1
