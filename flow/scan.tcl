# Scan: flops swapped for their scan twins after the floorplan, chains
# stitched by location after the first global placement

proc net_driver {net} {
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { return $iterm } }
    return ""
}

proc net_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { lappend loads $iterm } }
    return $loads
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    expr {$net eq "NULL" ? "" : $net}
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { error "no port $name" }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set base $name
    set n 0
    while {[$block findNet $name] ne "NULL"} { set name ${base}_[incr n] }
    odb::dbNet_create $block $name
}

# DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage; both have QN only.
# The instance keeps its name, so that registers still pair with the RTL.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
        set name [$inst getName]
        set nets [dict create]
        foreach pin {D CLK QN} { dict set nets $pin [pin_net $inst $pin] }
        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block $master $name]
        dict for {pin net} $nets { if {$net ne ""} { [$scan findITerm $pin] connect $net } }
        [$scan findITerm SE] connect $scan_enable
        incr count
    }
    puts "scan: $count flops swapped for SDFH"
    return $count
}

# The clock that reaches a pin, traced back through buffers to a clock
# gate or a port
proc clock_source {net} {
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} { return [$net getName] }
        set inst [$driver getInst]
        if {![regexp {^(BUF|HB|CKBUF)} [[$inst getMaster] getName]]} { return [$inst getName] }
        set net [pin_net $inst A]
        if {$net eq ""} { return [$inst getName] }
    }
}

# Removes the tie cell and buffers that hold an unstitched scan output
proc strip_drivers {net} {
    set driver [net_driver $net]
    if {$driver eq ""} return
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|INV|HB)} $master]} {
        error "scan output [$net getName] is driven by $master [$inst getName], not a tie"
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
        if {![llength [net_loads $input]] && ![llength [$input getBTerms]]} {
            strip_drivers $input
            odb::dbNet_destroy $input
        }
    }
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc add_cell {master name x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# Scan inputs that nothing reads yet, with their scan outputs, in bit order
proc free_scan_ports {} {
    set pairs {}
    foreach bterm [lsort -dictionary [lmap b [[ord::get_db_block] getBTerms] { $b getName }]] {
        if {![regexp {^scan_in(\[\d+\])?$} $bterm -> index]} continue
        set net [[[ord::get_db_block] findBTerm $bterm] getNet]
        if {$net ne "NULL" && [llength [net_loads $net]]} continue
        lappend pairs [list $bterm scan_out$index]
    }
    return $pairs
}

# Scan inputs that run straight into a block's chain: {port instance pin}
proc block_scan_ports {} {
    set found {}
    foreach bterm [lsort -dictionary [lmap b [[ord::get_db_block] getBTerms] { $b getName }]] {
        if {![regexp {^scan_in\[\d+\]$} $bterm]} continue
        set net [[[ord::get_db_block] findBTerm $bterm] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [net_loads $net] {
            if {[[[$iterm getInst] getMaster] isBlock] && [string match scan_in* [[$iterm getMTerm] getName]]} {
                lappend found [list $bterm [$iterm getInst] [[$iterm getMTerm] getName]]
            }
        }
    }
    return $found
}

proc block_output {pin} { string map {scan_in scan_out} $pin }

# Flops of a block's chain, from the block's own scan report
proc block_chain_flops {report} {
    set flops {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^chain \d+ (scan_in\[\d+\]) \S+ flops (\d+)} $line -> pin count]} { dict set flops $pin $count }
    }
    close $in
    return $flops
}

proc iterm_center {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops south to north with each clock source's flops kept together, by
# the mean height of their source, so that cutting the list into stretches
# splits few sources
proc by_source_height {flops} {
    set sums [dict create]
    foreach f $flops {
        dict lappend sums [lindex $f 3] [lindex $f 2]
    }
    set keyed {}
    foreach f $flops {
        set heights [dict get $sums [lindex $f 3]]
        lappend keyed [list [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}] [lindex $f 3] [lindex $f 2] $f]
    }
    lmap k [lsort -real -index 0 [lsort -index 1 [lsort -integer -index 2 $keyed]]] { lindex $k 3 }
}

