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

# The flow's own rule for the logic of a clock enable: clock_enable_logic
# (flow/scan_enable.tcl, with net_loads from flow/scan.tcl) counts the clock
# gates' ENA pins that a cell's output reaches through combinational cells
# alone, and is 0 where the output reaches anything else. Synthesis maps
# clock_enable = enable & ~test_enable as it likes (an inverter and ANDs,
# NORs, AOIs, behind repair buffers or not), so no cell name counts here.
source flow/scan.tcl
source flow/scan_enable.tcl

# A cell of the network that is such logic: neither a macro nor a cell that
# the timer knows as sequential, and with clock gates' ENA pins at the end
# of all its outputs. Returns how many the flow's rule counts, or 0.
proc gating_logic {inst} {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} { return 0 }
    if {![dict exists $::sequential $master]} {
        set cell [sta::find_liberty_cell $master]
        if {$cell eq "NULL"} { error "scan enable: no timing view of $master" }
        dict set ::sequential $master [get_property $cell is_sequential]
    }
    if {[dict get $::sequential $master]} { return 0 }
    clock_enable_logic $inst
}
set sequential [dict create]

# The ENA pins that such logic reaches, by clock_enable_logic's own walk,
# once for each way there
proc enable_pins {inst} {
    set pins {}
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [net_loads [$output getNet]] {
            set load [$iterm getInst]
            if {[string match ICG* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "ENA"} {
                lappend pins $iterm
            } else {
                lappend pins {*}[enable_pins $load]
            }
        }
    }
    return $pins
}

# The network from the port. Repeaters are buffers and inverters, sinks the
# SE pins of scan flops and clock gates, the blocks' scan_en and the inputs
# of clock enable logic (kind sram), which the walk checks first, as the
# flow does, since that logic may begin with an inverter or a buffer; any
# other load stops the check.
set block [ord::get_db_block]
set front [list [list [[$block findBTerm scan_en] getNet] 0]]
set repeaters [dict create]
set sinks {}
set gating [dict create]
while {[llength $front]} {
    set next {}
    foreach entry $front {
        lassign $entry net depth
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set count [gating_logic $inst]
            if {$count > 0} {
                set pins [enable_pins $inst]
                if {[llength $pins] != $count} {
                    error "scan enable: [$inst getName] reaches [llength $pins] ENA pins here and $count by the flow's\
                        clock_enable_logic"
                }
                dict set gating [$inst getName]/$pin [lsort -unique $pins]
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

# The SRAMs: the level's macros that take no scan_en. In shift mode each must
# stay idle, so its clock comes through a clock gate (through buffers or
# not) whose ENA the clock enable logic on scan_en reaches.
proc clock_gate_of {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        for {set step 0} {$step < 16} {incr step} {
            set driver [net_driver $net]
            if {$driver eq ""} break
            set cell [$driver getInst]
            set master [[$cell getMaster] getName]
            if {[string match ICG* $master]} { return $cell }
            if {![regexp {^(BUF|HB|INV)} $master]} break
            set net ""
            foreach input [$cell getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} { set net [$input getNet] }
            }
            if {$net eq ""} break
        }
    }
    return ""
}
set reached [dict create]
dict for {name pins} $gating {
    foreach pin $pins { dict set reached [[$pin getInst] getName] 1 }
}
set srams {}
set unreached {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [$inst findITerm scan_en] ne "NULL"} continue
    set gate [clock_gate_of $inst]
    set sram [string map {\\ ""} [$inst getName]]
    lappend srams $sram
    if {$gate eq ""} {
        lappend unreached "$sram (its clock passes no clock gate)"
    } elseif {![dict exists $reached [$gate getName]]} {
        lappend unreached "[string map {\\ ""} [$gate getName]]/ENA (clock gate of $sram)"
    }
}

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
        [format %.2f $slew] [format %.2f [figure $pin slack_max]] [format %.2f [figure $pin slack_min]] -]
}

