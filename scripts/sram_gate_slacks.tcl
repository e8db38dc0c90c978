# Slack at each SRAM clock gate's enable in func, one corner a session, on a
# level's final database and SPEF: setup at SS, hold at FF

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set platform $::env(FLOW_HOME)/platforms/asap7
foreach path [list $build/8_final.odb $build/8_final.spef] {
    if {![file exists $path]} { error "sram gate slacks: no $path" }
}

set ::env(CORNER) $corner
source flow/$level.tcl
read_db $build/8_final.odb
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
}
foreach lib $macro_libs { read_liberty $lib }
suppress_message STA 1212
read_spef $build/8_final.spef
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
set_propagated_clock [all_clocks]

set side [expr {$corner eq "FF" ? "slack_min" : "slack_max"}]
set worst {}
foreach gate [get_cells -hierarchical *u_sram.u_gate.icg] {
    set slack [get_property [get_pins [get_full_name $gate]/ENA] $side]
    puts [format "gate %-58s %s %8.1f" [get_full_name $gate] $side $slack]
    if {$worst eq "" || $slack < [lindex $worst 1]} { set worst [list [get_full_name $gate] $slack] }
}
puts [format "worst %s %s %.1f ps at %s (%s, %s)" $side $corner [lindex $worst 1] [lindex $worst 0] $level $build]
