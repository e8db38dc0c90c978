# Flat timing of mitosis_hdr with every sad_tile copy read as its own netlist, at SS or CORNER

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "8_final"}]
set fallback_stage 5_place
set out $build/checks/flat
set platform $::env(FLOW_HOME)/platforms/asap7
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
file mkdir $out

proc level_file {level suffix} {
    foreach name [list $::stage $::fallback_stage] {
        set path $::build/$level/$name.$suffix
        if {[file exists $path]} { return $path }
    }
    return ""
}

# cells at one corner
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
suppress_message STA 1212

# Without a level's SPEF, its placed design estimates one here, in a session
# of its own, because a database holds only one level at a time.
if {[info exists ::env(ESTIMATE_LEVEL)]} {
    set level $::env(ESTIMATE_LEVEL)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    read_lef $platform/lef/fakeram_256x64.lef
    if {$level eq "mitosis_hdr"} { read_lef $build/sad_tile/views/sad_tile.lef }
    read_def $build/$level/$fallback_stage.def
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $out/${level}_estimated.spef
    puts "flat: wrote $out/${level}_estimated.spef from $build/$level/$fallback_stage.def"
    exit
}

# netlists, linked flat
set found {}
set missing {}
foreach level {sad_tile mitosis_hdr} {
    set netlist [level_file $level v]
    if {$netlist eq ""} { error "flat: no netlist of $level under $build/$level" }
    read_verilog $netlist
    lappend found $netlist
    if {![string match *$stage.v $netlist]} { lappend missing "$build/$level/$stage.v" }
}
link_design mitosis_hdr

# Both trees are in the netlists, so the clock is propagated through them,
# and the port budgets count from the registers' mean arrival as after the
# tree; with an ideal clock the tiles' own latency would not count.
set ::clock_tree_built 1
read_sdc constraints/mitosis_hdr_func.sdc
set_propagated_clock [all_clocks]

# parasitics: routed SPEF where the flow has written it, else the estimate
foreach level {sad_tile mitosis_hdr} {
    set spef $build/$level/$stage.spef
    if {![file exists $spef]} {
        lappend missing $spef
        set spef $out/${level}_estimated.spef
        if {![file exists $spef]} { error "flat: neither $build/$level/$stage.spef nor $spef" }
        puts "flat: ESTIMATED parasitics for $level ($spef), not extracted ones"
    }
    lappend found $spef
    if {$level eq "sad_tile"} {
        foreach tile $tiles { read_spef -path $tile $spef }
    } else {
        read_spef $spef
    }
}
puts "flat: read [join $found {, }]"
puts "flat: not found [join $missing {, }]"

# No exceptions are added here: the paths across the tile edge are timed as the
# function SDC leaves them.
set report $out/flat_timing[expr {$corner eq "SS" ? "" : "_[string tolower $corner]"}].rpt
set handle [open $report w]
puts $handle "stage $stage, read: [join $found {, }]"
puts $handle "not found: [join $missing {, }]"
close $handle

proc section {title args} {
    set handle [open $::report a]
    puts $handle "\n== $title"
    close $handle
    report_checks {*}$args -format full_clock_expanded -digits 3 >> $::report
}

proc worst_slack_of {delay args} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $delay {*}$args] {
        set worst [expr {min($worst, [sta::format_time [$path slack] 3])}]
    }
    return $worst
}

set broadcast [get_cells {u_broadcast.win_row*}]
set window [get_pins -hierarchical {window_row*/D}]
set spine [get_cells {u_stall_enable.spine_enable*}]
set tile_l3 [get_pins -hierarchical {enable_l3*/D}]
set tile_l3_out [get_pins -hierarchical {enable_l3*/QN}]
set tile_l4 [get_pins -hierarchical {enable_front*/D enable_sum*/D enable_min*/D}]
puts "flat: broadcast registers [llength $broadcast], tile window D pins [llength $window],\
    spine registers [llength $spine], tile L3 [llength $tile_l3], tile L4 [llength $tile_l4]"
foreach {name group} [list broadcast $broadcast window $window spine $spine "tile L3" $tile_l3 "tile L4" $tile_l4] {
    if {![llength $group]} { error "flat: no $name pins or cells found" }
}

section "broadcast to tile window, setup" -path_delay max -from $broadcast -to $window
section "broadcast to tile window, hold" -path_delay min -from $broadcast -to $window
section "top L2 to tile L3, setup" -path_delay max -from $spine -to $tile_l3
section "top L2 to tile L3, hold" -path_delay min -from $spine -to $tile_l3
section "tile L3 to tile L4, setup" -path_delay max -through $tile_l3_out -to $tile_l4
section "tile L3 to tile L4, hold" -path_delay min -through $tile_l3_out -to $tile_l4
set registers [all_registers -clock_pins]
section "worst setup, register to register" -path_delay max -group_path_count 5 -from $registers
section "worst hold, register to register" -path_delay min -group_path_count 5 -from $registers
section "worst setup, ports included" -path_delay max -group_path_count 5
section "worst hold, ports included" -path_delay min -group_path_count 5

set summary [list \
    [list "broadcast -> window setup" [worst_slack_of max -from $broadcast -to $window]] \
    [list "broadcast -> window hold" [worst_slack_of min -from $broadcast -to $window]] \
    [list "L2 -> tile L3 setup" [worst_slack_of max -from $spine -to $tile_l3]] \
    [list "L2 -> tile L3 hold" [worst_slack_of min -from $spine -to $tile_l3]] \
    [list "tile L3 -> L4 setup" [worst_slack_of max -through $tile_l3_out -to $tile_l4]] \
    [list "tile L3 -> L4 hold" [worst_slack_of min -through $tile_l3_out -to $tile_l4]] \
    [list "worst setup" [worst_slack_of max -from $registers]] \
    [list "worst hold" [worst_slack_of min -from $registers]]]
set failed 0
foreach row $summary {
    lassign $row name slack
    if {$slack < 0} { set failed 1 }
    puts [format "flat: %-28s %9.2f ps" $name $slack]
}
# Paths from ports, scan_in among them, are timed by each level's own
# constraints, so they are shown and not judged here.
puts [format "flat: %-28s %9.2f ps (ports included, not judged)" "worst setup" [sta::worst_slack -max]]
puts [format "flat: %-28s %9.2f ps (ports included, not judged)" "worst hold" [sta::worst_slack -min]]
puts "flat: report $report"
puts "flat: [expr {$failed ? "FAIL" : "PASS"}][expr {[llength $missing] ? " (on placed data, estimated parasitics)" : ""}]"
exit $failed
