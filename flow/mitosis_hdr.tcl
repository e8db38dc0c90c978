# mitosis_hdr layout settings

set top_module mitosis_hdr
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tile_views [file join [file dirname $::env(BUILD_DIR)] sad_tile views]
set view_corner [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
set macro_lefs [list $platform_lef/fakeram_256x64.lef $tile_views/sad_tile.lef]
set macro_libs [list $platform_lib/fakeram_256x64.lib $tile_views/sad_tile_$view_corner.lib]

# tile outline, from its view once there is one
set tile_width 55.08
set tile_height 82.62
if {[file exists $tile_views/sad_tile.lef]} {
    set lef [open $tile_views/sad_tile.lef]
    regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $lef] -> tile_width tile_height
    close $lef
}
set sram_width 16.72
set sram_height 42.0

# die
# The strips along the north and south edges hold no rows. They carry the
# reference chain from the spine into T0 and the U-turn from T3 to T4,
# 195 bits each, on M4 and M6.
set die_width 225.0
set strip_height 9.72
set core_margin 0.54
set core_rows [expr {round((410.0 - 2 * $strip_height) / 0.27)}]
set die_height [expr {2 * $strip_height + 0.27 * $core_rows}]
set die_area [list 0 0 $die_width $die_height]
set core_low $strip_height
set core_high [expr {$die_height - $strip_height}]
set core_east [expr {$core_margin + 0.054 * floor(($die_width - 2 * $core_margin) / 0.054)}]
set core_area [list $core_margin $core_low $core_east $core_high]

# tile columns
# Each column stands on the core's outer edge with its pin edge facing the
# spine: T0 to T3 north to south in R0 on the west, T4 to T7 south to north
# in R180 on the east. The channels between tiles are too narrow for rows,
# and the column is centred, so the rows left at its ends are deep enough
# for taps. The east column keeps one track step from the core's edge,
# since placement moves each macro onto the tracks.
set tile_gap 3.78
set tile_channel_max 10.0
set column_height [expr {4 * $tile_height + 3 * $tile_gap}]
set column_low [expr {0.27 * round(($core_low + $core_high - $column_height) / 2 / 0.27)}]
set column_high [expr {$column_low + $column_height}]
set spine_west [expr {$core_margin + $tile_width}]
set spine_east [expr {$core_east - $tile_width - 0.048}]
set macro_columns [list \
    [list tiles_west sad_tile {u_tile_[0-3]} $core_margin $column_high down $tile_gap R0] \
    [list tiles_east sad_tile {u_tile_[4-7]} $spine_east $column_low up $tile_gap R180]]

# Lower edge of tile k, and its M6 band (the middle third of its height,
# which the tile leaves free of its own M6) as {low high}
proc tile_low {k} {
    set row [expr {$k < 4 ? 3 - $k : $k - 4}]
    expr {$::column_low + $row * ($::tile_height + $::tile_gap)}
}
proc tile_band {k {margin 1.0}} {
    set low [tile_low $k]
    list [expr {$low + $::tile_height / 3 + $margin}] [expr {$low + 2 * $::tile_height / 3 - $margin}]
}

