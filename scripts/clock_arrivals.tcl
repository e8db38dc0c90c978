# Clock arrival at every register, latch and macro clock pin of a level's layout, one corner a session

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_final"}]
set arrivals $::env(ARRIVALS)/${level}_[string tolower $corner].tsv
set platform $::env(FLOW_HOME)/platforms/asap7
file delete $arrivals
file mkdir [file dirname $arrivals]
if {[scan $stage %d] < 6} { error "arrivals: $stage has no clock tree" }
set needed [list $build/$stage.odb]
if {$stage eq "8_final"} { lappend needed $build/$stage.spef }
foreach path $needed {
    if {![file exists $path]} { error "arrivals: no $path" }
}

# cells at one corner, and the macros' views that the level's settings name for it
set ::env(CORNER) $corner
source flow/$level.tcl
read_db $build/$stage.odb
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
}
foreach lib $macro_libs { read_liberty $lib }
suppress_message STA 1212

# The scan enable stays at 0 as the function SDC sets it. The flow frees it
# for repair, which moves no clock arrival.
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    set parasitics $build/$stage.spef
} else {
    estimate_parasitics -placement
    set parasitics placement
}

# pins by kind
# The only latches are the scan lockups, which matter in shift alone, so
# they get a kind of their own and stay out of the register figures.
set latches {}
foreach pin [all_registers -level_sensitive -clock_pins] { dict set latches [get_full_name $pin] 1 }
set falling [llength [all_registers -edge_triggered -fall_clock [all_clocks] -clock_pins]]
if {$falling} { error "arrivals: $falling registers take the falling clock edge, which is not measured here" }

proc arrival {pin property} {
    set value [get_property $pin $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "arrivals: no $property at [get_full_name $pin] ($value)"
    }
    format %.3f $value
}

set rows {}
set count {}
set macros {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]

    # spare flops, whose clock is tied low
    if {[string match spare_* $name]} {
        dict incr count spare
        continue
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {[get_property $cell is_clock_gate]} continue
    if {[get_property $cell is_memory]} {
        set kind sram
    } elseif {[get_property $cell is_macro]} {
        set kind block
    } elseif {[dict exists $latches $name]} {
        set kind latch
    } else {
        set kind register
    }
    if {$kind in {sram block} && ![dict exists $macros $master]} {
        dict set macros $master [get_property [get_property $cell liberty_cell] filename]
    }
    dict incr count $kind
    lappend rows [list $kind $name $master [arrival $pin arrival_min_rise] [arrival $pin arrival_max_rise] \
        [arrival $pin slew_min_rise] [arrival $pin slew_max_rise]]
}
if {![dict exists $count register]} { error "arrivals: no register clock pin in $level" }

set out [open $arrivals.new w]
puts $out "# level $level"
puts $out "# corner $corner"
puts $out "# unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]"
puts $out "# database $build/$stage.odb"
puts $out "# parasitics $parasitics"
dict for {master path} $macros { puts $out "# liberty $master $path" }
puts $out [join {kind pin cell early late early_slew late_slew} \t]
foreach row $rows { puts $out [join $row \t] }
close $out
file rename -force $arrivals.new $arrivals
puts "arrivals: $level $corner [join [lmap {kind number} $count { list $number $kind }] {, }] -> $arrivals"
