# Tile port budgets on the routed top at SS: the tile alone, or the top with its tiles as Liberty views (LEVEL)

set root [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set level $::env(LEVEL)
set out $::env(BUDGETS)
if {$level ni {sad_tile mitosis_hdr}} { error "budgets: LEVEL is $level, not sad_tile or mitosis_hdr" }
file mkdir $out

# cells and macro views at SS, read by the flow's own settings
set ::env(CORNER) SS
set ::env(BUILD_DIR) $root/$level
source flow/common.tcl
set results $out/${level}_ss.tsv
file delete -force $results
foreach file [list $build/8_final.odb $build/8_final.spef constraints/${level}_func.sdc] {
    if {![file exists $file]} { error "budgets: no $file" }
}

# The function SDC is read before the parasitics, as the final stage reads
# it, so that its mean-arrival reference is the register of the tile's
# 8_final.sdc. Scan_en stays at 0.
read_db $build/8_final.odb
set ::clock_tree_built 1
read_sdc constraints/${level}_func.sdc
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $build/8_final.spef

proc figure {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} { return none }
    format %.3f $value
}

proc record {handle args} { puts $handle [join $args \t] }

set handle [open $results.part w]
record $handle session $level SS
record $handle unit [sta::unit_scale_abbreviation time][sta::unit_suffix time]
record $handle database $build/8_final.odb
record $handle parasitics $build/8_final.spef
record $handle constraints constraints/${level}_func.sdc
foreach lib $macro_libs { record $handle liberty $lib }
record $handle period [figure [get_property [get_clocks clk] period]]

if {$level eq "sad_tile"} {
    # Budgets, uncertainty and reference register as the timer holds them,
    # read back from its own SDC.
    set written $out/sad_tile_func_ss.sdc
    write_sdc $written
    set budgets {}
    set references {}
    set source [open $written]
    foreach text [split [read $source] \n] {
        if {[regexp {^set_clock_uncertainty -setup (\S+) clk$} $text -> value]} {
            record $handle setup_uncertainty [figure $value]
        } elseif {[regexp {^set_(input|output)_delay (\S+) .* -max .*-reference_pin \[get_pins \{(.+)\}\] \[get_ports \{(.+)\}\]$} \
                $text -> direction value reference port]} {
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

    # the reference that the final stage wrote, for comparison
    set final [open $build/8_final.sdc]
    if {[regexp {set_input_delay \S+ .*-reference_pin \[get_pins \{([^\}]+)\}\]} [read $final] -> pin]} {
        record $handle final_reference $pin
    }
    close $final

    foreach port [get_ports *] {
        if {[get_property $port direction] ni {input output}} continue
        set name [get_full_name $port]
        set budget none
        if {[dict exists $budgets $name]} { set budget [figure [dict get $budgets $name]] }
        record $handle port $name [get_property $port direction] $budget
    }
} else {
    set tiles [get_cells -filter "ref_name == sad_tile" *]
    if {![llength $tiles]} { error "budgets: no sad_tile instance in $level" }

    foreach tile [lsort [lmap cell $tiles { get_full_name $cell }]] {
        set clock_pin [get_pins $tile/clk]
        record $handle tile $tile \
            [figure [get_property $clock_pin arrival_min_rise]] [figure [get_property $clock_pin arrival_max_rise]]

        # Latest arrival and earliest setup required time over both edges.
        # Required is arrival plus slack, which report_required matched to
        # 0.01 ps on every tile pin of release 1.4.
        foreach pin [get_pins $tile/*] {
            set latest none
            set required none
            foreach edge {rise fall} {
                set arrival [figure [get_property $pin arrival_max_$edge]]
                set slack [figure [get_property $pin slack_max_$edge]]
                if {$arrival eq "none"} continue
                if {$latest eq "none" || $arrival > $latest} { set latest $arrival }
                if {$slack eq "none"} continue
                set time [format %.3f [expr {$arrival + $slack}]]
                if {$required eq "none" || $time < $required} { set required $time }
            }

            set loads 0
            set net [get_nets -quiet -of_objects $pin]
            if {[llength $net]} {
                set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] + \
                    [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
            }
            set name [string range [get_full_name $pin] [string length $tile/] end]
            record $handle pin $tile $name [get_property $pin direction] $latest $required $loads
        }
    }
}
close $handle
file rename -force $results.part $results
puts "budgets: wrote $results"