# SRAM groups
# Each group fills two columns that face each other across a pin channel,
# the left column mirrored. Reference and alternate 1 stand at the north end
# of the spine, alternates 2 and 3 at the south, and the hub lies between.
# The channel takes the spine's width that is left, so that its rows are
# deep enough for taps and can hold the banks' queues next to their pins.
# The gap to a tile column carries the wires from the end tiles' pins past
# the SRAMs, which block M1 to M4. At 4.32 um its vertical tracks overflowed
# beside the southern groups, so it is 6.48 um and the channels narrower.
set sram_side_gap 6.48
set sram_middle 1.08
set sram_gap 1.08
set sram_margin 2.16
set sram_group_width [expr {($spine_east - $spine_west - 2 * $sram_side_gap - $sram_middle) / 2}]
set sram_channel [expr {$sram_group_width - 2 * $sram_width}]
set sram_west [expr {$spine_west + $sram_side_gap}]
set sram_east [expr {$spine_east - $sram_side_gap - $sram_group_width}]
set sram_top [expr {$core_high - $sram_margin}]
set sram_bottom [expr {$core_low + $sram_margin}]
set macro_groups [list \
    [list ref fakeram_256x64 {*u_linebuf_ref*} $sram_west $sram_top down $sram_gap $sram_channel MY R0] \
    [list alt1 fakeram_256x64 {*u_linebuf_alt1*} $sram_east $sram_top down $sram_gap $sram_channel MY R0] \
    [list alt2 fakeram_256x64 {*u_linebuf_alt2*} $sram_west $sram_bottom up $sram_gap $sram_channel MY R0] \
    [list alt3 fakeram_256x64 {*u_linebuf_alt3*} $sram_east $sram_bottom up $sram_gap $sram_channel MY R0]]

# pins
# Every port crosses a tile column to reach the spine, and the only free
# horizontal layer over a tile is M6 in its middle third. So all pins are
# on M6 within those bands, level with the hub. The input stream enters at
# T2, since the input stage settles in the lower half of the hub, and the
# clock, reset and scan inputs at T1. The output stream leaves at T6 (level
# with T1), nearest the output FIFO in the north-east, and the scan outputs
# at T5.
set pin_plan [list \
    [list {s_axis_*} left {*}[tile_band 2]] \
    [list {clk rst_n scan_en scan_in*} left {*}[tile_band 1]] \
    [list {m_axis_*} right {*}[tile_band 6]] \
    [list {scan_out*} right {*}[tile_band 5]]]
set pin_hor_layers M6
set pin_ver_layers M5

# Every port stays where release 1.1 placed it, since the chip connects to
# the macro there. The table fixes them all, so place_pins finds nothing
# left to place, and the bands above are what the floorplan check holds the
# pins to.
set pin_positions flow/mitosis_hdr_pins.tcl

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan chains: every port's chain of the same length, with our flops ahead
# of each tile chain and on the eight ports that the tiles leave free
set scan_chain_count 40
set scan_chain_max 900
set scan_block_report [file join [file dirname $::env(BUILD_DIR)] sad_tile scan_chains.txt]

# power
# Rails join M7 straps, which also cross the tiles' M6 pins. M8 and M9 form
# a dense mesh, since the chip feeds it only at its bumps and M9 is thin.
# M5 and M6 run only over the SRAMs, for their M4 pins. The cut pitches
# keep the spacing of V6 and V8. The stacks from the rails to M7 take a cut
# pitch of 78 nm on every layer. Split into single cuts on V6 alone, they
# left M6 patches 8 to 16 nm apart at every stack, which the router's check
# counted as 288,000 end-of-line and spacing faults.
# Across the full strap width the stacks took 12 to 14 of the 16 M3 tracks in
# the gcells below each M7 strap, and the global route overflowed on M2 and M3
# along those columns wherever the placement was dense. Two columns of cuts a
# stack leave most of those tracks to the signals.
set pdn_rail_width 0.018
set pdn_stripes {
    M7 {width 0.544 spacing 0.096 pitch 5.4 offset 1.0}
    M8 {width 1.6 spacing 1.0 pitch 5.4 offset 1.0}
    M9 {width 1.6 spacing 1.0 pitch 5.4 offset 1.0}
}
set pdn_keepouts {}
set pdn_connects {{M1 M2} {M2 M7 0.078 {} 2} {M7 M8} {M8 M9 0.114}}
set pdn_macro_grids {
    {tiles sad_tile {0 0 0 0} {} {{M6 M7 0.078}}}
    {srams fakeram_256x64 {2.0 2.0 2.0 2.0}
        {M5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.0} M6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.0}}
        {{M4 M5} {M5 M6} {M6 M7 0.078}}}
}
set pdn_pin_layers {M9}
set m6_keepout_um [list [list 0 $strip_height] [list $core_high $die_height]]

