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
# bounds (left bottom right top, in database units), with a free site on
# either side; rows are searched outward until the rows' distance alone
# exceeds the best slot's
proc find_slot {x y width bounds} {
    lassign $bounds left bottom right top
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
proc place_spare {master name x y bounds} {
    set inst [odb::dbInst_create $::block $master $name]
    lassign [find_slot $x $y [$master getWidth] $bounds] slot row_y orient index
    $inst setOrient $orient
    $inst setLocation $slot $row_y
    $inst setPlacementStatus FIRM
    dict lappend ::taken $index [list $slot [expr {$slot + [$master getWidth]}]]
    dict set ::taken $index [merged [dict get $::taken $index]]
    return $inst
}

# Regions, each as {name x y bounds cells groups}: a target point, the
# bounds that its cells keep to, the cell list of a group and the number of
# groups. The grid or the units' registers give the level's regions.
set spare_bounds_dbu [lmap value $spare_bounds { um $value }]
lassign $spare_bounds left bottom right top
set regions {}
if {[info exists spare_grid]} {
    lassign $spare_grid columns grid_rows
    for {set row 0} {$row < $grid_rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend regions [list r[expr {$row + 1}]c[expr {$column + 1}] \
                [um [expr {$left + ($column + 0.5) * ($right - $left) / $columns}]] \
                [um [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $grid_rows}]] \
                $spare_bounds_dbu $spare_group $spare_groups_per_region]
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
        lappend regions [list $name \
            [expr {max([um $left] + $margin, min([um $right] - $margin, $x))}] \
            [expr {max([um $bottom] + $margin, min([um $top] - $margin, $y))}] \
            $spare_bounds_dbu $spare_group $spare_groups_per_region]
        puts [format "spares: %s from %d instances, median (%.2f, %.2f) um" $name [llength $xs] \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    }
}

# Regions in the SRAM groups' pin channels, one for each row of facing
# SRAMs, level with the row's clock gates. Each gate is found as the clock
# gate that drives its SRAM's clock pin. The clusters keep to the middle of
# the channel, clear of the halos and of the pins' wiring along both column
# edges, and within the columns' length, so that they leave the hub's rows
# beyond the group's end to the hub.
set sram_gates {}
if {[info exists spare_sram_group]} {
    set clearance [um [expr {$spare_macro_halo + $spare_channel_margin}]]
    foreach group $macro_groups {
        lassign $group group_name master pattern
        set srams {}
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
                lappend srams $inst
            }
        }
        if {![llength $srams]} { error "spares: no $master matches $pattern, for SRAM group $group_name" }

        # channel between the two columns' pin edges, as long as the columns
        set west [tcl::mathfunc::min {*}[lmap sram $srams { expr {[[$sram getBBox] xMin]} }]]
        set channel_low -inf
        set channel_high inf
        set group_low inf
        set group_high -inf
        foreach sram $srams {
            set box [$sram getBBox]
            if {[$box xMin] == $west} {
                set channel_low [expr {max($channel_low, [$box xMax])}]
            } else {
                set channel_high [expr {min($channel_high, [$box xMin])}]
            }
            set group_low [expr {min($group_low, [$box yMin])}]
            set group_high [expr {max($group_high, [$box yMax])}]
        }
        if {$channel_high <= $channel_low} { error "spares: SRAM group $group_name has no pin channel" }
        set bounds [list [expr {$channel_low + $clearance}] $group_low [expr {$channel_high - $clearance}] $group_high]

        # clock gates by SRAM row
        set levels [dict create]
        foreach sram $srams {
            set gate ""
            set net [[$sram findITerm clk] getNet]
            if {$net ne "NULL"} {
                foreach iterm [$net getITerms] {
                    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
                        set gate [$iterm getInst]
                    }
                }
            }
            if {$gate eq ""} { error "spares: the clock of [$sram getName] comes from no clock gate" }
            lappend sram_gates [list $group_name $gate]
            dict lappend levels [[$sram getBBox] yMax] [[$gate getBBox] yCenter]
        }

        # rows numbered from the group's start at the core's edge
        set start [um [lindex $group 4]]
        set order [lsort -real -index 1 [lmap level [dict keys $levels] { list $level [expr {abs($level - $start)}] }]]
        set number 0
        foreach entry $order {
            set ys [dict get $levels [lindex $entry 0]]
            lappend regions [list ${group_name}_[incr number] [expr {($channel_low + $channel_high) / 2}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}] $bounds \
                $spare_sram_group $spare_sram_groups_per_region]
        }
    }
}

