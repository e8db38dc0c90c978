# Worst slacks of one level and mode, from the hand-off files or from the final database, and the
# hand-off files' input paths on the sign-off's own layout

set level $::env(LEVEL)
set mode $::env(MODE)
set inputs $::env(HANDOFF_INPUTS)
set build $::env(BUILD_DIR)
set handoff $::env(HANDOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set views $build/sad_tile/views
if {$inputs in {handoff signoff}} {
    if {$::env(CORNER) ni {SS FF}} { error "handoff timing: CORNER is $::env(CORNER), not SS or FF" }
    if {$inputs eq "handoff"} {
        set needed [list $build/$level/8_final.spef $build/$level/8_final.v]
    } else {
        set needed [list $build/signoff/$level/parasitics/$::env(CORNER).spef $build/signoff/$level/layout/final.odb]
    }
    lappend needed $handoff/${level}_$mode.sdc
    if {$level eq "mitosis_hdr"} { lappend needed $views/sad_tile_[string tolower $::env(CORNER)].lib }
} else {
    set needed [list $build/$level/8_final.spef]
    if {![llength $::env(MODE_SDC)]} { error "handoff timing: no constraint files given for $level $mode" }
    lappend needed $build/$level/8_final.odb {*}$::env(MODE_SDC)
    if {$level eq "mitosis_hdr"} {
        lappend needed $views/sad_tile.lef $views/sad_tile_ss.lib $views/sad_tile_tt.lib $views/sad_tile_ff.lib
    }
}
foreach file $needed {
    if {![file exists $file]} { error "handoff timing: $file not found" }
}

proc read_cells {corner {scene {}} {copies {}}} {
    global platform level views
    set option [expr {$scene eq "" ? {} : [list -corner $scene]}]
    foreach vt {LVT RVT SLVT} {
        foreach group {SEQ INVBUF SIMPLE AO OA} {
            set lib [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
            if {$copies ne "" && [file exists $copies$lib]} { set lib $copies$lib }
            read_liberty {*}$option $lib
        }
    }
    if {$level eq "mitosis_hdr"} {
        read_liberty {*}$option $platform/lib/NLDM/fakeram_256x64.lib
        read_liberty {*}$option $views/sad_tile_[string tolower $corner].lib
    }
}

# Worst slack in ps of the paths that the options select, empty where none is timed
proc worst {side scene args} {
    set option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set worst ""
    foreach end [find_timing_paths -path_delay $side {*}$option -group_path_count 1 {*}$args] {
        set slack [get_property $end slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

proc figures {side scene} {
    set name [expr {$side eq "max" ? "setup" : "hold"}]
    set option [expr {$scene eq "" ? {} : [list -scenes $scene]}]
    set ends [find_timing_paths -path_delay $side {*}$option -endpoint_path_count 1 -group_path_count 100000000]
    list $name [worst $side $scene] \
        ${name}_from_inputs [worst $side $scene -from [all_inputs -no_clocks]] \
        ${name}_to_outputs [worst $side $scene -to [all_outputs]] \
        ${name}_endpoints [llength $ends]
}

# The hand-off side reads one corner a session, the Liberty of the cells
# and the macros, the netlist, its parasitics and the hand-off constraints.
if {$inputs eq "handoff"} {
    set corner $::env(CORNER)
    set sdc $handoff/${level}_$mode.sdc
    read_cells $corner
    suppress_message STA 1212
    read_verilog $build/$level/8_final.v
    if {![link_design -no_black_boxes $level]} { error "handoff timing: $level has cells without a timing view" }
    read_spef $build/$level/8_final.spef
    read_sdc $sdc
    set found [figures [expr {$corner eq "SS" ? "max" : "min"}] ""]
    set result $handoff/check/${level}_${mode}_handoff_$corner.txt
    lappend found sdc_sha256 [lindex [exec sha256sum $sdc] 0]
} elseif {$inputs eq "original"} {
    # The final database and the mode's own files at SS, TT and FF, so that
    # the budgets' reference register is the one that the hand-off counts from.
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
    if {$level eq "mitosis_hdr"} {
        read_lef $platform/lef/fakeram_256x64.lef
        read_lef $views/sad_tile.lef
    }
    define_corners ss tt ff
    foreach corner {SS TT FF} { read_cells $corner [string tolower $corner] }
    suppress_message STA 1212
    read_db $build/$level/8_final.odb
    read_spef $build/$level/8_final.spef
    set ::clock_tree_built 1
    foreach file $::env(MODE_SDC) { read_sdc $file }
    set found [concat [figures max ss] [figures min ff]]
    set result $handoff/check/${level}_${mode}_original.txt
} elseif {$inputs eq "signoff"} {
    # The hand-off file on the sign-off's own database and parasitics, in the
    # timer that the sign-off runs, so that only the constraints differ from
    # its reading. Each endpoint keeps its worst path from an input, as the
    # sign-off's own list keeps each endpoint's worst path.
    set corner $::env(CORNER)
    set sdc $handoff/${level}_$mode.sdc
    suppress_message STA 1212

    # The sign-off reads its own copies of the sequential libraries, in which
    # the clock gates' arcs carry no condition. With the kit's files, scan_en
    # held at 1 stops the clock at the gates in shift, and most registers
    # drop out of the timing.
    read_cells $corner {} $build/signoff/$level/liberty
    read_db $build/signoff/$level/layout/final.odb
    read_spef $build/signoff/$level/parasitics/$corner.spef
    read_sdc $sdc
    set ends [find_timing_paths -path_delay [expr {$corner eq "SS" ? "max" : "min"}] -from [all_inputs -no_clocks] \
        -endpoint_path_count 1 -group_path_count 100000000]
    set lines [list "sdc_sha256\t[lindex [exec sha256sum $sdc] 0]"]
    foreach end $ends {
        lappend lines [join [list path [get_full_name [get_property $end endpoint]] \
            [get_full_name [get_property $end startpoint]] [get_property $end slack]] \t]
    }
    lappend lines "paths\t[llength $ends]"
    set found [list input_paths [llength $ends]]
    set result $handoff/check/${level}_${mode}_signoff_$corner.tsv
} else {
    error "handoff timing: HANDOFF_INPUTS is $inputs, not handoff, original or signoff"
}

if {![info exists lines]} { set lines [lmap {name value} $found { string cat $name " " $value }] }
file mkdir [file dirname $result]
set out [open $result w]
puts $out [join $lines \n]
close $out
puts "handoff timing: $level $mode $inputs: $found"
