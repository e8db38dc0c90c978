# sad_tile layout settings

set top_module sad_tile
set macro_lefs {}
set macro_libs {}

# floorplan: a fixed 2:3 portrait die, the size that the top's floorplan
# places, since the cell area alone would now give a smaller one
set die_aspect {2 3}
set die_area {0 0 56.16 84.24}
set core_area {0.54 0.54 55.62 83.70}

# pins: the long east edge faces the spine; the reference chain runs north
# to south, bit for bit at the same x, so tiles stack and abut
set pin_plan {
    {{clk rst_n stage_en win_row* win_valid result_* scan_*} right * *}
}
# The east-edge pins stay where release 1.0's tile had them. The top was
# laid out around those; with the pins that place_pins chose for the present
# netlist, the top's detailed routing kept about 100 shorts on M3 at the
# tiles' pin edges and did not converge.
set pin_positions flow/sad_tile_pins.tcl
set pin_hor_layers M4
set pin_ver_layers M5
set chain_in {ref_in_row ref_in_valid ref_in_first ref_in_last}
set chain_out {ref_out_row ref_out_valid ref_out_first ref_out_last}
set chain_layer M5
set chain_pin_pitch 0.192

# the middle third of the height stays free of own M6 for the top's buses
set m6_keepout {0.3333 0.6667}

# routing
set signal_layers M2-M6
set clock_layers M4-M6

# scan
set scan_chain_count 4

# power: M5 over the full height, M6 in the outer thirds, fed at the M6 pins;
# the middle third hangs on M5 alone, hence its width and pitch
set pdn_rail_width 0.018
set pdn_stripes {
    M5 {width 0.216 spacing 0.096 pitch 2.7 offset 0.3}
    M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
}
set pdn_keepouts [list [list M6 {*}$m6_keepout]]
set pdn_connects {{M1 M2} {M2 M5} {M5 M6}}
set pdn_macro_grids {}
set pdn_pin_layers {M6}

# placement: the die leaves room to spare, and a denser placement keeps
# the wires of the adder stage short
set place_density 0.80

# spare cells: one group in each region of a coarse grid over the core. Each
# type takes the size and threshold voltage that the tile's own cells of the
# functions named use most (type, master, count a group, functions). AO22
# stands in for a mux, which the library lacks, and the flop is the scan
# twin, since the floorplan check refuses a plain flop.
set spare_group {
    inv INVx1_ASAP7_75t_R 4 INV
    nand2 NAND2x1_ASAP7_75t_L 4 NAND2
    nor2 NOR2x1_ASAP7_75t_R 3 NOR2
    mux AO22x1_ASAP7_75t_R 3 {AO22 AOI22 OA22 OAI22}
    flop SDFHx1_ASAP7_75t_L 2 SDFH
}
set spare_tie TIELOx1_ASAP7_75t_L
set spare_grid {3 4}
set spare_groups_per_region 1
set spare_bounds $core_area

# clock tree: LVT buffers, wires estimated as M5, skew bounded so that the
# port registers stay near the mean arrival that the budgets count from
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 25
set clock_max_slew 50

# scan enable: a buffer tree over 2 x 3 regions of the core, built on the
# global placement and held from every later repair. A leaf drives at most
# 32 pins within 16 um (width plus height), a branch 8 nodes within 40 um,
# the trunk 6 within 80 um, and no wire runs more than 100 um from its
# driver. Each buffer is the smallest of the list whose load limit (fF)
# covers its estimated load. Leaves of 24 pins took 165 buffers, and of 48
# pins 92, but the latter left the adder stage 4.6 ps of setup against 10.6.
set scan_enable_region_name core
set scan_enable_area $core_area
set scan_enable_regions {2 3}
set scan_enable_leaf {32 16.0}
set scan_enable_branch {8 40.0}
set scan_enable_trunk {6 80.0}
set scan_enable_max_wire 100.0
set scan_enable_macro_clearance 3.0
set scan_enable_buffers {
    BUFx2_ASAP7_75t_R 10 BUFx4_ASAP7_75t_R 20 BUFx6f_ASAP7_75t_R 30 BUFx8_ASAP7_75t_R 40
    BUFx12f_ASAP7_75t_R 60 BUFx16f_ASAP7_75t_R 80
}

# repair: the hold margin covers the spread between our extraction and the
# sign-off's, and the few ps that flat timing at the top adds
set hold_margin 6

# fill: the platform's fillers and decaps, in every threshold voltage, since
# a gap takes the implant of the cells beside it
set fill_cells {DECAPx*_ASAP7_75t_* FILLER*_ASAP7_75t_*}

# global routing: capacity kept back on each layer for the detailed router,
# most where the cells' pins are reached; detailed routing starts only while
# setup misses by less than route_worst_slack (ps)
set route_adjustment {M2 0.25 M3 0.25 M4 0.15 M5 0.15 M6 0.15}
set route_worst_slack -10