# Feed points: the chip's bumps, each rail on a 50 um grid and the two
# offset by half a pitch both ways. A bump is 16 um across and lands on
# every M9 strap of its net beneath it, at its centre and 6 um either side.
set bump_pitch 50.0
set bump_size 16.0
set bump_origin {VDD {12.5 17.5} VSS {37.5 42.5}}

# M9 straps of a net, as centre x in um: the grid lays each pair ground
# first, with the offset to the first strap's centre line
proc m9_straps {net} {
    set spec [dict get $::pdn_stripes M9]
    dict with spec {}
    set x [expr {$::core_margin + $offset + ($net eq "VDD" ? $width + $spacing : 0)}]
    set straps {}
    for {} {$x + $width / 2 <= $::core_east} {set x [expr {$x + $pitch}]} { lappend straps $x }
    return $straps
}

proc feed_points {net} {
    lassign [dict get $::bump_origin $net] x0 y0
    set reach [expr {($::bump_size - [dict get $::pdn_stripes M9 width]) / 2}]
    set points {}
    for {set y $y0} {$y < $::die_height} {set y [expr {$y + $::bump_pitch}]} {
        for {set x $x0} {$x < $::die_width} {set x [expr {$x + $::bump_pitch}]} {
            foreach strap [m9_straps $net] {
                if {abs($strap - $x) > $reach} continue
                foreach dy {-6 0 6} {
                    set at [expr {$y + $dy}]
                    if {$at > $::core_low && $at < $::core_high} {
                        lappend points [list [format %.3f $strap] [format %.3f $at]]
                    }
                }
            }
        }
    }
    return $points
}

# Power that the drop analysis takes for each macro, in W. The SRAMs' is the
# estimate that the sign-off also takes. The tile's is its sign-off figure
# on the workload at TT (5.305 mW) with 13% of margin.
set pdn_macro_power {fakeram_256x64 3.0e-3 sad_tile 6.0e-3}

# placement
# Most of the repeaters' power is the wire that they drive, so the cells are
# packed closer than the tile's. At 0.65 the top's own logic drew 19.05 mW in
# the flow's power report against 19.53 at 0.55 and 19.90 at 0.70, and 19.72
# once the tile's abstract changed. Two trials that differed only in the
# tile's routing were 0.6 mW apart, so no gain is shown.
set place_density 0.65

