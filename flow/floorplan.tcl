# Floorplan: die, rows, tracks, taps, macros and pins
source flow/common.tcl

read_verilog $build/1_synth.v
link_design $top_module
read_constraints

proc gcd {a b} { expr {$b == 0 ? $a : [gcd $b [expr {$a % $b}]]} }

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite asap7sc7p5t]
    if {$site ne "NULL"} break
}
set site_width [$site getWidth]
set row_height [$site getHeight]

# die and core
if {[info exists die_area]} {
    initialize_floorplan -die_area $die_area -core_area $core_area -site asap7sc7p5t
} else {
    set cell_area 0.0
    foreach inst [$block getInsts] { set cell_area [expr {$cell_area + [master_area $inst]}] }
    set core_target [expr {$cell_area / $core_utilization}]

    # The die is a whole number of steps of (2 s, 3 s) with s chosen so that
    # both sides fall on the site and row grid.
    lassign $die_aspect ratio_x ratio_y
    set unit_x [expr {$site_width / [gcd $site_width $ratio_x]}]
    set unit_y [expr {$row_height / [gcd $row_height $ratio_y]}]
    set step [expr {$unit_x * $unit_y / [gcd $unit_x $unit_y]}]
    set margin [expr {round($core_margin * $dbu)}]

    # smallest step count with (rx s - 2m)(ry s - 2m) >= core_target
    set count 1
    while {($ratio_x * $step * $count - 2 * $margin) * ($ratio_y * $step * $count - 2 * $margin)
           < $core_target * $dbu * $dbu} { incr count }
    set die_x [expr {$ratio_x * $step * $count / double($dbu)}]
    set die_y [expr {$ratio_y * $step * $count / double($dbu)}]
    set m [expr {$margin / double($dbu)}]
    initialize_floorplan -die_area [list 0 0 $die_x $die_y] \
        -core_area [list $m $m [expr {$die_x - $m}] [expr {$die_y - $m}]] -site asap7sc7p5t
    puts [format "floorplan: cell area %.1f um2, die %.2f x %.2f um, core utilization %.1f%%" \
        $cell_area $die_x $die_y [expr {100.0 * $cell_area / (($die_x - 2 * $m) * ($die_y - 2 * $m))}]]
}
source $platform/openRoad/make_tracks.tcl

set die [$block getDieArea]
set die_width [expr {([$die xMax] - [$die xMin]) / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

# macros
source flow/macros.tcl
if {[info exists macro_columns]} { place_macro_columns $macro_columns }
if {[info exists macro_groups]} { place_macro_groups $macro_groups }

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x 2 -halo_width_y 2

# M6 keep-out band across the full width
if {[info exists m6_keepout]} {
    lassign $m6_keepout low high
    odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] \
        [expr {round([$die yMin] + $low * $die_height * $dbu)}] [$die xMax] \
        [expr {round([$die yMin] + $high * $die_height * $dbu)}]
}

# reference chain pins: bit i of the input above bit i of the output
proc port_names {patterns} {
    set names {}
    foreach pattern $patterns { foreach port [get_ports -quiet $pattern] { lappend names [get_full_name $port] } }
    return [lsort -dictionary -unique $names]
}
if {[info exists chain_in]} {
    set pairs {}
    foreach in $chain_in out $chain_out {
        set in_bits [port_names [list $in $in\[*\]]]
        set out_bits [port_names [list $out $out\[*\]]]
        if {[llength $in_bits] != [llength $out_bits]} { error "$in and $out differ in width" }
        foreach a $in_bits b $out_bits { lappend pairs $a $b }
    }
    set span [expr {([llength $pairs] / 2 - 1) * $chain_pin_pitch}]
    set x [expr {($die_width - $span) / 2.0}]
    set layer_width [expr {[[$tech findLayer $chain_layer] getWidth] / double($dbu)}]
    foreach {a b} $pairs {
        place_pin -pin_name $a -layer $chain_layer -location [list $x $die_height] -pin_size [list $layer_width 0.5] -force_to_die_boundary
        place_pin -pin_name $b -layer $chain_layer -location [list $x 0] -pin_size [list $layer_width 0.5] -force_to_die_boundary
        set x [expr {$x + $chain_pin_pitch}]
    }
}

# Pins held where the level above was laid out around them. Each row of the
# table gives a port's box exactly: place_pin centres a pin on its location,
# so it cannot redraw the odd lengths that place_pins leaves at the top.
proc pin_box {name layer x0 y0 x1 y1} {
    set bterm [$::block findBTerm $name]
    set tech_layer [$::tech findLayer $layer]
    if {$bterm eq "NULL" || $tech_layer eq "NULL"} { error "pin table: no port $name or no layer $layer" }
    foreach bpin [$bterm getBPins] { odb::dbBPin_destroy $bpin }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $tech_layer {*}[lmap v [list $x0 $y0 $x1 $y1] { expr {round($v * $::dbu)} }]
    $bpin setPlacementStatus FIRM
}
if {[info exists pin_positions]} {
    source $pin_positions
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![llength [$bterm getBPins]]} {
            error "pin table $pin_positions has no row for port [$bterm getName]"
        }
    }
}

# other pins by edge; pin_plan rows are {patterns edge begin end} in um, * for the whole edge
foreach row $pin_plan {
    lassign $row patterns edge begin end
    set region [expr {$begin eq "*" ? "$edge:*" : "$edge:$begin-$end"}]
    set_io_pin_constraint -pin_names [port_names $patterns] -region $region
}
place_pins -hor_layers $pin_hor_layers -ver_layers $pin_ver_layers -min_distance 2 -min_distance_in_tracks

save_stage 2_floorplan 1
