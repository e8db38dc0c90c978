# Tile port budgets, one corner a session: the tile alone, or the top with its tiles as Liberty views (LEVEL)

set root [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set level $::env(LEVEL)
set out $::env(BUDGETS)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_final"}]
set constraints [expr {[info exists ::env(CONSTRAINTS)] ? $::env(CONSTRAINTS) : "constraints"}]
if {$level ni {sad_tile mitosis_hdr}} { error "budgets: LEVEL is $level, not sad_tile or mitosis_hdr" }
if {![info exists ::env(CORNER)]} { set ::env(CORNER) SS }
if {$::env(CORNER) ni {SS FF}} { error "budgets: CORNER is $::env(CORNER), not SS or FF" }
file mkdir $out

# cells and macro views at the session's corner, read by the flow's own settings
set ::env(BUILD_DIR) $root/$level
source flow/common.tcl
set name [string tolower $corner]

# Setup at SS takes the late side of every figure, hold at FF the early one.
set late [expr {$corner eq "SS"}]
set side [expr {$late ? "max" : "min"}]
set check [expr {$late ? "setup" : "hold"}]
set results $out/${level}_$name.tsv
file delete -force $results
set sdc $constraints/${level}_func.sdc
foreach file [list $build/$stage.odb $sdc] {
    if {![file exists $file]} { error "budgets: no $file" }
}

# The function SDC is read before the parasitics, as the final stage reads
# it, so that its mean-arrival reference is the register of the tile's
# 8_final.sdc. Scan_en stays at 0. A stage without its own SPEF is timed on
# the placement's estimate.
read_db $build/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
if {[file exists $build/$stage.spef]} {
    read_spef $build/$stage.spef
    set parasitics $build/$stage.spef
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} { return none }
    format %.3f $value
}

proc record {handle args} { puts $handle [join $args \t] }

set handle [open $results.part w]
record $handle session $level $corner $stage
record $handle unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
record $handle database $build/$stage.odb
record $handle parasitics $parasitics
record $handle constraints $sdc
foreach lib $macro_libs { record $handle liberty $lib }
record $handle period [figure [get_property [get_clocks clk] period]]

if {$level eq "sad_tile"} {
    # Budgets, uncertainty and reference register as the timer holds them,
    # read back from its own SDC. A delay or uncertainty written without
    # -min, -max, -setup or -hold holds for both sides.
    set written $out/sad_tile_func_$name.sdc
    write_sdc $written
    set budgets {}
    set references {}
    set source [open $written]
    foreach text [split [read $source] \n] {
        if {[regexp {^set_clock_uncertainty (?:-(setup|hold) )?(\S+) clk$} $text -> kind value]} {
            if {$kind in [list "" $check]} { record $handle ${check}_uncertainty [figure $value] }
        } elseif {[regexp {^set_(input|output)_delay (\S+) (.*)-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
                $text -> direction value options reference port]} {
            set sides [regexp -all -inline -- {-m(?:in|ax)\M} $options]
            if {[llength $sides] && "-$side" ni $sides} continue
            if {[dict exists $budgets $port] && [dict get $budgets $port] != $value} {
                error "budgets: $port has two $side delays, [dict get $budgets $port] and $value"
            }
            dict set budgets $port $value
            dict set references $reference 1
        }
    }
    close $source
    if {[dict size $references] != 1} { error "budgets: the tile's delays name [dict size $references] reference pins" }

    set reference [get_pins [dict keys $references]]
    record $handle reference [get_full_name $reference] \
        [figure [get_property $reference arrival_min_rise]] [figure [get_property $reference arrival_max_rise]]
    set clock_port [get_ports clk]
    record $handle clock_port clk \
        [figure [get_property $clock_port arrival_min_rise]] [figure [get_property $clock_port arrival_max_rise]]

    # the reference that the stage wrote, for comparison
    if {[file exists $build/$stage.sdc]} {
        set final [open $build/$stage.sdc]
        if {[regexp {set_input_delay \S+ .*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $final] -> pin]} {
            record $handle final_reference $pin
        }
        close $final
    }

    # the latency that the views stage hands to the top, from which R counts
    set views $build/views/sad_tile_reference_$name.tcl
    if {![file exists $views]} { error "budgets: no $views" }
    set source [open $views]
    set found [regexp {^# (\S+)\nset tile_reference_latency (\S+)\n} [read $source] -> register latency]
    close $source
    if {!$found} { error "budgets: cannot read $views" }
    record $handle views_reference $views $register [figure $latency]

    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output}} continue
        set port_name [get_full_name $port]
        set budget none
        if {[dict exists $budgets $port_name]} { set budget [figure [dict get $budgets $port_name]] }
        record $handle port $port_name [get_property $port direction] $budget
    }
} else {
    set tiles [get_cells -filter "ref_name == sad_tile" *]
    if {![llength $tiles]} { error "budgets: no sad_tile instance in $level" }

    foreach tile [lsort [lmap cell $tiles { get_full_name $cell }]] {
        set clock_pin [get_pins $tile/clk]
        record $handle tile $tile \
            [figure [get_property $clock_pin arrival_min_rise]] [figure [get_property $clock_pin arrival_max_rise]]

        # Over both edges, the latest arrival and earliest setup required
        # time at SS, or the earliest arrival and latest hold required time
        # at FF. Setup required is arrival plus slack, which report_required
        # matched to 0.01 ps on every tile pin of release 1.4, and hold
        # required is arrival less slack.
        foreach pin [get_pins $tile/*] {
            set worst none
            set required none
            foreach edge {rise fall} {
                set arrival [figure [get_property $pin arrival_${side}_$edge]]
                set slack [figure [get_property $pin slack_${side}_$edge]]
                if {$arrival eq "none"} continue
                if {$worst eq "none" || ($late ? $arrival > $worst : $arrival < $worst)} { set worst $arrival }
                if {$slack eq "none"} continue
                set time [format %.3f [expr {$late ? $arrival + $slack : $arrival - $slack}]]
                if {$required eq "none" || ($late ? $time < $required : $time > $required)} { set required $time }
            }

            set loads 0
            set driver -
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
                    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
                set drivers [concat [get_pins -quiet -of_objects $net -filter "direction == output"] \
                    [get_ports -quiet -of_objects $net -filter "direction == input"]]
                if {[llength $drivers]} { set driver [get_full_name [lindex $drivers 0]] }
            }
            set pin_name [string range [get_full_name $pin] [string length $tile/] end]
            record $handle pin $tile $pin_name [get_property $pin direction] $worst $required $loads $driver
        }
    }
}
close $handle
file rename -force $results.part $results
puts "budgets: wrote $results"
