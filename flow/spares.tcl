# Spare cells for later metal-only changes, inserted on the global placement
source flow/common.tcl
open_stage 5_gplace

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {round($value * $::dbu)} }

# rows by their index from the lowest, each with its segments
set row_low inf
set row_height inf
foreach row [$block getRows] {
    set row_low [expr {min($row_low, [[$row getBBox] yMin])}]
    set row_height [expr {min($row_height, [[$row getBBox] dy])}]
}
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMin] - $row_low) % $row_height} { error "spares: row [$row getName] is off the row grid" }
    dict lappend rows [expr {([$box yMin] - $row_low) / $row_height}] \
        [list [$box xMin] [$box xMax] [$row getOrient] [[$row getSite] getWidth]]
}
set row_count [expr {[tcl::mathfunc::max {*}[dict keys $rows]] + 1}]

# design's own cells by function, size and threshold voltage
set usage [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^([A-Z]+[0-9]*)(x[0-9a-z]+)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> function size vt]} {
        dict incr usage [list $function $size $vt]
    }
}

# Occupied stretches of each row. A placed cell counts in the row of its
# centre, and a macro with its halo in every row it covers.
set taken [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
        set halo [um $spare_macro_halo]
        set first [expr {max(0, ([$box yMin] - $halo - $row_low) / $row_height)}]
        set last [expr {min($row_count - 1, ([$box yMax] + $halo - $row_low - 1) / $row_height)}]
        for {set index $first} {$index <= $last} {incr index} {
            dict lappend taken $index [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
        }
    } else {
        set index [expr {([$box yCenter] - $row_low) / $row_height}]
        dict lappend taken $index [list [$box xMin] [$box xMax]]
    }
}

proc merged {stretches} {
    set out {}
    foreach stretch [lsort -integer -index 0 $stretches] {
        lassign $stretch low high
        if {[llength $out] && $low <= [lindex $out end 1]} {
            lset out end 1 [expr {max($high, [lindex $out end 1])}]
        } else {
            lappend out $stretch
        }
    }
    return $out
}
dict for {index stretches} $taken { dict set taken $index [merged $stretches] }

