# Macro placement by query: groups of instances found by master and name

# Instances of a master whose names match a pattern, in order of their
# trailing index (bank or tile number)
proc find_macros {master pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master} continue
        if {![string match $pattern [$inst getName]]} continue
        regexp {(\d+)\D*$} [$inst getName] -> index
        lappend found [list [expr {[info exists index] ? $index : 0}] [$inst getName] $inst]
        unset -nocomplain index
    }
    lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}

proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# A column of instances: x and y of its lower-left corner in um, the
# instances from top to bottom or bottom to top, and a pitch between them.
# setLocation takes the lower-left of the rotated outline.
proc place_column {insts x y direction pitch orient} {
    foreach inst $insts {
        set master [$inst getMaster]
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set height [expr {[$master getHeight] / double($dbu)}]
        if {$direction eq "down"} {
            place_at $inst $x [expr {$y - $height}] $orient
            set y [expr {$y - $height - $pitch}]
        } else {
            place_at $inst $x $y $orient
            set y [expr {$y + $height + $pitch}]
        }
    }
}

# Each column row: name master pattern x y direction gap orient anchor; with
# anchor right, x is where the column's right edge lies.
proc place_macro_columns {columns} {
    foreach column $columns {
        lassign $column name master pattern x y direction gap orient anchor
        set insts [find_macros $master $pattern]
        if {![llength $insts]} { error "macro column $name: no $master matches $pattern" }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        if {$anchor eq "right"} {
            set x [expr {$x - [[[lindex $insts 0] getMaster] getWidth] / double($dbu)}]
        }
        place_column $insts $x $y $direction $gap $orient
        puts "macro column $name: [llength $insts] instances of $master"
    }
}

# Each group row: name master pattern x y direction gap orient_left
# orient_right. The group's instances fill two columns that face each other
# across a pin channel, from (x, y) down or up; the left column takes the
# first half by index.
proc place_macro_groups {groups} {
    foreach group $groups {
        lassign $group name master pattern x y direction gap channel left_orient right_orient
        set insts [find_macros $master $pattern]
        if {![llength $insts]} { error "macro group $name: no $master matches $pattern" }
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set width [expr {[[[lindex $insts 0] getMaster] getWidth] / double($dbu)}]
        set half [expr {([llength $insts] + 1) / 2}]
        place_column [lrange $insts 0 $half-1] $x $y $direction $gap $left_orient
        place_column [lrange $insts $half end] [expr {$x + $width + $channel}] $y $direction $gap $right_orient
        puts "macro group $name: [llength $insts] instances of $master"
    }
}
