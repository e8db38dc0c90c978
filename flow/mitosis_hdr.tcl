# mitosis_hdr layout settings

set top_module mitosis_hdr
set platform_lef $::env(FLOW_HOME)/platforms/asap7/lef
set platform_lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set tile_views [file join [file dirname $::env(BUILD_DIR)] sad_tile views]
set view_corner [string tolower [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]]
set macro_lefs [list $platform_lef/fakeram_256x64.lef $tile_views/sad_tile.lef]
set macro_libs [list $platform_lib/fakeram_256x64.lib $tile_views/sad_tile_$view_corner.lib]

# The tile's height sets the die's: four tiles a column with plain channels
# between them, and a strip along the north and south edges for the
# reference chain (entry into T0, U-turn from T3 to T4).
set strip_height 6.0
set tile_gap 4.0
set tile_height 90.0
if {[file exists $tile_views/sad_tile.lef]} {
    set lef [open $tile_views/sad_tile.lef]
    regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)} [read $lef] -> tile_width tile_height
    close $lef
}

# floorplan
set die_width 225.0
set die_height [expr {0.27 * ceil((2 * $strip_height + 4 * $tile_height + 3 * $tile_gap) / 0.27)}]
set die_area [list 0 0 $die_width $die_height]

# The strips have no rows, so no rails or their vias up to M7 cross them.
set core_area [list 0.54 $strip_height [expr {$die_width - 0.54}] [expr {$die_height - $strip_height}]]

# a vertical spine down the middle
set spine_west 65.0
set spine_east 160.0

# tiles: west column T0 north to T3 south in R0, east column T4 south to T7
# north in R180, long pin edges facing the spine
set macro_columns [list \
    [list tiles_west sad_tile {u_tile_[0-3]} $spine_west [expr {$die_height - $strip_height}] down $tile_gap R0 right] \
    [list tiles_east sad_tile {u_tile_[4-7]} $spine_east $strip_height up $tile_gap R180 left]]

# SRAM groups, two columns each facing a pin channel: reference and alternate
# 1 in the north of the spine, alternates 2 and 3 in the south, hub between
set sram_channel 10.0
set sram_gap 1.08
set sram_margin 3.0
set sram_top [expr {$die_height - $strip_height - $sram_margin}]
set sram_bottom [expr {$strip_height + $sram_margin}]
set sram_group_width [expr {2 * 16.72 + $sram_channel}]
set macro_groups [list \
    [list ref fakeram_256x64 {*u_linebuf_ref*} [expr {$spine_west + 2.0}] $sram_top down $sram_gap $sram_channel MY R0] \
    [list alt1 fakeram_256x64 {*u_linebuf_alt1*} [expr {$spine_east - 2.0 - $sram_group_width}] $sram_top down \
        $sram_gap $sram_channel MY R0] \
    [list alt2 fakeram_256x64 {*u_linebuf_alt2*} [expr {$spine_west + 2.0}] $sram_bottom up $sram_gap $sram_channel MY R0] \
    [list alt3 fakeram_256x64 {*u_linebuf_alt3*} [expr {$spine_east - 2.0 - $sram_group_width}] $sram_bottom up \
        $sram_gap $sram_channel MY R0]]

# pins: stream in on the west and out on the east at the hub's height
set sram_column_height [expr {3 * 42.0 + 2 * $sram_gap}]
set hub_low [expr {$sram_bottom + $sram_column_height}]
set hub_high [expr {$sram_top - $sram_column_height}]
set pin_plan [list \
    [list {s_axis_*} left $hub_low $hub_high] \
    [list {m_axis_*} right $hub_low $hub_high] \
    [list {clk rst_n scan_en scan_in*} left * *] \
    [list {scan_out*} right * *]]
set pin_hor_layers M4
set pin_ver_layers M5

# routing
set signal_layers M2-M7
set clock_layers M4-M7

# scan chains of the top's own flops, one on each scan_in bit that the
# tiles leave free
set scan_chain_count auto

# power: rails joined straight to M7, which also reaches the tiles' M6 pins,
# with M8 and M9 above as the chip grid; M5 and M6 only over the SRAMs, for
# their M4 pins. The via pitches keep the cut spacing of V6 and V8.
set pdn_rail_width 0.018
set pdn_stripes {
    M7 {width 0.544 spacing 0.096 pitch 10.8 offset 1.0}
    M8 {width 1.6 spacing 1.0 pitch 21.6 offset 2.0}
    M9 {width 1.6 spacing 1.0 pitch 21.6 offset 2.0}
}
set pdn_keepouts {}
set pdn_connects {{M1 M2} {M2 M7} {M7 M8} {M8 M9 0.114}}
set pdn_macro_grids {
    {tiles sad_tile {0 0 0 0} {} {{M6 M7 0.078}}}
    {srams fakeram_256x64 {2.0 2.0 2.0 2.0}
        {M5 {width 0.12 spacing 0.072 pitch 2.16 offset 1.0} M6 {width 0.288 spacing 0.096 pitch 4.32 offset 1.0}}
        {{M4 M5} {M5 M6} {M6 M7 0.078}}}
}
set pdn_pin_layers {M9}
set m6_keepout_um [list [list 0 $strip_height] [list [expr {$die_height - $strip_height}] $die_height]]

set place_density 0.6
