# Power grid
source flow/common.tcl
open_stage 3_scan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_low [expr {[$core yMin] / double($dbu)}]
set core_high [expr {[$core yMax] / double($dbu)}]
set die_height [expr {([$die yMax] - [$die yMin]) / double($dbu)}]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Parts of the core height (um from the die's foot) that a layer's
# horizontal straps keep out of
proc free_stretches {low high bands} {
    set stretches [list [list $low $high]]
    foreach band [lsort -real -index 0 $bands] {
        lassign $band from to
        set next {}
        foreach stretch $stretches {
            lassign $stretch a b
            if {$to <= $a || $from >= $b} { lappend next $stretch; continue }
            if {$from > $a} { lappend next [list $a $from] }
            if {$to < $b} { lappend next [list $to $b] }
        }
        set stretches $next
    }
    return $stretches
}

# Straps at a pitch that runs on from the core's foot; between keep-out
# bands each stretch gets the straps that fit wholly inside it.
proc add_straps {grid layer spec bands} {
    set width [dict get $spec width]
    set spacing [dict get $spec spacing]
    set pitch [dict get $spec pitch]
    set offset [dict get $spec offset]
    set span [expr {2 * $width + $spacing}]
    if {![llength $bands]} {
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
        return
    }
    foreach stretch [free_stretches $::core_low $::core_high $bands] {
        lassign $stretch a b
        set first [expr {$offset + ceil(($a - $::core_low - $offset) / $pitch) * $pitch}]
        set count [expr {int(floor(($b - $::core_low - $first - $span) / $pitch)) + 1}]
        if {$count < 1} continue
        add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch \
            -offset $first -number_of_straps $count
    }
}

# Each connect row: from to [cut_pitch [split_cuts [max_columns]]]
proc add_connects {grid connects} {
    foreach connect $connects {
        lassign $connect from to cut_pitch split_cuts max_columns
        set options {}
        if {$cut_pitch ne ""} { lappend options -cut_pitch [list $cut_pitch $cut_pitch] }
        if {$split_cuts ne ""} { lappend options -split_cuts $split_cuts }
        if {$max_columns ne ""} { lappend options -max_columns $max_columns }
        add_pdn_connect -grid $grid -layers [list $from $to] {*}$options
    }
}

set bands {}
foreach keepout $pdn_keepouts {
    lassign $keepout layer low high
    dict lappend bands $layer [list [expr {$low * $die_height}] [expr {$high * $die_height}]]
}

# standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $pdn_pin_layers
add_pdn_stripe -grid core -layer M1 -width $pdn_rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn_rail_width -followpins
foreach {layer spec} $pdn_stripes {
    add_straps core $layer $spec [expr {[dict exists $bands $layer] ? [dict get $bands $layer] : {}}]
}
add_connects core $pdn_connects

# macros
foreach grid $pdn_macro_grids {
    lassign $grid name cells halo stripes connects
    define_pdn_grid -name $name -voltage_domains CORE -macro -cells $cells -halo $halo
    foreach {layer spec} $stripes {
        add_pdn_stripe -grid $name -layer $layer -width [dict get $spec width] -spacing [dict get $spec spacing] \
            -pitch [dict get $spec pitch] -offset [dict get $spec offset]
    }
    add_connects $name $connects
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 4_pdn 1