# Each group: its tie cell first, nearest the region's target, then its
# cells around the tie. Every input is tied low and every output left open.
# The gates are dont_touch so that repair leaves them; the flops are left
# free, because a dont_touch flop stops the tree builder (ODB-0370), and their
# clock is tied so that they are no sink of the tree.
set tie_master [$db findMaster $spare_tie]
set summary {}
set placed {}
foreach region $regions {
    lassign $region region x y bounds cells groups
    set counts [dict create]
    set farthest 0
    for {set group 0} {$group < $groups} {incr group} {
        set tie [place_spare $tie_master spare_${region}_tie_$group $x $y $bounds]
        set low [odb::dbNet_create $block spare_${region}_low_$group]
        [$tie findITerm L] connect $low
        set tie_box [$tie getBBox]
        foreach {type name count basis} $cells {
            set master [$db findMaster $name]
            if {$master eq "NULL"} { error "spares: no master $name" }
            for {set n 0} {$n < $count} {incr n} {
                set index [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}]
                dict incr counts $type
                set inst [place_spare $master spare_${region}_${type}_$index \
                    [$tie_box xCenter] [$tie_box yCenter] $bounds]
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} { $iterm connect $low }
                }
                if {$type ne "flop"} { $inst setDoNotTouch 1 }
                set box [$inst getBBox]
                set farthest [expr {max($farthest, abs([$box xCenter] - $x) + abs([$box yCenter] - $y))}]
                lappend placed [list $name [$box xCenter] [$box yCenter]]
            }
        }
        $tie setDoNotTouch 1
        $low setDoNotTouch 1
    }
    lappend summary [list $region $x $y $counts $groups $farthest]
}
global_connect

# report by region and type
set kinds {}
foreach region $regions {
    foreach {type name count basis} [lindex $region 4] {
        if {[list $type $name $basis] ni $kinds} { lappend kinds [list $type $name $basis] }
    }
}
set types {}
foreach kind $kinds {
    if {[lindex $kind 0] ni $types} { lappend types [lindex $kind 0] }
}
set out [open $build/reports/5_spares.rpt w]
puts $out "spare cells of $top_module, inserted on 5_gplace: groups of cells, each tied low by one $spare_tie"
puts $out ""
puts $out [format "%-14s %18s %s %6s %6s %9s" region "target (um)" \
    [join [lmap type $types { format %7s $type }] ""] ties cells "reach (um)"]
set totals [dict create]
foreach row $summary {
    lassign $row region x y counts groups farthest
    set cells [tcl::mathop::+ {*}[dict values $counts]]
    dict for {type count} $counts { dict incr totals $type $count }
    dict incr totals ties $groups
    puts $out [format "%-14s %8.2f %9.2f %s %6d %6d %9.2f" $region [expr {$x / double($dbu)}] \
        [expr {$y / double($dbu)}] [join [lmap type $types {
            format %7d [expr {[dict exists $counts $type] ? [dict get $counts $type] : 0}] }] ""] \
        $groups $cells [expr {$farthest / double($dbu)}]]
}
puts $out [format "%-14s %18s %s %6d %6d" total "" [join [lmap type $types { format %7d [dict get $totals $type] }] ""] \
    [dict get $totals ties] [tcl::mathop::+ {*}[lmap type $types { dict get $totals $type }]]]
puts $out ""
puts $out "type    master                  count   the design's own cells of the functions named, by threshold\
    voltage and most used first"
foreach kind $kinds {
    lassign $kind type name basis
    set own {}
    set vts [dict create]
    dict for {key number} $usage {
        lassign $key function size vt
        if {$function ni $basis} continue
        lappend own "$function$size $vt" $number
        dict incr vts $vt $number
    }
    set ranked [lrange [lsort -integer -decreasing -stride 2 -index 1 $own] 0 5]
    puts $out [format "%-7s %-22s %6d   %s %d, %s; %s" $type $name [dict get $totals $type] [join $basis /] \
        [tcl::mathop::+ 0 {*}[dict values $vts]] [join [lmap {vt number} [lsort -integer -decreasing -stride 2 \
        -index 1 $vts] { concat $vt $number }] ", "] [join [lmap {variant number} $ranked { concat $variant $number }] ", "]]
}

# Nearest spare of each SRAM cluster type to every SRAM clock gate. The
# gates move again in the later stages, so the spare check measures the
# final DEF as well.
if {[llength $sram_gates]} {
    set near_types {}
    foreach {type name count basis} $spare_sram_group { lappend near_types $type $name }
    puts $out ""
    puts $out "SRAM clock gates: Manhattan distance in um from the gate's centre to the nearest spare's centre"
    puts $out [format "%-7s %-58s %s" group gate [join [lmap {type name} $near_types { format %8s $type }] ""]]
    set largest [dict create]
    foreach entry $sram_gates {
        lassign $entry group_name gate
        set box [$gate getBBox]
        set distances {}
        foreach {type name} $near_types {
            set nearest inf
            foreach spare $placed {
                lassign $spare master spare_x spare_y
                if {$master ne $name} continue
                set nearest [expr {min($nearest, abs($spare_x - [$box xCenter]) + abs($spare_y - [$box yCenter]))}]
            }
            set nearest [expr {$nearest / double($dbu)}]
            lappend distances $nearest
            if {![dict exists $largest $type] || $nearest > [dict get $largest $type]} {
                dict set largest $type $nearest
            }
        }
        puts $out [format "%-7s %-58s %s" $group_name [$gate getName] \
            [join [lmap distance $distances { format %8.2f $distance }] ""]]
    }
    puts $out [format "%-7s %-58s %s" largest "" \
        [join [lmap {type name} $near_types { format %8.2f [dict get $largest $type] }] ""]]
}

puts $out ""
puts $out "query: get_cells spare_* (spare_REGION_TYPE_N, ties spare_REGION_tie_N on nets spare_REGION_low_N)"
close $out
puts [exec cat $build/reports/5_spares.rpt]

save_stage 5_spares 1