# spare cells: a cluster on the spine beside each of the input side, the
# consensus unit and the output stage, at the median of the unit's named
# cells there. Types as in the tile, sizes and threshold voltages from the
# top's own cells (type, master, count a group, functions).
set spare_group {
    inv INVx1_ASAP7_75t_R 4 INV
    nand2 NAND2x1_ASAP7_75t_R 4 NAND2
    nor2 NOR2x1_ASAP7_75t_R 3 NOR2
    mux AO22x1_ASAP7_75t_R 3 {AO22 AOI22 OA22 OAI22}
    flop SDFHx1_ASAP7_75t_L 2 SDFH
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_regions {
    input_side u_input_side.*
    consensus u_consensus.*
    output_stage u_output_stage.*
}
set spare_groups_per_region 15
set spare_bounds [list $spine_west $core_low $spine_east $core_high]
set spare_region_margin 5.0
set spare_macro_halo 2.0

# Spare cells beside the SRAM clock gates: a cluster in each group's pin
# channel for every row of facing SRAMs, level with the row's two gates, so
# that a change to a bank's gating stays within its group. It holds an AND2,
# an inverter and a flop for each gate. The AND2 is the AND2x2 of RVT that
# synthesis maps the banks' gating to, and the inverter takes the same drive
# and threshold voltage. The cluster keeps 1.5 um beyond the halo from
# either column, where the SRAM pins' wiring runs.
set spare_sram_group {
    and2x2 AND2x2_ASAP7_75t_R 2 AND2
    invx2 INVx2_ASAP7_75t_R 2 INV
    flop SDFHx1_ASAP7_75t_L 2 SDFH
}
set spare_sram_groups_per_region 1
set spare_channel_margin 1.5

# clock tree: LVT buffers, wires estimated as M5, skew bounded so that the
# port registers stay near the mean arrival that the budgets count from.
# The tiles stay on the tree, which balances them by the clock tree paths of
# their Liberty, so that their flops line up with ours.
# A slew of 50 ps and skew of 25 ps built 2,268 buffers on up to 12 levels,
# and the clock network drew 4.71 mW of the own logic's 21.24. At 70 ps and
# 40 ps it takes about 1,880 on 8 levels, the clock draws 3.81 mW, and the
# registers' clock slew at TT is 46 ps against the limit of 60.
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 40
set clock_max_slew 70

# The SRAMs' clock pins leave the clock before the tree is built, so that
# the tree builder does not balance them as macros. Each then gets a buffer of
# its own, driven from the ungated net that lies sram_clock_levels above the
# nearest register leaf. With one level the SRAMs came 7 to 30 ps after the
# mean register on the tree's estimate and took 2,556 hold buffers; two levels
# put them 10 to 30 ps ahead, took 1,172, and cost 3 ps of setup (their
# inputs need 50 ps of hold). Each SRAM's clock now also passes a clock gate
# of its own, so its buffer hangs one level higher.
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_levels 3

# the router's and repair's own settings from global placement on
proc before_global_placement {} {
    source tools/layout_placement.tcl
}

proc before_clock_tree {} {
    # the router's own settings for the top, kept in the database from here on
    source tools/layout_top.tcl

    # Each SRAM's clock comes through its own clock gate, which leaves the
    # tree in its place; the short net from the gate to the macro stays.
    set ::detached_clock_pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
        set pin [$inst findITerm clk]
        set gate [clock_driver [$pin getNet]]
        if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
            set pin [$gate findITerm CLK]
        }
        lappend ::detached_clock_pins [list $inst $pin]
        $pin disconnect
    }
    puts "clock: [llength $::detached_clock_pins] SRAM clock pins taken off the tree"
}

# the instance that drives a net
proc clock_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} { return [$pin getInst] }
    }
    return ""
}

# Nets of the tree that reach the clock port through buffers alone
proc ungated_clock_nets {root} {
    set ungated {}
    set front [list $root]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            dict set ungated [$net getName] $net
            foreach pin [$net getITerms] {
                if {![$pin isInputSignal]} continue
                set inst [$pin getInst]
                if {![string match {BUF*} [[$inst getMaster] getName]]} continue
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
                }
            }
        }
        set front $next
    }
    return $ungated
}

proc instance_center {inst} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$inst getBBox]
    list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]
}

# The sign-off's check of the routes refused M4 wires run onto the tiles'
# scan_in[0] pins (Lef58EolKeepOut, 10 markers on five tiles), because each
# pin stands at the corner of the tile's own M4 obstruction. Top-level M4
# obstructions on both sides of these pins leave them to vias from M5 or M3.
set tile_guarded_pins {scan_in[0]}
set tile_pin_guard {0.4 0.1}

proc guard_tile_pins {} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M4]
    set dbu [$block getDbUnitsPerMicron]
    lassign $::tile_pin_guard reach side
    set reach [expr {round($reach * $dbu)}]
    set side [expr {round($side * $dbu)}]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sad_tile"} continue
        foreach name $::tile_guarded_pins {
            set box [[$inst findITerm $name] getBBox]
            set low [expr {[$box yMin] - $side}]
            set high [expr {[$box yMax] + $side}]
            odb::dbObstruction_create $block $layer [expr {[$box xMin] - $reach}] $low [$box xMin] $high
            odb::dbObstruction_create $block $layer [$box xMax] $low [expr {[$box xMax] + $reach}] $high
            incr count
        }
    }
    puts "routing: $count tile pins guarded on M4"
}

