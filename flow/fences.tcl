# Placement areas of the top's register groups, from the placement table
#
# Each group of the table becomes a fence for the first global placement: a
# region that holds the group's registers and the logic that they connect to
# most, found by connectivity, since the flat netlist keeps only the
# registers' names. The layout tool's legalizer keeps every other cell out of
# a region, which also pushed the repeaters of buses that pass through it
# around it (the broadcast and read data past an output FIFO fenced on the
# hub's east side took 440 um2 more repeaters). So once the first placement
# stands, the group's registers are legalized in their areas and fixed there,
# and the regions go. Logic, repeaters and every later buffer then place
# freely, in the areas too.

# table lines as {group x_low y_low x_high y_high allowance patterns}
proc read_placement_table {path} {
    set lines {}
    set in [open $path]
    while {[gets $in text] >= 0} {
        set text [string trim $text]
        if {$text eq "" || [string index $text 0] eq "#"} continue
        set fields [regexp -all -inline {\S+} $text]
        if {[llength $fields] < 7} { error "fences: cannot read '$text' in $path" }
        foreach value [lrange $fields 1 5] {
            if {![string is double -strict $value]} { error "fences: '$value' is not a number in '$text'" }
        }
        lappend lines $fields
    }
    close $in
    if {![llength $lines]} { error "fences: $path holds no group" }
    return $lines
}

# A table pattern as a Tcl glob: only * and ? are wildcards
proc table_glob {pattern} {
    string map {[ \\[ ] \\] \\ \\\\} $pattern
}

proc is_register {master} {
    regexp {^(SDF|DFF|DHL|DLL)} [$master getName]
}

# Signal nets that carry data between cells: not the supplies, the clock
# network, the scan enable or any net wider than the fanout limit
proc data_net {net limit} {
    if {[$net getSigType] in {POWER GROUND CLOCK}} { return 0 }
    set pins [$net getITerms]
    if {[llength $pins] > $limit} { return 0 }
    foreach pin $pins {
        set name [[$pin getMTerm] getName]
        if {$name in {CLK GCLK SE}} { return 0 }
    }
    return 1
}

proc fence_units {table} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lines [read_placement_table $table]

    # seeds: every named cell of a group, and registers of no group
    set groups {}
    foreach line $lines { if {[lindex $line 0] ni $groups} { lappend groups [lindex $line 0] } }
    set label [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        set name [string map {\\ ""} [$inst getName]]
        set found ""
        foreach line $lines {
            foreach pattern [lrange $line 6 end] {
                if {[string match [table_glob $pattern] $name]} { set found [lindex $line 0]; break }
            }
            if {$found ne ""} break
        }
        if {$found ne ""} {
            dict set label $inst $found
        } elseif {[is_register $master]} {
            dict set label $inst free
        }
    }

    # Logic joins the label that reaches it most strongly, one level of
    # cells a round, each net weighing 1 over its other pins.
    set frontier [dict keys $label]
    for {set round 0} {$round < $::fence_logic_depth && [llength $frontier]} {incr round} {
        set scores [dict create]
        foreach inst $frontier {
            set own [dict get $label $inst]
            foreach pin [$inst getITerms] {
                set net [$pin getNet]
                if {$net eq "NULL" || ![data_net $net $::fence_fanout_limit]} continue
                set pins [$net getITerms]
                set weight [expr {1.0 / max(1, [llength $pins] - 1)}]
                foreach other $pins {
                    set cell [$other getInst]
                    if {[dict exists $label $cell]} continue
                    set master [$cell getMaster]
                    if {[$master isBlock] || [$master getType] ne "CORE"} continue
                    dict set scores $cell $own [expr {[value_or_zero $scores $cell $own] + $weight}]
                }
            }
        }
        set frontier {}
        dict for {cell options} $scores {
            set best ""
            set best_score -1
            dict for {option score} $options {
                if {$score > $best_score} { set best $option; set best_score $score }
            }
            dict set label $cell $best
            lappend frontier $cell
        }
    }

    # regions, each with its boxes and its group
    foreach group $groups {
        set region [odb::dbRegion_create $block $group]
        $region setRegionType EXCLUSIVE
        set area 0.0
        foreach line $lines {
            if {[lindex $line 0] ne $group} continue
            set box [snapped_box {*}[lrange $line 1 4]]
            odb::dbBox_create $region {*}$box
            set area [expr {$area + [row_area {*}$box]}]
        }
        odb::dbGroup_create $region $group
        dict set room $group $area
    }

    set members [dict create]
    dict for {inst group} $label {
        if {$group eq "free"} continue
        [$block findGroup $group] addInst $inst
        dict set members $group [expr {[value_or_zero $members $group] + [master_area $inst]}]
    }
    foreach group $groups {
        set used [value_or_zero $members $group]
        set rows [dict get $room $group]
        puts [format "fences: %-24s %8.1f um2 of cells in %8.1f um2 of rows, %.0f%%" $group $used $rows \
            [expr {$rows > 0 ? 100 * $used / $rows : 0}]]
        if {$rows <= 0 || $used > $::fence_fill_limit * $rows} {
            error "fences: $group needs [format %.1f $used] um2, more than [expr {int(100 * $::fence_fill_limit)}]% of its rows"
        }
    }
}

