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

proc master_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

# place_macro puts the outline's lower-left corner at the location and
# moves the macro onto the routing tracks, mirrored copies too.
proc place_at {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

# A column of instances from (x, y), the lower-left corner of the column's
# first instance when going up and its upper-left corner when going down
proc place_column {insts x y direction gap orient} {
    foreach inst $insts {
        set height [lindex [master_size $inst] 1]
        if {$direction eq "down"} {
            place_at $inst $x [expr {$y - $height}] $orient
            set y [expr {$y - $height - $gap}]
        } else {
            place_at $inst $x $y $orient
            set y [expr {$y + $height + $gap}]
        }
    }
}

# Each column row: name master pattern x y direction gap orient
proc place_macro_columns {columns} {
    foreach column $columns {
        lassign $column name master pattern x y direction gap orient
        set insts [find_macros $master $pattern]
        if {![llength $insts]} { error "macro column $name: no $master matches $pattern" }
        place_column $insts $x $y $direction $gap $orient
        puts "macro column $name: [llength $insts] instances of $master"
    }
}

# Each group row: name master pattern x y direction gap channel
# left_orient right_orient. The group's instances fill two columns that
# face each other across a pin channel, from (x, y) down or up; the left
# column takes the first half by index.
proc place_macro_groups {groups} {
    foreach group $groups {
        lassign $group name master pattern x y direction gap channel left_orient right_orient
        set insts [find_macros $master $pattern]
        if {![llength $insts]} { error "macro group $name: no $master matches $pattern" }
        set width [lindex [master_size [lindex $insts 0]] 0]
        set half [expr {([llength $insts] + 1) / 2}]
        place_column [lrange $insts 0 $half-1] $x $y $direction $gap $left_orient
        place_column [lrange $insts $half end] [expr {$x + $width + $channel}] $y $direction $gap $right_orient
        puts "macro group $name: [llength $insts] instances of $master"
    }
}
