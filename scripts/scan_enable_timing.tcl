# scan_en on a level's final layout, one corner a session

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set out $::env(SCAN_ENABLE_OUT)
set sdc [expr {[info exists ::env(SCAN_ENABLE_SDC)] ? $::env(SCAN_ENABLE_SDC) : "constraints/${level}_shift.sdc"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set base $out/${level}_[string tolower $corner]
file mkdir $out
file delete $base.tsv $base.txt
foreach path [list $build/8_final.odb $build/8_final.spef $sdc] {
    if {![file exists $path]} { error "scan enable: no $path" }
}

# cells at one corner, and the macros' views that the level's settings name for it
set ::env(CORNER) $corner
source flow/$level.tcl
read_db $build/8_final.odb
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
}
foreach lib $macro_libs { read_liberty $lib }
suppress_message STA 1212
read_spef $build/8_final.spef

# shift mode, as the sign-off reads it: parasitics first, then the constraints
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
set port [get_ports scan_en]
set period [get_property [get_clocks clk] period]

# Each SRAM's clock gate takes scan_en through an inverter and an AND with
# the bank's enable. The inverter's input counts as the sink, and its slack
# runs on to the gate.
proc inverts_for_sram {inst} {
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach and [[$output getNet] getITerms] {
            if {![$and isInputSignal] || ![regexp {^AND2} [[[$and getInst] getMaster] getName]]} continue
            foreach gated [[$and getInst] getITerms] {
                if {![$gated isOutputSignal] || [$gated getNet] eq "NULL"} continue
                foreach load [[$gated getNet] getITerms] {
                    if {[regexp {^ICG} [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "ENA"} {
                        return 1
                    }
                }
            }
        }
    }
    return 0
}

# The network from the port. Repeaters are buffers and inverters, sinks the
# SE pins of scan flops and clock gates, the blocks' scan_en and the
# inverters ahead of the SRAMs' clock gates; any other load stops the check.
set block [ord::get_db_block]
set front [list [list [[$block findBTerm scan_en] getNet] 0]]
set repeaters [dict create]
set sinks {}
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^INV} $master] && [inverts_for_sram $inst]} {
                lappend sinks [list sram [$inst getName]/$pin $master $depth $net]
                continue
            }
            if {[regexp {^(BUF|HB|INV)} $master]} {
                dict set repeaters [$inst getName] $master
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [list [$output getNet] [expr {$depth + 1}]]
                    }
                }
                continue
            }
            if {[[$inst getMaster] isBlock] && $pin eq "scan_en"} {
                set kind block
            } elseif {[regexp {^SDFH} $master] && $pin eq "SE"} {
                set kind flop
            } elseif {[regexp {^ICG} $master] && $pin eq "SE"} {
                set kind gate
            } else {
                error "scan enable: [$inst getName]/$pin ($master) on [$net getName] is neither a repeater nor a sink"
            }
            lappend sinks [list $kind [$inst getName]/$pin $master $depth $net]
        }
    }
    set front $next
}
if {![llength $sinks]} { error "scan enable: scan_en reaches no sink in $level" }

# A sink's region is named by the tree buffer that drives it; a net driven
# by anything else has none.
proc region_of {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [[$iterm getInst] getName] }
    }
    regsub {(_(leaf|branch\d+)_\d+)?(_repeater_\d+)?$} $driver {} base
    if {![regexp {^scan_enable_(.+)$} $base -> region] || [regexp {^(root|port|trunk_\d+)(_repeater_\d+)?$} $region]} {
        return -
    }
    return $region
}

# A figure in ps, or an error where the timer has none
proc figure {object property} {
    set value [get_property $object $property]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        error "scan enable: no $property at [get_full_name $object] ($value)"
    }
    return $value
}

proc early {object} { tcl::mathfunc::min [figure $object arrival_min_rise] [figure $object arrival_min_fall] }
proc late {object} { tcl::mathfunc::max [figure $object arrival_max_rise] [figure $object arrival_max_fall] }

# per pin: delays from the port, slew, and the slack of a change at the pin
set port_early [early $port]
set port_late [late $port]
set rows {}
foreach sink $sinks {
    lassign $sink kind name master depth net
    set pin [get_pins $name]
    set slew [tcl::mathfunc::max [figure $pin slew_max_rise] [figure $pin slew_max_fall]]
    lappend rows [list $kind [get_full_name $pin] $master [region_of $net] $depth \
        [format %.2f [expr {[early $pin] - $port_early}]] [format %.2f [expr {[late $pin] - $port_late}]] \
        [format %.2f $slew] [format %.2f [figure $pin slack_max]] [format %.2f [figure $pin slack_min]]]
}