proc after_clock_tree {} {
    guard_tile_pins
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ungated [ungated_clock_nets [$block findNet clk]]

    # leaves: ungated nets that drive registers, with the place of their driver
    set leaves {}
    dict for {name net} $ungated {
        set driver [clock_driver $net]
        if {$driver eq ""} continue
        set registers 0
        foreach pin [$net getITerms] {
            if {[string match {*DF*} [[[$pin getInst] getMaster] getName]]} { incr registers }
        }
        if {!$registers} continue
        set parent $net
        for {set level 0} {$level < $::sram_clock_levels} {incr level} {
            set input [[clock_driver $parent] findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} break
            set parent [$input getNet]
        }
        if {$level < $::sram_clock_levels || ![dict exists $ungated [$parent getName]]} continue
        lappend leaves [list {*}[instance_center $driver] $parent]
    }
    if {![llength $leaves]} { error "clock: no ungated register leaves to hang the SRAMs on" }

    set index 0
    foreach detached $::detached_clock_pins {
        lassign $detached sram pin
        set box [$sram getBBox]
        set east [expr {[$sram getOrient] eq "MY"}]
        set px [expr {($east ? [$box xMax] : [$box xMin]) / double($dbu)}]
        set py [expr {[$box yMax] / double($dbu) - 0.33}]
        set best ""
        set best_distance 1e30
        foreach leaf $leaves {
            lassign $leaf lx ly parent
            set distance [expr {abs($lx - $px) + abs($ly - $py)}]
            if {$distance < $best_distance} { set best_distance $distance; set best $parent }
        }
        $pin connect $best
        # in the pin channel, clear of the macro's halo
        set bx [expr {$east ? $px + 2.5 : $px - 3.0}]
        set name [[$pin getInst] getName]
        insert_buffer -buffer_cell $::sram_clock_buffer -load_pins [get_pins [string map {[ \\[ ] \\]} $name]/[[$pin getMTerm] getName]] \
            -location [list $bx $py] -buffer_name sram_clock_$index -net_name sram_clock_$index
        puts [format "clock: %s on %s, %.1f um from its leaf driver" [$sram getName] [$best getName] $best_distance]
        incr index
    }
    balance_abutted_tiles $::build/reports/6_cts.abutted.rpt
}

# scan enable: a buffer tree over 2 x 8 regions of the spine and one
# branch beside each tile's scan_en pin, built on the global placement and
# held from every later repair. The limits are the tile's, with 120 um for
# the trunk, whose regions spread over the whole spine.
set scan_enable_region_name spine
set scan_enable_area [list $spine_west $core_low $spine_east $core_high]
set scan_enable_regions {2 8}
set scan_enable_leaf {32 16.0}
set scan_enable_branch {8 40.0}
set scan_enable_trunk {6 120.0}
set scan_enable_max_wire 100.0
set scan_enable_macro_clearance 3.0
set scan_enable_buffers {
    BUFx2_ASAP7_75t_R 10 BUFx4_ASAP7_75t_R 20 BUFx6f_ASAP7_75t_R 30 BUFx8_ASAP7_75t_R 40
    BUFx12f_ASAP7_75t_R 60 BUFx16f_ASAP7_75t_R 80
}

# Tile port budgets
# Each tile is closed to 600 ps outside at each edge, counted from the mean
# clock arrival at its registers, and the sign-off times the top's paths to
# and from the tiles only end to end through their timing views. The flow
# holds them to the budgets itself: the arrival at each tile input, and
# each tile output that feeds our logic timed from the latest arrival that
# the budget allows. A tile output into the next tile is held by that tile's
# input. The margin covers the spread between the tile's mean arrival and its
# reference register.
# Once the tree stands, the minimum delays of the tile's SDC are held too,
# from the reference latency at FF, so that hold repair pads a tile input
# that would change before the tile's registers expect it, and our logic
# behind a tile output that may change that early. The inputs that an
# abutted tile drives are left out: no buffer fits in the channel between
# the tiles, and the clock tree keeps their clocks close instead.
set tile_reference [file join $tile_views sad_tile_reference_ss.tcl]
set tile_reference_fast [file join $tile_views sad_tile_reference_ff.tcl]
set tile_budget_margin 5
set tile_free_pins {clk scan_en scan_in* scan_out* ref_out*}
set port_hold_margin 15