# The change on through the clock enable logic: from the port through each
# of its inputs to every clock gate's ENA that the input reaches, the worst
# path late (setup) and early (hold) in shift mode. A row for each ENA pin
# and input, of kind ena, with the input's region and level, the delay along
# the path from the port and the gate's slack; the input in the last column.
proc enable_path {through ena delay} {
    set ends [find_timing_paths -from [get_ports scan_en] -through $through -to $ena -path_delay $delay]
    if {![llength $ends]} {
        error "scan enable: no timed path ($delay) from scan_en through [get_full_name $through] to [get_full_name $ena]"
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "scan enable: no $delay slack from scan_en through [get_full_name $through] to [get_full_name $ena] ($slack)"
    }
    set points [get_property $end points]
    list [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}] $slack
}
set enables {}
dict for {name pins} $gating {
    lassign [lsearch -exact -inline -index 1 $sinks $name] kind name master depth net
    set through [get_pins $name]
    foreach iterm $pins {
        set ena [sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
        lassign [enable_path $through $ena max] late setup
        lassign [enable_path $through $ena min] early hold
        set slew [tcl::mathfunc::max [figure $ena slew_max_rise] [figure $ena slew_max_fall]]
        lappend enables [list ena [get_full_name $ena] [[[$iterm getInst] getMaster] getName] [region_of $net] $depth \
            [format %.2f $early] [format %.2f $late] [format %.2f $slew] [format %.2f $setup] [format %.2f $hold] \
            [get_full_name $through]]
    }
}

set out_file [open $base.tsv.new w]
puts $out_file "# level $level"
puts $out_file "# corner $corner"
puts $out_file "# unit ps, delays from the scan_en port, slack of a change of scan_en at the shift clock"
puts $out_file "# database $build/8_final.odb"
puts $out_file "# parasitics $build/8_final.spef"
puts $out_file "# constraints $sdc"
puts $out_file "# kind ena: a clock gate's ENA behind the clock enable logic, with the region and level of the logic's"
puts $out_file "# input (the sram row named in through), the delay along the worst path and the gate's slack"
puts $out_file [join {kind pin cell region level early late slew setup hold through} \t]
foreach row [concat $rows $enables] { puts $out_file [join $row \t] }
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

# the clock gates behind the clock enable logic, and the SRAMs' among them
set gates [lsort -unique [lmap row $enables { lindex $row 1 }]]
if {[dict size $gating] || [llength $srams]} {
    lappend lines "clock enable logic on scan_en: [dict size $gating] input(s) reaching [llength $gates] clock gates'\
        ENA; [expr {[llength $srams] - [llength $unreached]}] of [llength $srams] SRAM clock gates reached"
} else {
    lappend lines "clock enable logic on scan_en: none, and no SRAM macros"
}
if {[llength $enables]} {
    lassign [stats $enables $column] count low high mean slew
    set ena_setup [worst $enables 8]
    set ena_hold [worst $enables 9]
    lappend lines "clock gates' ENA through that logic: delay from the port\
        ([expr {$corner eq "FF" ? "early" : "late"}]) $low to $high ps, worst slew $slew ps;\
        setup slack [lindex $ena_setup 8] ps at [lindex $ena_setup 1], hold slack [lindex $ena_hold 9] ps at\
        [lindex $ena_hold 1]"
}
foreach miss $unreached { lappend lines "not reached from scan_en through clock enable logic: $miss" }

# From the top's port to the last pin inside a tile: the top's delay to the
# tile's pin plus the tile's own latest, from the tile's session at SS.
if {[llength [lsearch -all -index 0 $rows block]] && $corner eq "SS"} {
    set tile_table $out/sad_tile_ss.tsv
    if {![file exists $tile_table]} { error "scan enable: no $tile_table for the delay inside the tiles" }
    set inside {}
    set in [open $tile_table]
    while {[gets $in line] >= 0} {
        if {[string match #* $line] || [string match kind* $line] || [string match ena\t* $line]} continue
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
if {[dict size $gating]} {
    lappend lines ""
    lappend lines [join {clock_enable_input cell region level gates min max mean worst_slew setup hold} \t]
    foreach sink $sinks {
        lassign $sink kind name master depth net
        if {$kind ne "sram"} continue
        set members [lsearch -exact -all -inline -index 10 $enables [get_full_name [get_pins $name]]]
        lappend lines [join [list [get_full_name [get_pins $name]] $master [region_of $net] $depth \
            {*}[stats $members $column] [lindex [worst $members 8] 8] [lindex [worst $members 9] 9]] \t]
    }
}
set out_file [open $base.txt w]
puts $out_file [join $lines \n]
close $out_file
puts [join $lines \n]

# The check: a change must meet setup at SS and hold at FF at every pin and
# at every clock gate's ENA behind the clock enable logic, and that logic
# must reach the clock gate of every SRAM.
set failed {}
if {$corner ne "FF" && [lindex $setup 8] < 0} { lappend failed "setup [lindex $setup 8] ps at [lindex $setup 1]" }
if {$corner ne "SS" && [lindex $hold 9] < 0} { lappend failed "hold [lindex $hold 9] ps at [lindex $hold 1]" }
if {[llength $enables]} {
    if {$corner ne "FF" && [lindex $ena_setup 8] < 0} {
        lappend failed "setup [lindex $ena_setup 8] ps at [lindex $ena_setup 1] through [lindex $ena_setup 10]"
    }
    if {$corner ne "SS" && [lindex $ena_hold 9] < 0} {
        lappend failed "hold [lindex $ena_hold 9] ps at [lindex $ena_hold 1] through [lindex $ena_hold 10]"
    }
}
if {[llength $unreached]} {
    lappend failed "[llength $unreached] of [llength $srams] SRAM clock gates' ENA not reached from scan_en through\
        clock enable logic ([join [lrange $unreached 0 2] {, }][expr {[llength $unreached] > 3 ? ", ..." : ""}])"
}
if {[llength $failed]} {
    puts "scan enable: FAIL at $corner, [join $failed {, }]"
    exit 1
}
puts "scan enable: $level $corner PASS, [llength $rows] pins, [llength $enables] clock gates' ENA through clock\
    enable logic"
