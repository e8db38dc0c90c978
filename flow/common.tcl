# Libraries, settings and stage hand-over shared by all layout stages

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
source flow/$level.tcl

# technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $macro_lefs { read_lef $lef }

# One corner a session, SS (0.63 V, 100 C) unless CORNER says TT or FF. A
# stage that repairs hold sets corners to a list before sourcing this file,
# and each corner then becomes a scene of its own.
if {[info exists ::env(CORNER)]} {
    set corners $::env(CORNER)
} elseif {![info exists corners]} {
    set corners SS
}
set corner [lindex $corners 0]
if {[llength $corners] > 1} { define_corners {*}[string tolower $corners] }

# The level's settings name the macros' views by CORNER, so they are read
# again for each corner.
set session_corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : ""}]
foreach each $corners {
    set scene [expr {[llength $corners] > 1 ? [list -corner [string tolower $each]] : {}}]
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            read_liberty {*}$scene [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${each}_nldm_*.lib*] 0]
        }
    }
    set ::env(CORNER) $each
    source flow/$level.tcl
    foreach lib $macro_libs { read_liberty {*}$scene $lib }
}
if {$session_corner eq ""} { unset ::env(CORNER) } else { set ::env(CORNER) $session_corner }
suppress_message STA 1212

set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* ICG* DHL* DLL* SDF*}

# Layout works in mission mode with the scan enable left free, so that the
# shift paths are timed and repaired along with the rest.
proc read_constraints {} {
    global level
    read_sdc constraints/${level}_func.sdc
    unset_case_analysis [get_ports scan_en]

    # The scan enable and scan inputs matter only on the 10 ns test clock, so
    # their own paths get the ten cycles of shift mode; hold stays as it is.
    set_multicycle_path 10 -setup -from [get_ports {scan_en scan_in*}]
    set_multicycle_path 9 -hold -from [get_ports {scan_en scan_in*}]

    # constraints of the level's flow alone, which the sign-off does not read
    if {[llength [info procs ::flow_constraints]]} { flow_constraints }

    source $::platform/setRC.tcl
    if {[info exists ::clock_wire_layer]} { set_wire_rc -clock -layer $::clock_wire_layer }

    # The platform gives M8 and M9 no resistance, which stops the drop
    # analysis; these are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
}

proc open_stage {name} {
    read_db $::build/$name.odb
    read_constraints
}

proc save_stage {name {def 0}} {
    write_db $::build/$name.odb
    if {$def} { write_def $::build/$name.def }
}

proc master_area {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])**2}
}

# Worst slacks and paths; parasitics is placement, global_routing or
# extracted (already read or extracted by the stage)
proc report_stage_timing {name {parasitics placement}} {
    set report $::build/reports/$name
    file mkdir [file dirname $report]
    if {$parasitics ne "extracted"} { estimate_parasitics -$parasitics }
    report_worst_slack -max > $report.wns.rpt
    report_tns >> $report.wns.rpt
    report_worst_slack -min >> $report.wns.rpt
    report_tns -min >> $report.wns.rpt
    if {[llength $::corners] > 1} {
        foreach scene [string tolower $::corners] {
            foreach side {max min} {
                set out [open $report.wns.rpt a]
                puts $out "$scene $side"
                close $out
                report_checks -path_delay $side -scenes $scene -format summary -group_path_count 1 >> $report.wns.rpt
            }
        }
    }
    report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
    report_checks -path_delay min -group_path_count 5 -digits 1 > $report.hold.rpt
    report_design_area > $report.area.rpt
    puts [exec cat $report.wns.rpt]
}

# Static drop on both supplies at the default activity, at the session's
# corner or the one given. A level whose settings give feed_points is fed
# there on its top straps, as the sign-off is, and pdn_macro_power sets the
# power of its macros; any other level is fed at its supply pins.
proc report_stage_drop {name voltage {corner ""}} {
    set report $::build/reports/$name
    if {$corner eq ""} { set corner $::corner }
    set_pdnsim_net_voltage -net VDD -voltage $voltage
    set_pdnsim_net_voltage -net VSS -voltage 0.0
    set scene [expr {[llength $::corners] > 1 ? [list -corner [string tolower $corner]] : {}}]
    if {[info exists ::pdn_macro_power]} {
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            if {[dict exists $::pdn_macro_power $master]} {
                set_pdnsim_inst_power -inst [$inst getName] -power [dict get $::pdn_macro_power $master] {*}$scene
            }
        }
    }
    report_power {*}$scene > $report.power.rpt
    set out [open $report.ir.rpt w]
    foreach net {VDD VSS} {
        set supply [expr {$net eq "VDD" ? $voltage : 0.0}]
        set feed -fed_at_ports
        if {[llength [info procs ::feed_points]]} {
            set sources [open $report.$net.vsrc w]
            foreach point [feed_points $net] { puts $sources [join [list {*}$point 0.1 $supply] ,] }
            close $sources
            set feed [list -vsrc $report.$net.vsrc]
        }
        analyze_power_grid -net $net {*}$scene {*}$feed -voltage_file $report.$net.csv
        set worst 0.0
        set in [open $report.$net.csv]
        gets $in
        while {[gets $in line] >= 0} {
            set drop [expr {abs([lindex [split $line ,] end] - $supply)}]
            if {$drop > $worst} { set worst $drop }
        }
        close $in
        puts $out [format "%s worst drop %.2f mV, %.2f%% of %.2f V at %s" $net [expr {1000 * $worst}] \
            [expr {100 * $worst / $voltage}] $voltage $corner]
    }
    close $out
    puts [exec cat $report.ir.rpt]
}
