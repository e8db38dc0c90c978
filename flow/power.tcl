# Power of a stage at TT on the workload's activity, with the cells one by one
set corners TT
source flow/common.tcl
set stage $::env(POWER_STAGE)
set ::clock_tree_built [expr {[scan $stage %d] >= 6}]
open_stage $stage

# mission mode, as on the workload
set_case_analysis 0 [get_ports scan_en]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# The activity is the latest sign-off's, from its simulation of the
# workload. Pins that it does not name, such as new repeaters, take the
# activity propagated from the pins upstream.
set activity [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : ""}]
if {$activity ne "" && [file exists $activity]} {
    # The file gives transitions per second and the duty of each pin or port.
    namespace eval ::so {}
    set_cmd_units -time ns
    proc ::sta::set_power_pin_activity {pin rate duty} {
        set_power_activity -pins $pin -density [expr {$rate * 1e-9}] -duty $duty
    }
    proc ::sta::set_power_input_port_activity {port rate duty} {
        set_power_activity -input_ports $port -density [expr {$rate * 1e-9}] -duty $duty
    }
    source $activity
    set source "workload activity from $activity"
} else {
    set source "default activity (no workload activity given)"
}

set report $build/reports/$stage.power
report_power > $report.rpt
set out [open $report.rpt a]
puts $out "parasitics $parasitics, $source"
close $out
report_power -instances [get_cells *] -format json > $report.json
write_verilog $report.v
puts [exec cat $report.rpt]