# A box in um, shrunk onto whole rows and sites, in database units
proc snapped_box {x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set row [lindex [$block getRows] 0]
    set site [$row getSite]
    set origin_x [[$row getBBox] xMin]
    set origin_y [[$row getBBox] yMin]
    set width [$site getWidth]
    set height [$site getHeight]
    list [expr {$origin_x + $width * int(ceil(($x_low * $dbu - $origin_x) / double($width)))}] \
        [expr {$origin_y + $height * int(ceil(($y_low * $dbu - $origin_y) / double($height)))}] \
        [expr {$origin_x + $width * int(floor(($x_high * $dbu - $origin_x) / double($width)))}] \
        [expr {$origin_y + $height * int(floor(($y_high * $dbu - $origin_y) / double($height)))}]
}

proc value_or_zero {dictionary args} {
    if {[dict exists $dictionary {*}$args]} { return [dict get $dictionary {*}$args] }
    return 0.0
}

# Area of the rows inside a box, in um2, less the fixed cells there: the
# macros with their halos, and the taps
proc row_area {x_low y_low x_high y_high} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach row [$block getRows] {
        set area [expr {$area + [overlap [box_corners [$row getBBox]] $x_low $y_low $x_high $y_high]}]
    }
    set halo [expr {round(2.0 * $dbu)}]
    foreach inst [$block getInsts] {
        if {![$inst isFixed]} continue
        set corners [box_corners [$inst getBBox]]
        if {[[$inst getMaster] isBlock]} {
            lassign $corners left bottom right top
            set corners [list [expr {$left - $halo}] [expr {$bottom - $halo}] [expr {$right + $halo}] [expr {$top + $halo}]]
        }
        set area [expr {$area - [overlap $corners $x_low $y_low $x_high $y_high]}]
    }
    expr {max(0.0, $area) / $dbu / $dbu}
}

proc box_corners {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {corners x_low y_low x_high y_high} {
    lassign $corners left bottom right top
    set dx [expr {min($x_high, $right) - max($x_low, $left)}]
    set dy [expr {min($y_high, $top) - max($y_low, $bottom)}]
    expr {$dx > 0 && $dy > 0 ? double($dx) * $dy : 0.0}
}

# Legalize every cell, fix the grouped registers where they stand, and drop
# the regions. No repair resizes a register, since the scan flops are barred
# from sizing.
proc settle_fenced_registers {} {
    set block [ord::get_db_block]
    detailed_placement
    set fixed 0
    foreach group [$block getGroups] {
        foreach inst [$group getInsts] {
            if {[is_register [$inst getMaster]]} {
                $inst setPlacementStatus FIRM
                incr fixed
            }
            $group removeInst $inst
        }
    }
    foreach group [$block getGroups] { odb::dbGroup_destroy $group }
    foreach region [$block getRegions] { odb::dbRegion_destroy $region }
    puts "fences: $fixed registers fixed in their areas, regions removed"
}
