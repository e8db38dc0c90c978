# Paths across the tiles' edges, found by their tile pins whether the tiles are netlists or Liberty cells

set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}

# The broadcast is the window row and its valid. Its registers are found from
# the tiles' pins, as every register that drives one of them, so that neither
# part is left out by a name.
set broadcast_patterns {win_row* win_valid}

proc register_cells {} {
    set names {}
    foreach cell [all_registers -cells] { dict set names [get_full_name $cell] 1 }
    return $names
}

# {registers pins members}: the registers that drive the eight tiles' pins of
# each pattern, those pins, and a {pattern pins registers} count of each
# pattern; a pattern without a pin or a driving register is an error
proc broadcast_group {} {
    set known [register_cells]
    set registers {}
    set pins {}
    set members {}
    foreach pattern $::broadcast_patterns {
        set found [get_pins -quiet [lmap tile $::tiles { string cat $tile/ $pattern }]]
        if {![llength $found]} { error "boundary: no tile pins $pattern" }
        set drivers {}
        foreach cell [get_fanin -to $found -startpoints_only -only_cells -flat] {
            set name [get_full_name $cell]
            if {[dict exists $known $name]} { dict set drivers $name $cell }
        }
        if {![dict size $drivers]} { error "boundary: no register drives the tiles' $pattern pins" }
        lappend members [list $pattern [llength $found] [dict size $drivers]]
        set registers [dict merge $registers $drivers]
        lappend pins {*}$found
    }
    return [list [dict values $registers] $pins $members]
}

# A path is chosen by the tile pins it passes. In the flat netlist these are
# hierarchical pins and the path ends at a register or clock-gate enable
# inside the tile, while a Liberty cell's input pin is itself the endpoint, so
# both timings see the same paths. The reference chain into tile k comes from
# tile k - 1, or from the broadcast for tile 0. The last tile's ref_out pins
# drive nothing.
proc boundary_groups {} {
    set broadcast [lindex [broadcast_group] 0]
    set spine [get_cells {u_stall_enable.spine_enable*}]
    if {![llength $spine]} { error "boundary: no spine enable registers" }
    set groups {}
    foreach tile $::tiles {
        lappend groups [list broadcast $tile $broadcast $::broadcast_patterns]
        lappend groups [list reference $tile {} {ref_in_row* ref_in_valid ref_in_first ref_in_last}]
        lappend groups [list results $tile {} {result_*}]
        lappend groups [list stage_en $tile $spine {stage_en}]
    }
    return $groups
}

proc tab_line {handle args} { puts $handle [join $args \t] }

# worst path of one side as {slack startpoint endpoint}, or none
proc boundary_worst {side from through} {
    set options [list -path_delay $side -through $through]
    if {[llength $from]} { lappend options -from $from }
    set worst {}
    foreach path [find_timing_paths {*}$options] {
        set slack [get_property $path slack]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list [format %.3f $slack] [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    if {![llength $worst]} { return {none - -} }
    return $worst
}

proc write_boundary {handle} {
    foreach group [boundary_groups] {
        lassign $group name tile from patterns
        set through [get_pins [lmap pattern $patterns { string cat $tile/ $pattern }]]
        if {![llength $through]} { error "boundary: no pins $patterns on $tile" }
        foreach side {max min} {
            tab_line $handle boundary $name $tile $side {*}[boundary_worst $side $from $through]
        }
    }
}