proc sdc_setting {file pattern} {
    set in [open $file]
    set text [read $in]
    close $in
    if {![regexp -line $pattern $text -> value]} { error "no '$pattern' in $file" }
    return $value
}

proc reference_latency {file} {
    source $file
    return $tile_reference_latency
}

# the tile that drives a pin's net directly, if any
proc driving_tile {pin} {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[get_property $cell ref_name] eq "sad_tile"} { return [get_full_name $cell] }
    }
    return ""
}

proc flow_constraints {} {
    set period [sdc_setting constraints/mitosis_hdr_func.sdc {^set sdc_period (\S+)}]
    set uncertainty [sdc_setting constraints/mitosis_hdr.sdc {^set_clock_uncertainty -setup (\S+)}]
    set input_budget [sdc_setting constraints/sad_tile_func.sdc {^set sdc_input_max (\S+)}]
    set output_budget [sdc_setting constraints/sad_tile_func.sdc {^set sdc_output_max (\S+)}]
    set input_minimum [sdc_setting constraints/sad_tile.sdc {^set_input_delay \{\*\}\$outside -min (\S+)}]
    set output_minimum [sdc_setting constraints/sad_tile.sdc {^set_output_delay \{\*\}\$outside -min (\S+)}]
    set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
    set latency 0.0
    set fast_latency 0.0
    if {$built} {
        set latency [reference_latency $::tile_reference]
        set fast_latency [reference_latency $::tile_reference_fast]
    }
    set input_delay [expr {$period - $uncertainty - $latency - $input_budget + $::tile_budget_margin}]
    set output_arrival [expr {$latency + $period - $output_budget - $uncertainty + $::tile_budget_margin}]
    set input_hold [expr {-($fast_latency + $input_minimum + $::tile_budget_margin)}]
    set output_earliest [expr {$fast_latency + $output_minimum - $::tile_budget_margin}]

    set inputs 0
    set outputs 0
    set abutted 0
    foreach tile [get_cells u_tile_*] {
        set reference {}
        set held_inputs {}
        set held_outputs {}
        set hold_inputs {}
        foreach pin [get_pins -of_objects $tile] {
            set name [get_property $pin name]
            if {$name eq "clk"} { set reference [list -reference_pin $pin] }
            set free 0
            foreach pattern $::tile_free_pins { if {[string match $pattern $name]} { set free 1 } }
            if {$free} continue
            if {[get_property $pin direction] eq "input"} {
                lappend held_inputs $pin
                if {[driving_tile $pin] eq ""} { lappend hold_inputs $pin } else { incr abutted }
            } else {
                lappend held_outputs $pin
            }
        }
        if {!$built} { set reference {} }
        if {[llength $held_inputs]} {
            set_output_delay -max $input_delay -clock clk {*}$reference $held_inputs
            incr inputs [llength $held_inputs]
        }
        if {[llength $held_outputs]} {
            set_input_delay -max $output_arrival -clock clk {*}$reference $held_outputs
            incr outputs [llength $held_outputs]
        }
        if {$built && [llength $hold_inputs]} { set_output_delay -min $input_hold -clock clk {*}$reference $hold_inputs }
        if {$built && [llength $held_outputs]} { set_input_delay -min $output_earliest -clock clk {*}$reference $held_outputs }
    }
    # The sign-off picks the ports' reference register anew on its own
    # parasitics, and a port register's clock may stand 45 ps from it. On two
    # trial layouts an input port missed hold at FF by under 1 ps in the
    # sign-off while the flow's final report read at least +6.5 ps, so the
    # flow holds the ports' minimum delays 15 ps earlier.
    if {$built} {
        set_input_delay {*}$::outside -min [expr {-$::port_hold_margin}] $::data_inputs
        set_output_delay {*}$::outside -min [expr {-$::port_hold_margin}] [all_outputs]
    }

    puts [format "constraints: %d tile inputs held to arrive by %.1f ps and %d tile outputs timed from %.1f ps after the tile clock" \
        $inputs [expr {$latency + $input_budget - $::tile_budget_margin}] $outputs $output_arrival]
    if {$built} {
        puts [format "constraints: tile inputs held to arrive from %.1f ps and tile outputs timed from %.1f ps after the tile clock at FF, %d abutted inputs left to the tree" \
            [expr {-$input_hold}] $output_earliest $abutted]
    }
}

