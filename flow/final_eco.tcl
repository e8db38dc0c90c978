# ECO on the start's final database (START_DIR): new cells beside the cells
# that they serve, in free sites, with every cell of the start kept in its
# place and only the nets whose pins change routed again
set corners {SS TT FF}
source flow/common.tcl
set ::clock_tree_built 1
read_db $::env(START_DIR)/8_final.odb
read_constraints
set_extraction_rules_file $platform/rcx_patterns.rules
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
source flow/${level}_eco.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report $build/reports/8_final
file mkdir $build/reports

# Nets under dont_touch (the scan_en tree) are freed for the change and held
# again after it.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    foreach each [list $old $net] {
        if {$each eq "NULL"} continue
        if {[$each isDoNotTouch]} {
            $each setDoNotTouch 0
            lappend ::held_nets $each
        }
        lappend ::touched $each
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc add_cell {master name near} {
    set cell [odb::dbInst_create $::block [$::db findMaster $master] $name]
    set box [$near getBBox]
    $cell setLocation [$box xMin] [$box yMin]
    $cell setPlacementStatus PLACED
    lappend ::added $cell
    return $cell
}

# the start's cells and their places, fill aside
set start_cells [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER_* [$inst getName]]} continue
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
        [$inst getPlacementStatus]]
}

remove_fillers
global_route -start_incremental

set touched {}
set held_nets {}
set added {}

# gated enables: the clock gate's ENA and SE both take the AND's output, so
# that it passes no edge while scan_en is high
set changed {}
foreach gate [get_cells -hierarchical $eco_gates] {
    set gate [sta::sta_to_db_inst $gate]
    regexp {u_linebuf_(\w+)\.bank\\?\[(\d+)\\?\]} [$gate getName] -> group index
    set enable [[$gate findITerm ENA] getNet]
    set scan_en [[$gate findITerm SE] getNet]
    set inverter [add_cell $eco_inverter eco_${group}_bank${index}_scan_en_inverter $gate]
    set and [add_cell $eco_and eco_${group}_bank${index}_enable_and $gate]
    set inverted [odb::dbNet_create $block eco_${group}_bank${index}_scan_en_n]
    set gated [odb::dbNet_create $block eco_${group}_bank${index}_clock_enable]
    rewire $inverter A $scan_en
    rewire $inverter Y $inverted
    rewire $and A $enable
    rewire $and B $inverted
    rewire $and Y $gated
    rewire $gate ENA $gated
    rewire $gate SE $gated
    lappend changed [list $group $index [$enable getName] [$scan_en getName]]
}
if {[llength $changed] != 22} { error "eco: [llength $changed] SRAM clock gates, not 22" }
foreach net [lsort -unique $held_nets] { $net setDoNotTouch 1 }

# Only the new cells move: the start's are locked while they are legalized.
foreach name [dict keys $start_cells] { [$block findInst $name] setPlacementStatus LOCKED }
detailed_placement
dict for {name entry} $start_cells { [$block findInst $name] setPlacementStatus [lindex $entry 3] }
filler_placement $fill_cells
global_connect
check_placement -verbose

# route the changed nets again
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set eco_nets $touched
source tools/eco_routing.tcl
global_route -end_incremental
detailed_route -output_drc $report.eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $signal_layers -] end]

# every start cell where it was
set faults {}
dict for {name entry} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend faults "removed $name"; continue }
    if {[lrange $entry 0 2] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend faults "changed $name"
    }
}
set out [open $report.eco.rpt w]
puts $out "start cells removed, moved or resized: [llength $faults]"
foreach fault $faults { puts $out "  $fault" }
puts $out "cells added: [llength $added]"
foreach cell $added {
    set box [$cell getBBox]
    puts $out [format "  %s %s at (%.3f, %.3f)" [$cell getName] [[$cell getMaster] getName] \
        [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
puts $out "nets routed again: [llength $touched]"
foreach net $touched { puts $out "  [$net getName]" }
puts $out "\nbank, enable net, scan_en leaf"
foreach entry $changed { puts $out "  [join $entry {, }]" }
close $out
puts [exec head -1 $report.eco.rpt]
if {[llength $faults]} { error "eco: [lindex $faults 0]" }

# checks
detailed_route -check_only -output_drc $report.drc.rpt
set in [open $report.drc.rpt]
set markers [regexp -all -line {^\s*violation type} [read $in]]
close $in
set antennas [check_antennas -report_file $report.antenna.rpt]
set wiring [check_wiring]
set out [open $report.checks.rpt w]
puts $out "router markers $markers\nantenna violations $antennas\nwiring faults $wiring"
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
report_checks -through [get_pins -hierarchical *u_sram.u_gate.icg/ENA] -path_delay max -group_path_count 22 \
    -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $report.eco_setup.rpt
report_checks -through [get_pins -hierarchical *u_sram.u_gate.icg/ENA] -path_delay min -group_path_count 22 \
    -endpoint_path_count 1 -digits 1 > $report.eco_hold.rpt
report_clock_skew -digits 1 > $report.skew.rpt
foreach scene [string tolower $corners] {
    report_clock_skew -scenes $scene -digits 1 >> $report.skew.rpt
    report_clock_latency -scenes $scene -digits 1 >> $report.skew.rpt
}

# drop at TT, the sign-off's power corner
report_stage_drop 8_final 0.70 TT
