# ECO on the routed database: the last setup, hold, slew and capacitance
# misses are repaired on extracted parasitics, the changed cells legalized
# and their nets routed again in detail. A layout that already meets its
# margins leaves this stage unchanged.
set corners {SS FF}
source flow/common.tcl
set ::clock_tree_built 1
open_stage 7_route
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
dict for {layer share} $route_adjustment { set_global_routing_layer_adjustment $layer $share }

proc cell_masters {} {
    set masters [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    return $masters
}

proc net_wiring {} {
    set wiring [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        dict set wiring [$net getName] [expr {$wire eq "NULL" ? 0 : [$wire getLength]}]
    }
    return $wiring
}

extract_parasitics -for_timing
report_stage_timing 7_eco_before extracted
set cells_before [cell_masters]
set wiring_before [net_wiring]

# repair and incremental routing; the tool's own command sits with its settings
set eco_route_layers [list -bottom_routing_layer M2 -top_routing_layer [lindex [split $signal_layers -] end]]
source tools/eco.tcl

# what the ECO changed
set cells_after [cell_masters]
set added {}
set resized {}
set moved {}
dict for {name entry} $cells_after {
    if {![dict exists $cells_before $name]} { lappend added "$name [lindex $entry 0]"; continue }
    lassign [dict get $cells_before $name] master location
    if {$master ne [lindex $entry 0]} { lappend resized "$name $master -> [lindex $entry 0]" }
    if {$location ne [lindex $entry 1]} { lappend moved $name }
}
set removed {}
foreach name [dict keys $cells_before] {
    if {![dict exists $cells_after $name]} { lappend removed $name }
}
set rerouted 0
dict for {name length} [net_wiring] {
    if {![dict exists $wiring_before $name] || [dict get $wiring_before $name] != $length} { incr rerouted }
}
set report $build/reports/7_eco
set out [open $report.changes.rpt w]
puts $out [format "added %d\nremoved %d\nresized %d\nmoved %d\nnets rewired %d" \
    [llength $added] [llength $removed] [llength $resized] [llength $moved] $rerouted]
foreach line $added { puts $out "added $line" }
foreach name $removed { puts $out "removed $name" }
foreach line $resized { puts $out "resized $line" }
foreach name $moved { puts $out "moved $name" }
close $out
puts [exec head -5 $report.changes.rpt]

check_placement -verbose
global_connect
set antennas [check_antennas -report_file $report.antenna.rpt]
puts "antenna violations: $antennas"
set faults [check_wiring]
puts "wiring faults: $faults"
save_stage 7_eco 1

extract_parasitics -for_timing
report_stage_timing 7_eco extracted
