# SRAM clock gates with scan_en held at 1: the timer's constant propagation
# must give 0 at every gate's ENA and SE, so that no macro is clocked in shift

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner SS
set platform $::env(FLOW_HOME)/platforms/asap7
set netlist $build/8_final.odb
if {![file exists $netlist]} { error "sram gates: no $netlist" }

set ::env(CORNER) $corner
source flow/$level.tcl
read_db $netlist
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
}
foreach lib $macro_libs { read_liberty $lib }
suppress_message STA 1212

# shift mode, then scan_en held high
read_sdc constraints/${level}_shift.sdc
set_case_analysis 1 [get_ports scan_en]

set gates [get_cells -hierarchical *u_sram.u_gate.icg]
set failed 0
foreach gate $gates {
    set values {}
    foreach pin {ENA SE} {
        set value [sta::pin_sim_logic_value [get_pins [get_full_name $gate]/$pin]]
        lappend values $pin $value
        if {$value ne "0"} { incr failed }
    }
    puts [format "%-58s ENA %s  SE %s" [get_full_name $gate] [dict get $values ENA] [dict get $values SE]]
}
set count [llength $gates]
if {$count != 22} {
    puts "sram gates: FAIL, $count SRAM clock gates in $netlist, not 22"
    exit 1
}
if {$failed} {
    puts "sram gates: FAIL, $failed of [expr {2 * $count}] gate pins are not 0 with scan_en at 1 ($netlist)"
    exit 1
}
puts "sram gates: PASS, ENA and SE at 0 on all $count SRAM clock gates with scan_en at 1 ($netlist)"