# Reference chain hop
# T3's chain outputs and T4's chain inputs both face the south strip. Left
# to repair, each hop wire got its length buffers in the rows below the two
# tiles at the height of their pins, and the wires between ran straight over
# the southern SRAMs on M6, where the grid's straps take a third of the
# tracks (release 1.5's one gcell over capacity). Unbuffered, the wires
# break the 320 ps slew limit (622 ps at T4). So each hop wire gets one
# buffer in the lowest rows at the spine's end of the rows below T3 and one
# at the spine's end below T4, level with the strip, and the wire between
# them runs along it on M4 and M5. Since T4 is turned, a bit near T3's west
# end enters T4 near its east end. With each buffer below its own pin, that
# bit's middle wire was 200 um long and reached 400 ps of slew at SS even
# from a BUFx12f. The buffers and the three nets of each bit are kept from
# repair.
set hop_west_buffer BUFx12f_ASAP7_75t_R
set hop_east_buffer BUFx4_ASAP7_75t_R
set hop_row_y 10.4
set hop_west_x 50.0
set hop_east_x 174.0

proc buffer_chain_hop {} {
    set block [ord::get_db_block]
    set buffers {}
    set ::hop_wires {}
    set index 0
    foreach pin [get_pins u_tile_3/ref_out*] {
        set net [get_nets -of_objects $pin]
        set loads [get_pins -of_objects $net -filter "direction == input"]
        if {[llength $loads] != 1 || ![string match u_tile_4/* [get_full_name $loads]]} {
            error "hop: [get_full_name $pin] does not drive one pin of u_tile_4"
        }
        set west_buffer [insert_buffer -buffer_cell $::hop_west_buffer -net $net \
            -location [list $::hop_west_x $::hop_row_y] \
            -buffer_name chain_hop_west_$index -net_name chain_hop_west_$index]
        set east_buffer [insert_buffer -buffer_cell $::hop_east_buffer -load_pins $loads \
            -location [list $::hop_east_x $::hop_row_y] \
            -buffer_name chain_hop_east_$index -net_name chain_hop_east_$index]
        lappend buffers $west_buffer $east_buffer
        lappend ::hop_wires [get_nets -of_objects [get_pins -of_objects $east_buffer -filter "direction == input"]]
        incr index
    }
    detailed_placement
    set nets {}
    foreach buffer $buffers {
        set inst [$block findInst [get_full_name $buffer]]
        $inst setPlacementStatus FIRM
        foreach term [$inst getITerms] {
            if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} { lappend nets [[$term getNet] getName] }
        }
    }
    set_dont_touch $buffers
    set_dont_touch [get_nets [lsort -unique $nets]]
    source tools/layout_hop.tcl
    puts "hop: $index chain bits buffered below T3 and T4"
}

# Abutted tiles
# A tile's chain inputs come straight from the tile before it, across a
# channel without rows, so hold repair cannot pad them. After the tree, the
# earliest arrival at those inputs must not precede the receiving tile's
# reference register at FF by less than the margin. Where it does, the
# sending tile's clock is delayed by a buffer at its clock pin, working back
# along each column so that a delayed sender is checked again as receiver.
# The session's earliest arrivals are those of FF.
set abutted_hold_margin 5
set abutted_delay_buffer BUFx2_ASAP7_75t_L
set abutted_delay_limit 6

proc abutted_margin {sender receiver pins latency} {
    set earliest inf
    foreach pin $pins { set earliest [expr {min($earliest, [get_property $pin arrival_min_rise], [get_property $pin arrival_min_fall])}] }
    set clock [get_property [get_pins $receiver/clk] arrival_min_rise]
    expr {$earliest - $clock - $latency - $::abutted_hold_margin}
}

proc balance_abutted_tiles {report} {
    set ::clock_tree_built 1
    read_constraints
    estimate_parasitics -placement
    set latency [reference_latency $::tile_reference_fast]

    set pairs [dict create]
    foreach tile [get_cells u_tile_*] {
        foreach pin [get_pins -of_objects $tile -filter "direction == input"] {
            set sender [driving_tile $pin]
            if {$sender ne ""} { dict lappend pairs [list $sender [get_full_name $tile]] $pin }
        }
    }

    set out [open $report w]
    set index 0
    foreach pair [lsort -decreasing -index 1 [dict keys $pairs]] {
        lassign $pair sender receiver
        set pins [dict get $pairs $pair]
        set before [abutted_margin $sender $receiver $pins $latency]
        set added 0
        while {[abutted_margin $sender $receiver $pins $latency] < 0 && $added < $::abutted_delay_limit} {
            set clock [get_pins $sender/clk]
            set box [[[ord::get_db_block] findITerm $sender/clk] getBBox]
            set dbu [[ord::get_db_block] getDbUnitsPerMicron]
            insert_buffer -buffer_cell $::abutted_delay_buffer -load_pins $clock \
                -location [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]] \
                -buffer_name abutted_clock_$index -net_name abutted_clock_$index
            incr index
            incr added
            estimate_parasitics -placement
        }
        set after [abutted_margin $sender $receiver $pins $latency]
        puts $out [format "%s -> %s: %d inputs, margin at FF %.1f ps, %d delay buffers, %.1f ps after" \
            $sender $receiver [llength $pins] $before $added $after]
        if {$after < 0} { error "clock: $sender to $receiver still misses hold by [format %.1f [expr {-$after}]] ps" }
    }
    close $out
    puts [exec cat $report]
}

# repair: the hold margin covers the spread between our extraction and the
# sign-off's
set hold_margin 6

# fill: every threshold voltage, since a gap takes the implant of its
# neighbours
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# global routing: capacity kept back on each layer for the detailed router,
# most where the cells' pins are reached; detailed routing starts only while
# setup misses by less than route_worst_slack (ps)
set route_adjustment {M2 0.25 M3 0.15 M4 0.05 M5 0.05 M6 0.05 M7 0.05}
set route_worst_slack -10

# The incremental route after the repair gives up on congestion after a few
# passes when the repair touched many nets (3 passes for 3,039 nets in one
# trial, leaving 3 tracks over), so the repaired placement is routed again
# in full, with the first route's rounds.
set route_again_after_repair 1

# placement areas of the register groups
# A fence holds a group's registers and the logic within six levels of them
# for the first global placement, filled to at most the limit.
source flow/fences.tcl
set placement_table flow/mitosis_hdr_placement.tsv
set fence_logic_depth 6
set fence_fanout_limit 24
set fence_fill_limit 0.8

# The fenced first placement spreads the cells to a density of 0.45 rather
# than the 0.65 of the later passes, so that the registers that stay fixed
# leave room between them. At 0.65 the output FIFO's area filled with logic
# around its fixed registers and M3 overflowed along it, and at 0.5 one
# gcell of M5 stayed over there.
set fence_density 0.45
