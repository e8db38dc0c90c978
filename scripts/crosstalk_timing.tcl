# Crosstalk delay bound of one level (sad_tile, mitosis_hdr or flat), one
# corner and mode a session

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set level $::env(XT_LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set period [expr {[info exists ::env(PERIOD)] ? $::env(PERIOD) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7
set tiles {u_tile_0 u_tile_1 u_tile_2 u_tile_3 u_tile_4 u_tile_5 u_tile_6 u_tile_7}
set out $build/checks/crosstalk
file mkdir $out
set name [string tolower "${level}_${mode}_${corner}[expr {$period eq "" ? "" : "_$period"}]"]
set results $out/$name.tsv
file delete -force $results

proc need {path} {
    if {![file exists $path]} { error "crosstalk: $path is missing" }
    return $path
}

# cells at one corner
set libraries {}
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend libraries [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
}
lappend libraries $platform/lib/NLDM/fakeram_256x64.lib
if {$level eq "mitosis_hdr"} {
    lappend libraries [need $build/sad_tile/views/sad_tile_[string tolower $corner].lib]
}
foreach library $libraries { read_liberty $library }
suppress_message STA 1212

# netlists
if {$level eq "flat"} {
    read_verilog [need $build/sad_tile/8_final.v]
    read_verilog [need $build/mitosis_hdr/8_final.v]
    link_design mitosis_hdr
    set design mitosis_hdr
} else {
    read_verilog [need $build/$level/8_final.v]
    link_design $level
    set design $level
}

# Parasitic sets: the bound's own extraction as it is (nominal), with every
# coupling doubled (late) and with none (early). The timer keeps one file a
# set and each read replaces it, so the flat run reads one file of the flat
# layout's extraction.
set parts [list $level {}]
foreach set {nominal late early} {
    set file [need [expr {$level eq "flat" ? "$out/flat/$set.spef" : "$build/$level/crosstalk/$set.spef"}]]
    read_spef -name $set $file
    puts "crosstalk: read $set $file"
}
define_scene nominal -liberty $libraries -spef nominal
define_scene bound -liberty $libraries -spef_min early -spef_max late
#define_scene early -liberty $libraries -spef early
#define_scene late -liberty $libraries -spef late

# constraints as the sign-off reads them; the requirements' period is the
# functional file with its period line alone changed
set ::clock_tree_built 1
set constraints(sad_tile,func) {constraints/sad_tile_func.sdc}
set constraints(sad_tile,shift) {constraints/sad_tile_shift.sdc}
set constraints(mitosis_hdr,func) {constraints/mitosis_hdr_func.sdc constraints/mitosis_hdr_func_scan.sdc}
set constraints(mitosis_hdr,shift) {constraints/mitosis_hdr_shift.sdc}
set sdc_level [expr {$level eq "flat" ? "mitosis_hdr" : $level}]
foreach file $constraints($sdc_level,$mode) {
    if {$period ne "" && [string match *_func.sdc $file]} {
        set handle [open $file]
        set text [read $handle]
        close $handle
        set lines [regexp -all -line {^set sdc_period 909$} $text]
        if {$lines != 1} { error "crosstalk: $file has $lines lines 'set sdc_period 909'" }
        regsub -line {^set sdc_period 909$} $text "set sdc_period $period" text
        set text [string map [list {[file dirname [info script]]} [file dirname $file]] $text]
        set copy $out/[file rootname [file tail $file]]_$period.sdc
        set handle [open $copy w]
        puts -nonewline $handle $text
        close $handle
        set file $copy
    }
    read_sdc $file
    puts "crosstalk: constraints $file"
}
set_propagated_clock [all_clocks]

# Every loaded net must have parasitics in every set.
set unannotated {}
foreach scene {nominal bound} {
    set_scene $scene
    with_output_to_variable text { report_parasitic_annotation -report_unannotated }
    if {![regexp {Found ([0-9]+) unannotated drivers} $text -> count]} {
        error "crosstalk: unread annotation report for $scene"
    }
    set loaded 0
    foreach line [lrange [split $text \n] 1 end] {
        set driver [string trim $line]
        if {$driver eq "" || [string match Found* $driver]} continue
        set pins [get_pins -quiet $driver]
        if {![llength $pins]} { set pins [get_ports -quiet $driver] }
        if {![llength $pins]} { error "crosstalk: unknown driver $driver in the annotation report" }
        set net [get_nets -quiet -of_objects $pins]
        if {![llength $net]} continue
        set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
        if {![llength $loads]} continue
        incr loaded
        lappend unannotated "$scene $driver"
    }
    puts "crosstalk: $scene unannotated drivers $count, of loaded nets $loaded"
    set annotation($scene) $loaded
}
set_scene nominal

# The factors must reach the timer: each file's net with the most coupling
# is read back in both scenes.
proc wire_capacitance {scene net} {
    with_output_to_variable text [list report_net -scene $scene -digits 6 $net]
    if {![regexp -line {Wire capacitance:\s+([0-9.]+)(?:-([0-9.]+))?\s*$} $text -> low high]} {
        error "crosstalk: no wire capacitance of $net in $scene"
    }
    if {$high eq ""} { set high $low }
    return [list $low $high]
}
set known {}
foreach {owner path} $parts {
    set handle [open [need [expr {$owner eq "flat" ? "$out/flat/known_net.txt" : "$build/$owner/crosstalk/known_net.txt"}]]]
    lassign [split [string trim [read $handle]]] net ground coupling share
    close $handle
    lassign [wire_capacitance nominal $net] nominal_low nominal_high
    lassign [wire_capacitance bound $net] early late
    foreach {side seen factor sign} [list nominal $nominal_high 1 0 early $early 0 -1 late $late 2 1] {
        set expected [expr {$ground + $sign * $share + $factor * $coupling}]
        set ok [expr {abs($seen - $expected) <= 0.002 * $expected + 0.001}]
        lappend known [list $net $side $expected $seen $ok]
        puts [format "crosstalk: known net %s %s x%s expected %.4f fF seen %.4f fF %s" \
            $net $side $factor $expected $seen [expr {$ok ? "ok" : "WRONG"}]]
    }
}

# Worst slacks. For hold the common-path credit stays: launch and capture are
# one edge. For setup they are a cycle apart, so the credit that the bound
# adds on the shared clock path over the nominal one is taken off again.
proc ends {scene side args} {
    find_timing_paths -scenes $scene -path_delay $side -sort_by_slack {*}$args
}
proc pin_name {pin} { get_full_name $pin }
proc nominal_credit {end} {
    set start [get_property $end startpoint]
    set finish [get_property $end endpoint]
    set twin [lindex [ends nominal max -from $start -to $finish] 0]
    if {$twin eq ""} { error "crosstalk: no nominal path from [pin_name $start] to [pin_name $finish]" }
    return [sta::time_sta_ui [$twin check_crpr]]
}

set rows {}
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set nominal_end [lindex [ends nominal $side] 0]
    set bound_end [lindex [ends bound $side] 0]
    if {$nominal_end eq "" || $bound_end eq ""} { error "crosstalk: no $check path" }
    set nominal_slack [get_property $nominal_end slack]
    set raw [get_property $bound_end slack]
    if {$side eq "min"} {
        lappend rows [list $check [get_property $nominal_end slack] $raw $raw 0 \
            [pin_name [get_property $bound_end startpoint]] [pin_name [get_property $bound_end endpoint]] 0]
        continue
    }

    # Every setup path within the window of the worst is corrected. A
    # correction can be no larger than the window, or paths outside it could
    # end up worse, so the window widens until it holds the largest.
    set window 40.0
    while 1 {
        set worst ""
        set largest 0.0
        set checked 0
        foreach end [ends bound max -slack_max [expr {$raw + $window}] -group_path_count 20000 -endpoint_path_count 4] {
            set credit [sta::time_sta_ui [$end check_crpr]]
            set correction [expr {$credit - [nominal_credit $end]}]
            if {$correction > $largest} { set largest $correction }
            set slack [expr {[get_property $end slack] - $correction}]
            incr checked
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack $correction [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]]
            }
        }
        if {$checked >= 20000} { error "crosstalk: more than 20000 setup paths within $window ps of the worst" }
        if {$largest < $window} break
        set window [expr {2 * $largest + 10}]
    }
    lassign $worst slack correction start finish
    lappend rows [list $check $nominal_slack $raw $slack $correction $start $finish $checked]
    puts [format "crosstalk: setup paths corrected %d within %.1f ps, largest correction %.2f ps" $checked $window $largest]
}