# Nearest free slot of a width to a point, on the site grid within the
# bounds, with a free site on either side; rows are searched outward until
# the rows' distance alone exceeds the best slot's
proc find_slot {x y width} {
    lassign $::spare_bounds_dbu left bottom right top
    set start [expr {max(0, min($::row_count - 1, ($y - $::row_low) / $::row_height))}]
    set best {}
    set best_cost inf
    for {set step 0} {$step < $::row_count && ($step - 1) * $::row_height <= $best_cost} {incr step} {
        foreach index [lsort -unique -integer [list [expr {$start - $step}] [expr {$start + $step}]]] {
            if {![dict exists $::rows $index]} continue
            set row_y [expr {$::row_low + $index * $::row_height}]
            if {$row_y < $bottom || $row_y + $::row_height > $top} continue
            set distance [expr {abs($row_y + $::row_height / 2 - $y)}]
            set stretches [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]
            foreach segment [dict get $::rows $index] {
                lassign $segment row_left row_right orient site
                set first [expr {max($left, $row_left)}]
                set last [expr {min($right, $row_right)}]
                set edge $first
                foreach stretch [list {*}$stretches [list $last $last]] {
                    lassign $stretch taken_low taken_high
                    set low [expr {max($first, $edge) + $site}]
                    set high [expr {min($last, $taken_low) - $site - $width}]
                    set edge [expr {max($edge, $taken_high)}]
                    set low [expr {$row_left + $site * int(ceil(double($low - $row_left) / $site))}]
                    set high [expr {$row_left + $site * int(floor(double($high - $row_left) / $site))}]
                    if {$high < $low} continue
                    set wanted [expr {$row_left + $site * round(double($x - $width / 2 - $row_left) / $site)}]
                    set slot [expr {max($low, min($high, $wanted))}]
                    set cost [expr {abs($slot + $width / 2 - $x) + $distance}]
                    if {$cost < $best_cost} {
                        set best_cost $cost
                        set best [list $slot $row_y $orient $index]
                    }
                }
            }
        }
    }
    if {![llength $best]} {
        error [format "spares: no free slot of %.3f um near (%.2f, %.2f) um" [expr {$width / double($::dbu)}] \
            [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
    }
    return $best
}

# A spare is fixed where it is put. Left free, every spare of the tile was
# placed again by the repair of the clock-tree stage, 11 um on the median
# and up to 20 um, since a spare's only net is its tie.
proc place_spare {master name x y} {
    set inst [odb::dbInst_create $::block $master $name]
    lassign [find_slot $x $y [$master getWidth]] slot row_y orient index
    $inst setOrient $orient
    $inst setLocation $slot $row_y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $index [list $slot [expr {$slot + [$master getWidth]}]]
    dict set ::taken $index [merged [dict get $::taken $index]]
    return $inst
}

# regions: a target point each, from the grid or from a unit's registers
set spare_bounds_dbu [lmap value $spare_bounds { um $value }]
lassign $spare_bounds left bottom right top
set regions {}
if {[info exists spare_grid]} {
    lassign $spare_grid columns grid_rows
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend regions r[expr {$row + 1}]c[expr {$column + 1}] \
                [um [expr {$left + ($column + 0.5) * ($right - $left) / $columns}]] \
                [um [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $grid_rows}]]
        }
    }
} else {
    # The median of the unit's instances that stand within the bounds, kept
    # a margin inside them. Some units also reach beyond the spine, such as
    # the output stage into the corner above the east tiles.
    foreach {name pattern} $spare_regions {
        set xs {}
        set ys {}
        foreach inst [$block getInsts] {
            if {![string match $pattern [$inst getName]]} continue
            set box [$inst getBBox]
            if {[$box xCenter] < [um $left] || [$box xCenter] > [um $right] ||
                [$box yCenter] < [um $bottom] || [$box yCenter] > [um $top]} continue
            lappend xs [$box xCenter]
            lappend ys [$box yCenter]
        }
        if {![llength $xs]} { error "spares: no instance matches $pattern within the bounds, for region $name" }
        set middle [expr {[llength $xs] / 2}]
        set margin [um $spare_region_margin]
        set x [lindex [lsort -integer $xs] $middle]
        set y [lindex [lsort -integer $ys] $middle]
        lappend regions $name \
            [expr {max([um $left] + $margin, min([um $right] - $margin, $x))}] \
            [expr {max([um $bottom] + $margin, min([um $top] - $margin, $y))}]
        puts [format "spares: %s from %d instances, median (%.2f, %.2f) um" $name [llength $xs] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Each group: its tie cell first, nearest the region's target, then its
# cells around the tie. Every input is tied low and every output left open.
# The gates are dont_touch so that repair leaves them; the flops are left
# free, because a dont_touch flop stops the tree builder (ODB-0370), and their
# clock is tied so that they are no sink of the tree.
set tie_master [$db findMaster $spare_tie]
set summary {}
foreach {region x y} $regions {
    set counts [dict create]
    set farthest 0
    for {set group 0} {$group < $spare_groups_per_region} {incr group} {
        set tie [place_spare $tie_master spare_${region}_tie_$group $x $y]
        set low [odb::dbNet_create $block spare_${region}_low_$group]
        [$tie findITerm L] connect $low
        set tie_box [$tie getBBox]
        foreach {type name count basis} $spare_group {
            set master [$db findMaster $name]
            if {$master eq "NULL"} { error "spares: no master $name" }
            for {set n 0} {$n < $count} {incr n} {
                set index [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
                dict incr counts $type
                set inst [place_spare $master spare_${region}_${type}_$index \
                    [$tie_box xCenter] [$tie_box yCenter]]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
                if {$type ne "flop"} { $inst setDoNotTouch 1 }
                set box [$inst getBBox]
                set farthest [expr {max($farthest, abs([$box xCenter] - $x) + abs([$box yCenter] - $y))}]
            }
        }
        $tie setDoNotTouch 1
        $low setDoNotTouch 1
    }
    lappend summary [list $region $x $y $counts $farthest]
}
global_connect

# report by region and type
set types {}
foreach {type name count basis} $spare_group { if {$type ni $types} { lappend types $type } }
set out [open $build/reports/5_spares.rpt w]
puts $out "spare cells of $top_module, inserted on 5_gplace: $spare_groups_per_region group(s) a region,\
    each of [tcl::mathop::+ {*}[lmap {type name count basis} $spare_group { set count }]] cells tied low by one $spare_tie"
puts $out ""
puts $out [format "%-14s %18s %s %6s %6s %9s" region "target (um)" \
    [join [lmap type $types { format %6s $type }] ""] ties cells "reach (um)"]
set totals [dict create]
foreach row $summary {
    lassign $row region x y counts farthest
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    dict for {type count} $counts { dict incr totals $type $count }
    dict incr totals ties $spare_groups_per_region
    puts $out [format "%-14s %8.2f %9.2f %s %6d %6d %9.2f" $region [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [join [lmap type $types { format %6d [dict get $counts $type] }] ""] \
        $spare_groups_per_region $cells [expr {$farthest / double($dbu)}]]
}
puts $out [format "%-14s %18s %s %6d %6d" total "" [join [lmap type $types { format %6d [dict get $totals $type] }] ""] \
    [dict get $totals ties] [tcl::mathop::+ {*}[lmap type $types { dict get $totals $type }]]]
puts $out ""
puts $out "type   master                  count   the design's own cells of the functions named, by threshold\
    voltage and most used first"
foreach {type name count basis} $spare_group {
    set own {}
    set vts [dict create]
    dict for {key number} $usage {
        lassign $key function size vt
        if {$function ni $basis} continue
        lappend own "$function$size $vt" $number
        dict incr vts $vt $number
    }
    set ranked [lrange [lsort -integer -decreasing -stride 2 -index 1 $own] 0 5]
    puts $out [format "%-6s %-22s %6d   %s %d, %s; %s" $type $name [dict get $totals $type] [join $basis /] \
        [tcl::mathop::+ 0 {*}[dict values $vts]] [join [lmap {vt number} [lsort -integer -decreasing -stride 2 \
        -index 1 $vts] { concat $vt $number }] ", "] [join [lmap {variant number} $ranked { concat $variant $number }] ", "]]
}
puts $out ""
puts $out "query: get_cells spare_* (spare_REGION_TYPE_N, ties spare_REGION_tie_N on nets spare_REGION_low_N)"
close $out
puts [exec cat $build/reports/5_spares.rpt]

save_stage 5_spares 1