# Walk order of a chain: flops grouped by clock source, the groups farthest
# from the chain's end first, and each group walked in 4 um columns,
# up and down in turn, from the far side towards the end.
proc chain_order {members end_x end_y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set column_width [expr {round(4.0 * $dbu)}]
    set groups {}
    foreach f $members { dict lappend groups [lindex $f 3] $f }
    set keyed_groups {}
    dict for {source flops} $groups {
        set distance 0.0
        foreach f $flops { set distance [expr {$distance + abs([lindex $f 1] - $end_x) + abs([lindex $f 2] - $end_y)}] }
        lappend keyed_groups [list [expr {$distance / [llength $flops]}] $source $flops]
    }
    set ordered {}
    foreach group [lsort -real -decreasing -index 0 [lsort -index 1 $keyed_groups]] {
        set keyed {}
        foreach f [lindex $group 2] {
            set column [expr {abs([lindex $f 1] - $end_x) / $column_width}]
            set along [expr {$column % 2 ? -[lindex $f 2] : [lindex $f 2]}]
            lappend keyed [list $column $along {*}$f]
        }
        foreach f [lsort -integer -decreasing -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lrange $f 2 end] }
    }
    return $ordered
}

# Chains by location, balanced over every scan port. Where a scan input
# runs into a block's chain, a segment of our own flops nearest the block's
# scan output follows that chain, sized so that block chain and segment
# together come to the common length; the flops left over fill the free
# ports' chains, cut south to north into equal stretches. Every SDFH
# inverts (QN only), so a chain with an odd count of our flops ends on an
# inverter and each chain shifts true data from port to port. Lockup
# latches come after the clock tree, where a link's hold needs one.
proc stitch_scan_chains {chain_count report {block_report ""}} {
    set block [ord::get_db_block]
    set free [free_scan_ports]
    set into_blocks [block_scan_ports]
    if {$chain_count ne "auto" && [llength $free] + [llength $into_blocks] != $chain_count} {
        error "scan: [expr {[llength $free] + [llength $into_blocks]}] scan ports, $chain_count chains wanted"
    }

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [inst_center $inst] x y
        lappend flops [list $inst $x $y [clock_source [pin_net $inst CLK]]]
    }
    set total [llength $flops]

    # common length
    set block_flops 0
    set segments {}
    if {[llength $into_blocks]} {
        set counts [block_chain_flops $block_report]
        foreach entry $into_blocks {
            lassign $entry port inst pin
            if {![dict exists $counts $pin]} { error "scan: $block_report has no chain on $pin" }
            incr block_flops [dict get $counts $pin]
        }
    }
    set chains [expr {[llength $free] + [llength $into_blocks]}]
    set length [expr {($total + $block_flops + $chains - 1) / $chains}]

    # segments ahead of the blocks' chains, filled nearest first
    set capacity {}
    set targets {}
    foreach entry $into_blocks {
        lassign $entry port inst pin
        set size [expr {$length - [dict get $counts $pin]}]
        if {$size < 0} { error "scan: the chain on [$inst getName]/$pin is longer than $length" }
        set key [$inst getName]
        dict incr capacity $key $size
        if {![dict exists $targets $key]} { dict set targets $key [iterm_center [$inst findITerm [block_output $pin]]] }
    }
    set pairs {}
    set index 0
    foreach f $flops {
        lassign $f inst x y
        dict for {key at} $targets {
            lassign $at tx ty
            lappend pairs [list [expr {abs($x - $tx) + abs($y - $ty)}] $index $key]
        }
        incr index
    }
    set taken [dict create]
    set near [dict create]
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance index key
        if {[dict exists $taken $index] || [dict get $capacity $key] == 0} continue
        dict set taken $index 1
        dict incr capacity $key -1
        dict lappend near $key [lindex $flops $index]
    }
    set rest {}
    for {set index 0} {$index < $total} {incr index} {
        if {![dict exists $taken $index]} { lappend rest [lindex $flops $index] }
    }

    set plans {}
    foreach key [dict keys $targets] {
        set entries [lsearch -all -inline -index 1 [lmap e $into_blocks { list [lindex $e 0] [[lindex $e 1] getName] [lindex $e 2] [lindex $e 1] }] $key]
        set members [expr {[dict exists $near $key] ? [by_source_height [dict get $near $key]] : {}}]
        set ends {}
        foreach e $entries {
            lassign $e port name pin inst
            lappend ends [list [lindex [iterm_center [$inst findITerm [block_output $pin]]] 1] $port $inst $pin]
        }
        set start 0
        foreach e [lsort -integer -index 0 $ends] {
            lassign $e end_y port inst pin
            set size [expr {$length - [dict get $counts $pin]}]
            lassign [iterm_center [$inst findITerm [block_output $pin]]] end_x
            set part [lrange $members $start [expr {$start + $size - 1}]]
            incr start $size
            regexp {\[(\d+)\]} $port -> bit
            lappend plans [list $port scan_out\[$bit\] $inst $pin [lreverse [chain_order $part $end_x $end_y]]]
        }
    }

    set rest [by_source_height [lsort -integer -index 1 -decreasing $rest]]
    set start 0
    set left [llength $rest]
    set free_count [llength $free]
    set index 0
    foreach ports $free {
        set size [expr {$left / $free_count + ([incr index] <= $left % $free_count)}]
        set part [lrange $rest $start [expr {$start + $size - 1}]]
        incr start $size
        set x_min [tcl::mathfunc::min {*}[lmap f $part { lindex $f 1 }]]
        set y_mid [lindex [lindex $part [expr {[llength $part] / 2}]] 2]
        lappend plans [list {*}$ports "" "" [chain_order $part $x_min $y_mid]]
    }

    # stitching
    set out [open $report w]
    set number 0
    foreach plan [lsort -dictionary -index 0 $plans] {
        lassign $plan in_name out_name inst pin ordered
        set crossings 0
        for {set i 1} {$i < [llength $ordered]} {incr i} {
            if {[lindex $ordered $i 3] ne [lindex $ordered [expr {$i - 1}] 3]} { incr crossings }
        }
        puts $out "chain $number $in_name $out_name flops [llength $ordered] crossings $crossings"

        # A chain into a block leaves the port on the block's scan input, as
        # the RTL connects it, and our segment follows the block's chain
        # on to the scan output.
        if {$inst ne ""} {
            set net [[$inst findITerm [block_output $pin]] getNet]
            [$block findBTerm $out_name] disconnect
            $net rename [$inst getName]_[string map {[ _ ] ""} [block_output $pin]]
            puts $out "  block [$inst getName] $pin"
        } else {
            set net [port_net $in_name]
        }
        set previous ""
        foreach f $ordered {
            lassign $f flop x y source
            [$flop findITerm SI] connect $net
            set net [pin_net $flop QN]
            if {$net eq ""} {
                set net [new_net [$flop getName]_scan]
                [$flop findITerm QN] connect $net
            }
            puts $out "  [$flop getName] $source"
            set previous $flop
        }

        set port [port_net $out_name]
        if {$inst eq ""} { strip_drivers $port }
        set odd [expr {[llength $ordered] % 2}]
        set end_master [expr {$odd ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        set end [add_cell $end_master scan_end_$number {*}[$previous getLocation]]
        [$end findITerm A] connect $net
        [$end findITerm Y] connect $port
        puts $out "  end $end_master"
        if {$inst ne ""} {
            puts "scan: chain $number $in_name -> [$inst getName]/$pin, then [llength $ordered] flops -> $out_name"
        } else {
            puts "scan: chain $number $in_name -> $out_name, [llength $ordered] flops"
        }
        incr number
    }
    close $out
}

# Links of the stitched chains, from the scan report: {chain launch
# capture}, where launch is a flop or {instance pin} of a block that the
# chain leaves
proc scan_links {report} {
    set block [ord::get_db_block]
    set links {}
    set in [open $report]
    while {[gets $in line] >= 0} {
        if {[regexp {^chain (\d+) } $line -> chain]} {
            set previous ""
        } elseif {[regexp {^  block (\S+) (\S+)$} $line -> name pin]} {
            set previous [list [$block findInst $name] [block_output $pin]]
        } elseif {[regexp {^  (\S+) \S+$} $line -> name] && $name ni {end lockup block}} {
            set flop [$block findInst $name]
            if {$flop eq "NULL"} { error "scan: $report names $name, which the layout lacks" }
            if {$previous ne ""} { lappend links [list $chain $previous $flop] }
            set previous $flop
        }
    }
    close $in
    return $links
}

proc sta_pin {inst pin} {
    get_pins [string map {\\ \\\\ [ \\[ ] \\] * \\* ? \\?} [string map {\\ ""} [$inst getName]]]/$pin
}

# Lockup latches after the clock tree, on the launching clock's low phase,
# only where a link's hold check fails: where the capturing clock comes
# later than the launching one by more than the link's margin, or where a
# chain leaves a block's chain and its hold against the block's timing view
# fails, in which case the latch takes the block's clock. Hold binds at FF,
# the fastest corner loaded. A link that fails with the capturing clock no
# later is a short path, which hold repair mends with delay.
proc place_lockup_latches {stitched report lockups} {
    set block [ord::get_db_block]
    set found {}
    set short 0
    set links 0
    foreach link [scan_links $stitched] {
        lassign $link chain launch capture
        incr links
        set slack [get_property [sta_pin $capture SI] slack_min]
        if {$slack >= 0} continue
        if {[llength $launch] == 2} {
            lappend found [list $chain $launch [$capture findITerm SI] "out of block" $slack ""]
            continue
        }
        set skew [expr {[get_property [sta_pin $capture CLK] arrival_min_rise] - [get_property [sta_pin $launch CLK] arrival_min_rise]}]
        if {$skew > 0} {
            lappend found [list $chain $launch [$capture findITerm SI] "skew" $slack $skew]
        } else {
            incr short
        }
    }

    set out [open $lockups w]
    set counts [dict create "out of block" 0 skew 0]
    set added [dict create]
    foreach entry $found {
        lassign $entry chain launch target reason slack skew
        set net [$target getNet]
        set driver [net_driver $net]
        if {[llength $launch] == 2} {
            # the block's own clock port stands for its last flop's clock
            set clock [pin_net [lindex $launch 0] clk]
            set at [[$target getInst] getLocation]
            set after [[lindex $launch 0] getName]
        } else {
            set clock [pin_net $launch CLK]
            set at [expr {$driver ne "" ? [[$driver getInst] getLocation] : [$launch getLocation]}]
            set after [$launch getName]
        }
        dict incr added $chain
        set name scan_lockup_${chain}_[dict get $added $chain]
        set latch [add_cell DLLx1_ASAP7_75t_L $name {*}$at]
        $target disconnect
        [$latch findITerm D] connect $net
        [$latch findITerm CLK] connect $clock
        set latched [new_net ${name}_q]
        [$latch findITerm Q] connect $latched
        $target connect $latched
        dict incr counts $reason
        puts $out [format "%s chain %d after %s, %s, hold slack %.1f ps%s" $name $chain $after $reason $slack \
            [expr {$skew eq "" ? "" : [format ", capture clock %.1f ps later" $skew]}]]
        dict lappend ::lockup_after "$chain $after" "  lockup $name $reason"
    }
    dict for {reason count} $counts { puts $out "lockups $reason $count" }
    puts $out "links $links, of which $short fail hold with the capturing clock no later (left to hold repair)"
    close $out
    dict for {reason count} $counts { puts "scan: $count lockup latches, $reason" }

    # the chain report with the latches in place
    set lines {}
    set in [open $stitched]
    while {[gets $in line] >= 0} {
        lappend lines $line
        regexp {^chain (\d+) } $line -> chain
        if {([regexp {^  block (\S+) \S+$} $line -> name] || [regexp {^  (\S+) \S+$} $line -> name])
            && [dict exists $::lockup_after "$chain $name"]} {
            lappend lines {*}[dict get $::lockup_after "$chain $name"]
        }
    }
    close $in
    set out [open $report w]
    puts $out [join $lines \n]
    close $out
}
set ::lockup_after [dict create]

# The scan enable's net behind its port buffer and any repeaters that
# repair put ahead of it, which the scan-enable tree drives from
proc scan_enable_net {} {
    set net [port_net scan_en]
    while {[llength [set loads [net_loads $net]]] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {![regexp {^(BUF|INV)} [[$buffer getMaster] getName]]} break
        set next ""
        foreach iterm [$buffer getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set next [$iterm getNet] }
        }
        if {$next eq ""} break
        set net $next
    }
    return $net
}

# Repair leaves the scan enable's net alone until its tree is built
proc hold_scan_enable_net {} {
    set net [scan_enable_net]
    $net setDoNotTouch 1
    puts "scan: [$net getName] held for the scan-enable tree, [llength [net_loads $net]] loads"
}

if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) eq "scan"} {
    source flow/common.tcl
    open_stage 2_floorplan
    swap_scan_flops
    save_stage 3_scan
}