# Worst paths under the bound, and the delay change of each net on the worst
# setup paths against the same path in the nominal scene
set report $out/$name.rpt
file delete -force $report
foreach side {max min} {
    foreach scene {bound nominal} {
        set handle [open $report a]
        puts $handle "\n== $scene [expr {$side eq "max" ? "setup" : "hold"}]"
        close $handle
        report_checks -scenes $scene -path_delay $side -group_path_count 3 -format full_clock_expanded \
            -fields {capacitance slew net} -digits 2 >> $report
    }
}
proc path_points {end} {
    set points {}
    foreach point [get_property $end points] {
        if {[catch {lappend points [list [get_property $point pin] [get_property $point arrival]]}]} { return {} }
    }
    return $points
}
set changes {}
set unmatched 0
foreach end [ends bound max -group_path_count 50 -endpoint_path_count 1] {
    set points [path_points $end]
    if {[llength $points] < 3} {
        incr unmatched
        continue
    }
    set through {}
    foreach point [lrange $points 1 end-1] { lappend through -through [lindex $point 0] }
    set twin [lindex [ends nominal max -from [lindex $points 0 0] {*}$through -to [lindex $points end 0]] 0]
    set twin_points [expr {$twin eq "" ? {} : [path_points $twin]}]
    if {[lmap point $twin_points {lindex $point 0}] ne [lmap point $points {lindex $point 0}]} {
        incr unmatched
        continue
    }
    for {set i 1} {$i < [llength $points] - 1} {incr i} {
        set pin [lindex $points $i 0]
        if {[get_property $pin direction] ne "output"} continue
        set net [get_nets -quiet -of_objects $pin]
        if {![llength $net]} continue
        set before [expr {([lindex $twin_points $i+1 1] - [lindex $twin_points $i-1 1])}]
        set after [expr {([lindex $points $i+1 1] - [lindex $points $i-1 1])}]
        lappend changes [list [get_full_name $net] [get_full_name $pin] $before $after]
    }
}

