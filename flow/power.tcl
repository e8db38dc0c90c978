# Power of a stage at TT on the workload's activity, with the cells one by one
set corners TT
source flow/common.tcl
set stage $::env(POWER_STAGE)
set ::clock_tree_built [expr {[scan $stage %d] >= 6}]
open_stage $stage

# mission mode, as on the workload
set_case_analysis 0 [get_ports scan_en]
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }

# A routed stage without its own SPEF is extracted here, in the session.
# Power sees the wires of that extraction only with -for_timing: without it
# the top's own logic read 12.7 mW for 19.7.
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    set parasitics extracted
} elseif {[regexp {^7_(route|eco)$} $stage]} {
    set_extraction_rules_file $platform/rcx_patterns.rules
    extract_parasitics -for_timing
    set parasitics "extracted in the session"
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

# POWER_OUT keeps the reports out of a build folder that must stay as it is
set folder [expr {[info exists ::env(POWER_OUT)] ? $::env(POWER_OUT) : "$build/reports"}]
file mkdir $folder
set report $folder/$stage.power
report_power > $report.rpt
set out [open $report.rpt a]
puts $out "parasitics $parasitics, $source"
close $out
report_power -instances [get_cells *] -format json > $report.json
write_verilog $report.v

# Capacitance and toggle density of every net at its driver, for the
# switched capacitance of a repeater tree. The clock net's density gives
# the unit: two toggles a cycle.
if {[info exists ::env(POWER_NETS)]} {
    set nets [open $report.nets.tsv w]
    puts $nets "net\tdriver\twire_ff\tpin_ff\tdensity\tduty\torigin"
    foreach net [get_nets *] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} { set drivers [get_ports -quiet -of_objects $net -filter "direction == input"] }
        if {![llength $drivers]} continue
        set driver [lindex $drivers 0]
        lassign [get_property $driver activity] density duty origin
        puts $nets [join [list [get_full_name $net] [get_full_name $driver] \
            [format %.4f [get_property $net wire_capacitance]] [format %.4f [get_property $net pin_capacitance]] \
            $density $duty $origin] \t]
    }
    close $nets
}
puts [exec cat $report.rpt]
