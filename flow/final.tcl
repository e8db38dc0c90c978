# Fill, final checks, parasitics and timing at every corner; DEF, netlist,
# SPEF and constraints for sign-off and for the level above
set corners {SS TT FF}
source flow/common.tcl
set ::clock_tree_built 1
open_stage 7_eco
set_extraction_rules_file $platform/rcx_patterns.rules

# fill
filler_placement $fill_cells
global_connect
check_placement -verbose

# checks
set report $build/reports/8_final
detailed_route -check_only -output_drc $report.drc.rpt
set in [open $report.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $in]]
close $in
set antennas [check_antennas -report_file $report.antenna.rpt]
set faults [check_wiring]
set out [open $report.checks.rpt w]
puts $out "router markers $markers\nantenna violations $antennas\nwiring faults $faults"
close $out
puts [exec cat $report.checks.rpt]

# The database and DEF are written ahead of extraction, which drops the
# router's patches.
save_stage 8_final 1
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/8_final.v
write_sdc $build/8_final.sdc

extract_parasitics
write_spef $build/8_final.spef
read_spef $build/8_final.spef
report_stage_timing 8_final extracted
report_clock_skew -digits 1 > $report.skew.rpt
foreach scene [string tolower $corners] {
    report_clock_skew -scenes $scene -digits 1 >> $report.skew.rpt
    report_clock_latency -scenes $scene -digits 1 >> $report.skew.rpt
}

# drop at TT, the sign-off's power corner
report_stage_drop 8_final 0.70 TT
