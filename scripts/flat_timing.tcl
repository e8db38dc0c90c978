# Flat timing of mitosis_hdr with every sad_tile copy read as its own netlist, one corner a session (SS or CORNER)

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

# The results are written at the end, so that a session that stops leaves
# none of its own behind for the summary to read.
set results $out/flat_[string tolower $corner].tsv
set paths_file $out/flat_paths_[string tolower $corner].json
file delete -force $results $paths_file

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
# FLAT_SDC stands in for the function constraints only in the tests' small levels
read_sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/mitosis_hdr_func.sdc"}]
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
    set level_spef($level) $spef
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

# {slack startpoint endpoint} of the worst path of one side
proc worst_path_of {delay args} {
    set worst {}
    foreach path [find_timing_paths -path_delay $delay {*}$args] {
        set slack [sta::format_time [$path slack] 3]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    if {![llength $worst]} { error "flat: no $delay path $args" }
    return $worst
}

# The broadcast group: every register that drives a tile's win_row or
# win_valid pin, through those pins, to every register and clock-gate enable
# in the tiles that they reach
source scripts/tile_boundary.tcl
lassign [broadcast_group] broadcast broadcast_pins broadcast_members
set spine [get_cells {u_stall_enable.spine_enable*}]
set tile_l3 [get_pins -hierarchical {enable_l3*/D}]
set tile_l3_out [get_pins -hierarchical {enable_l3*/QN}]
set tile_l4 [get_pins -hierarchical {enable_front*/D enable_sum*/D enable_min*/D}]
foreach member $broadcast_members {
    lassign $member pattern pins registers
    puts "flat: broadcast $pattern: $registers registers, $pins tile pins"
}
puts "flat: spine registers [llength $spine], tile L3 [llength $tile_l3], tile L4 [llength $tile_l4]"
foreach {name group} [list spine $spine "tile L3" $tile_l3 "tile L4" $tile_l4] {
    if {![llength $group]} { error "flat: no $name pins or cells found" }
}

section "broadcast to the tiles, setup" -path_delay max -from $broadcast -through $broadcast_pins
section "broadcast to the tiles, hold" -path_delay min -from $broadcast -through $broadcast_pins
section "top L2 to tile L3, setup" -path_delay max -from $spine -to $tile_l3
section "top L2 to tile L3, hold" -path_delay min -from $spine -to $tile_l3
section "tile L3 to tile L4, setup" -path_delay max -through $tile_l3_out -to $tile_l4
section "tile L3 to tile L4, hold" -path_delay min -through $tile_l3_out -to $tile_l4
set registers [all_registers -clock_pins]
section "worst setup, register to register" -path_delay max -group_path_count 5 -from $registers
section "worst hold, register to register" -path_delay min -group_path_count 5 -from $registers
section "worst setup, ports included" -path_delay max -group_path_count 5
section "worst hold, ports included" -path_delay min -group_path_count 5

set judged [list \
    "broadcast -> tile" [list -from $broadcast -through $broadcast_pins] \
    "L2 -> tile L3" [list -from $spine -to $tile_l3] \
    "tile L3 -> L4" [list -through $tile_l3_out -to $tile_l4] \
    worst [list -from $registers]]
set summary {}
foreach {group options} $judged {
    foreach {check side} {setup max hold min} {
        lappend summary [list $group $check $side {*}[worst_path_of $side {*}$options]]
    }
}
set label [expr {$corner eq "SS" ? "" : " at $corner"}]
foreach row $summary {
    lassign $row group check side slack start end
    puts [format "flat: %-28s %9.2f ps%s, %s -> %s" "$group $check" $slack $label $start $end]
}
# Paths from ports, scan_in among them, are timed by each level's own
# constraints, so they are shown and not judged here.
puts [format "flat: %-28s %9.2f ps%s (ports included, not judged)" "worst setup" [sta::worst_slack -max] $label]
puts [format "flat: %-28s %9.2f ps%s (ports included, not judged)" "worst hold" [sta::worst_slack -min] $label]
puts "flat: report $report"

# records for the summary and for the comparison with the tiles' Liberty views
set handle [open $results.part w]
tab_line $handle timing flat
tab_line $handle corner $corner
tab_line $handle stage $stage
foreach level {sad_tile mitosis_hdr} {
    tab_line $handle netlist $level [level_file $level v]
    tab_line $handle def $level [level_file $level def]
    tab_line $handle spef $level $level_spef($level)
}
foreach path $missing { tab_line $handle missing $path }
foreach member $broadcast_members { tab_line $handle member broadcast {*}$member }
foreach row $summary {
    lassign $row group check side slack start end
    tab_line $handle group $group $side [format %.3f $slack]
    tab_line $handle path $group $side $start $end
}
write_boundary $handle

# Crosstalk margin: the worst setup path of each broadcast and enable group,
# point by point. The JSON report keeps only four digits, so the points'
# arrivals come from the path itself and only the launch clock from the report.
proc json_string {text} { return "\"[string map {\\ \\\\ \" \\\"} $text]\"" }

if {$corner eq "SS"} {
    set entries {}
    foreach tile $tiles {
        set window_pins [get_pins [lmap pattern $broadcast_patterns { string cat $tile/ $pattern }]]
        set enable_pin [get_pins $tile/stage_en]
        foreach {group options} [list \
            broadcast [list -from $broadcast -through $window_pins] \
            "L2 -> tile L3" [list -from $spine -through $enable_pin -to $tile_l3] \
            "tile L3 -> L4" [list -from [get_cells $tile/enable_l3*] -to $tile_l4]] {
            set path [lindex [find_timing_paths -path_delay max {*}$options] 0]
            if {$path eq ""} { error "flat: no path for $group into $tile" }
            set points {}
            foreach point [get_property $path points] {
                lappend points "\[[json_string [get_full_name [get_property $point pin]]], [get_property $point arrival]\]"
            }
            with_output_to_variable text [list report_checks -path_delay max {*}$options -format json]
            lappend entries "{\"group\": [json_string $group], \"tile\": [json_string $tile],\
                \"slack\": [get_property $path slack], \"arrival\": [get_property $path arrival],\
                \"points\": \[[join $points {, }]\], \"report\": $text}"
        }
    }
    set json [open $paths_file.part w]
    puts $json "\[\n[join $entries ",\n"]\n\]"
    close $json
    file rename -force $paths_file.part $paths_file
}
close $handle
file rename -force $results.part $results
puts "flat: wrote $results"