set out_file [open $base.tsv.new w]
puts $out_file "# level $level"
puts $out_file "# corner $corner"
puts $out_file "# unit ps, delays from the scan_en port, slack of a change of scan_en at the shift clock"
puts $out_file "# database $build/8_final.odb"
puts $out_file "# parasitics $build/8_final.spef"
puts $out_file "# constraints $sdc"
puts $out_file [join {kind pin cell region level early late slew setup hold} \t]
foreach row $rows { puts $out_file [join $row \t] }
close $out_file
file rename -force $base.tsv.new $base.tsv

# Summary by region and level. The delay that counts is the late one at SS,
# where a change must settle, and the early one at FF, where it must hold.
set column [expr {$corner eq "FF" ? 5 : 6}]
set groups [dict create]
foreach row $rows { dict lappend groups [list [lindex $row 3] [lindex $row 4]] $row }
proc stats {rows column} {
    set values [lmap row $rows { lindex $row $column }]
    list [llength $rows] [format %.1f [tcl::mathfunc::min {*}$values]] [format %.1f [tcl::mathfunc::max {*}$values]] \
        [format %.1f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] \
        [format %.1f [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 7 }]]]
}
proc worst {rows column} { lindex [lsort -real -index $column $rows] 0 }

set masters [dict create]
dict for {inst master} $repeaters { dict incr masters $master }
set buffers [llength [lmap master [dict values $repeaters] { expr {[string match INV* $master] ? [continue] : $master} }]]
set kinds [dict create]
foreach row $rows { dict incr kinds [lindex $row 0] }
set setup [worst $rows 8]
set hold [worst $rows 9]

set lines {}
lappend lines "scan_en of $level at $corner, [file tail $build/8_final.odb] with its SPEF, [file tail $sdc]"
lappend lines "repeaters [dict size $repeaters] ($buffers buffers, [expr {[dict size $repeaters] - $buffers}] inverters):\
    [join [lmap {master number} [lsort -stride 2 -index 0 $masters] { list $number $master }] {, }]"
lappend lines "sinks [llength $rows]: [join [lmap {kind number} $kinds { list $number $kind }] {, }]"
lassign [stats $rows $column] count low high mean slew
lappend lines "delay from the port ([expr {$corner eq "FF" ? "early" : "late"}]) $low to $high ps, mean $mean;\
    worst slew $slew ps"
lappend lines "setup slack of a change [lindex $setup 8] ps at [lindex $setup 1]"
lappend lines "hold slack of a change [lindex $hold 9] ps at [lindex $hold 1]"

# From the top's port to the last pin inside a tile: the top's delay to the
# tile's pin plus the tile's own latest, from the tile's session at SS.
if {[llength [lsearch -all -index 0 $rows block]] && $corner eq "SS"} {
    set tile_table $out/sad_tile_ss.tsv
    if {![file exists $tile_table]} { error "scan enable: no $tile_table for the delay inside the tiles" }
    set inside {}
    set in [open $tile_table]
    while {[gets $in line] >= 0} {
        if {[string match #* $line] || [string match kind* $line]} continue
        lappend inside [lindex [split $line \t] 6]
    }
    close $in
    set inside [tcl::mathfunc::max {*}$inside]
    set own [tcl::mathfunc::max {*}[lmap row $rows { expr {[lindex $row 0] eq "block" ? [continue] : [lindex $row 6]} }]]
    set tile [lindex [lsort -real -decreasing -index 6 [lsearch -all -inline -index 0 $rows block]] 0]
    set settled [expr {max($own, [lindex $tile 6] + $inside)}]
    lappend lines [format "settled at every sink %.1f ps after a change at the port, against the %.0f ps\
        period: own pins %.1f ps, %s %.1f ps and the tile's own latest %.1f ps" $settled $period $own \
        [lindex $tile 1] [lindex $tile 6] $inside]
}

lappend lines ""
lappend lines [join {region level pins min max mean worst_slew setup hold} \t]
foreach key [lsort -dictionary [dict keys $groups]] {
    set members [dict get $groups $key]
    lappend lines [join [list {*}$key {*}[stats $members $column] [lindex [worst $members 8] 8] \
        [lindex [worst $members 9] 9]] \t]
}
set out_file [open $base.txt w]
puts $out_file [join $lines \n]
close $out_file
puts [join $lines \n]

# The check: a change must meet setup at SS and hold at FF at every pin.
set failed {}
if {$corner ne "FF" && [lindex $setup 8] < 0} { lappend failed "setup [lindex $setup 8] ps at [lindex $setup 1]" }
if {$corner ne "SS" && [lindex $hold 9] < 0} { lappend failed "hold [lindex $hold 9] ps at [lindex $hold 1]" }
if {[llength $failed]} {
    puts "scan enable: FAIL at $corner, [join $failed {, }]"
    exit 1
}
puts "scan enable: $level $corner PASS, [llength $rows] pins"
