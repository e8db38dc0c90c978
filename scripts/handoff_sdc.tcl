# One mode's constraints evaluated on the final layout, for scripts/handoff_sdc.py

set level $::env(LEVEL)
set mode $::env(MODE)
set build $::env(BUILD_DIR)
set out $::env(HANDOFF_DIR)/work
set platform $::env(FLOW_HOME)/platforms/asap7
set views $build/sad_tile/views
set sources $::env(MODE_SDC)
if {![llength $sources]} { error "handoff: no constraint files given for $level $mode" }
set needed [list $build/$level/8_final.odb $build/$level/8_final.spef {*}$sources]
if {$level eq "mitosis_hdr"} {
    lappend needed $views/sad_tile.lef $views/sad_tile_ss.lib $views/sad_tile_tt.lib $views/sad_tile_ff.lib
}
foreach file $needed {
    if {![file exists $file]} { error "handoff: $file not found" }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
if {$level eq "mitosis_hdr"} {
    read_lef $platform/lef/fakeram_256x64.lef
    read_lef $views/sad_tile.lef
}

# The register that the budgets count from is the one nearest the mean
# arrival at every corner loaded, so all three corners of the sign-off are.
define_corners ss tt ff
foreach corner {SS TT FF} {
    set scene [string tolower $corner]
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set lib [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]
            read_liberty -corner $scene [lindex $lib 0]
        }
    }
    if {$level eq "mitosis_hdr"} {
        read_liberty -corner $scene $platform/lib/NLDM/fakeram_256x64.lib
        read_liberty -corner $scene $views/sad_tile_$scene.lib
    }
}
suppress_message STA 1212

read_db $build/$level/8_final.odb
read_spef $build/$level/8_final.spef

# The budgets count from the ideal clock unless the session says that the
# tree is built.
set ::clock_tree_built 1
foreach sdc $sources { read_sdc $sdc }

file mkdir $out
set raw $out/${level}_$mode.raw.sdc
write_sdc -digits 6 $raw

# The port budgets count from the clock at a reference pin, so its arrivals
# go beside the constraints, to be written in as numbers.
set in [open $raw]
set text [read $in]
close $in
set uses [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]
if {[llength $uses] != [regexp -all -- {-reference_pin} $text]} {
    error "handoff: a -reference_pin in $raw is not of the form read here"
}

set arrivals [open $out/${level}_$mode.arrivals w]
foreach use [lsort -unique $uses] {
    regexp {\{([^\}]+)\}} $use -> name
    foreach scene {ss tt ff} {
        with_output_to_variable report [list report_arrival -scene $scene -digits 6 [get_pins $name]]
        set found [regexp -all -inline {\((\S+) \^\) r ([-\d.]+):([-\d.]+)} $report]
        if {![llength $found]} { error "handoff: no rising clock arrives at $name in $scene:\n$report" }
        foreach {line clock early late} $found {
            puts $arrivals [join [list reference $name $scene $clock $early $late] \t]
        }
    }
}

# An output captured at the reference pin gets back the pessimism of the
# clock path that its register shares with the reference. A number cannot,
# so the worst path of each port gives it its own.
foreach {side scene} {max ss min ff} {
    foreach end [find_timing_paths -path_delay $side -scenes $scene -to [all_outputs] -endpoint_path_count 1 \
            -group_path_count 1000000] {
        if {![$end is_output_delay]} continue
        set port [get_full_name [get_property $end endpoint]]
        set clock [get_name [get_property $end endpoint_clock]]
        # the credit comes signed as it moves the required time, negative for hold
        set credit [expr {abs([sta::time_sta_ui [$end crpr]])}]
        puts $arrivals [join [list credit $port $scene $clock [format %.6f $credit]] \t]
    }
}
close $arrivals
puts "handoff: $level $mode, [llength [lsort -unique $uses]] reference pins, wrote $raw"