# Paths across the tile edges in the flat run: broadcast, reference chain,
# results and stage enable, worst over the eight tiles, in both scenes
set boundary {}
if {$level eq "flat"} {
    source scripts/tile_boundary.tcl
    foreach group [boundary_groups] {
        lassign $group name tile from patterns
        set through [get_pins [lmap pattern $patterns { string cat $tile/ $pattern }]]
        if {![llength $through]} { error "crosstalk: no pins $patterns on $tile" }
        foreach side {max min} {
            foreach scene {nominal bound} {
                set options [list -through $through]
                if {[llength $from]} { lappend options -from $from }
                set end [lindex [ends $scene $side {*}$options] 0]
                if {$end eq ""} continue
                set slack [get_property $end slack]
                if {$side eq "max" && $scene eq "bound"} {
                    set slack [expr {$slack - ([sta::time_sta_ui [$end check_crpr]] - [nominal_credit $end])}]
                }
                set key [list $name $side $scene]
                if {![dict exists $boundary $key] || $slack < [lindex [dict get $boundary $key] 0]} {
                    dict set boundary $key [list $slack $tile [pin_name [get_property $end startpoint]] [pin_name [get_property $end endpoint]]]
                }
            }
        }
    }
}

# results
set handle [open $results.part w]
puts $handle "level\t$level\ncorner\t$corner\nmode\t$mode\nperiod\t[expr {$period eq "" ? "sdc" : $period}]"
foreach {owner path} $parts {
    puts $handle "part\t$owner\t[expr {$path eq "" ? "-" : $path}]"
}
foreach scene {nominal bound} { puts $handle "unannotated\t$scene\t$annotation($scene)" }
foreach entry $unannotated { puts $handle "unannotated_driver\t$entry" }
foreach entry $known { puts $handle "known\t[join $entry \t]" }
puts $handle "unmatched_paths\t$unmatched"
dict for {key value} $boundary { puts $handle "boundary\t[join $key \t]\t[format %.3f [lindex $value 0]]\t[join [lrange $value 1 end] \t]" }
foreach entry $changes { puts $handle "change\t[join $entry \t]" }
foreach row $rows {
    lassign $row check nominal raw bound correction start finish checked
    puts $handle [format "slack\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%s\t%s\t%s" $check $nominal $raw $bound $correction $start $finish $checked]
    puts [format "crosstalk: %s %s %s %s %s: nominal %.2f ps, bound %.2f ps (credit correction %.2f ps)" \
        $level $mode $corner [expr {$period eq "" ? "sdc" : $period}] $check $nominal $bound $correction]
}
close $handle
file rename -force $results.part $results
puts "crosstalk: wrote $results"
