# Metal-only ECO on the start's routed database (START_DIR): spare cells are
# rewired by name, the nets whose pins changed are routed again, and every
# cell keeps its master and place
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
set report $build/reports/8_final
file mkdir $build/reports

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "eco: no instance $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "eco: no net $name" }
    return $net
}

# A spare is free only while every input sits on a tie net.
proc take_spare {name} {
    set inst [find_inst $name]
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ![string match spare_*_low_* [$net getName]]} {
            error "eco: $name/[[$iterm getMTerm] getName] is not on a tie net"
        }
    }
    $inst setDoNotTouch 0
    lappend ::used_spares $inst
    return $inst
}

# Nets under dont_touch (the scan_en tree, the ties) are freed for the
# change and held again after it.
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

set placed_before [dict create]
foreach inst [$block getInsts] {
    dict set placed_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

set touched {}
set held_nets {}
set used_spares {}

# inverted scan_en
set inverted [dict create]
foreach {cluster name leaf} $eco_inverters {
    set inverter [take_spare $name]
    set net [odb::dbNet_create $block eco_scan_en_n_$cluster]
    rewire $inverter A [find_net $leaf]
    rewire $inverter Y $net
    dict set inverted $cluster $net
}

# gated enables: the clock gate's ENA and SE both take the AND's output, so
# that it passes no edge while scan_en is high
set changed {}
foreach {bank cluster cells} $eco_gates {
    regexp {^u_linebuf_(\w+)\.bank\[(\d+)\]$} $bank -> group index
    set gate [find_inst "u_input_side.u_linebuf_$group.bank\\\[$index\\\].u_sram.u_gate.icg"]
    set enable [[$gate findITerm ENA] getNet]
    set gated [odb::dbNet_create $block eco_${group}_bank${index}_clock_enable]
    set first [take_spare [lindex $cells 0]]
    set master [[$first getMaster] getName]
    if {[string match AO22* $master]} {
        rewire $first A1 $enable
        rewire $first A2 [dict get $inverted $cluster]
        rewire $first Y $gated
    } elseif {[string match NAND2* $master] && [llength $cells] > 1} {
        # NAND2 and inverters in parallel, as one AND with a stronger output
        set inverse [odb::dbNet_create $block eco_${group}_bank${index}_clock_enable_n]
        rewire $first A $enable
        rewire $first B [dict get $inverted $cluster]
        rewire $first Y $inverse
        foreach name [lrange $cells 1 end] {
            set inverter [take_spare $name]
            rewire $inverter A $inverse
            rewire $inverter Y $gated
        }
    } else {
        error "eco: $bank takes an AO22, or a NAND2 and inverters"
    }
    rewire $gate ENA $gated
    rewire $gate SE $gated
    lappend changed [list $bank [$enable getName] [join $cells " "] [$gated getName]]
}
foreach inst $used_spares { $inst setDoNotTouch 1 }
foreach net [lsort -unique $held_nets] { $net setDoNotTouch 1 }

# route the changed nets again
set touched [lsort -unique $touched]
foreach net $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $report.eco_drc.rpt -bottom_routing_layer M2 \
    -top_routing_layer [lindex [split $signal_layers -] end]

# every cell where it was
set faults {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $placed_before $name]} { lappend faults "added $name"; continue }
    if {[dict get $placed_before $name] ne [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
        lappend faults "changed $name"
    }
    dict unset placed_before $name
}
foreach name [dict keys $placed_before] { lappend faults "removed $name" }
set out [open $report.eco.rpt w]
puts $out "cells added, removed, moved or resized: [llength $faults]"
foreach fault $faults { puts $out $fault }
puts $out "nets rewired: [llength $touched]"
foreach net $touched { puts $out "  [$net getName]" }
puts $out "\nbank, enable net, spare, gated net"
foreach entry $changed { puts $out "  [join $entry {, }]" }
close $out
puts [exec head -3 $report.eco.rpt]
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
