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

# Chains by location: flops sorted south to north are cut into equal
# stretches; in each, flops are grouped by clock source and walked in
# columns from east to west, up and down in turn. A lockup latch on the
# launching clock's low phase sits wherever the clock source changes, so a
# skew between gated and free branches cannot break shift. Every SDFH
# inverts (QN only), so a chain with an odd count ends on an inverter and
# shifts true data from port to port.
proc stitch_scan_chains {chain_count report} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set ports [free_scan_ports]
    if {$chain_count ne "auto" && [llength $ports] != $chain_count} {
        error "scan: [llength $ports] free scan ports, $chain_count chains wanted"
    }
    set chain_count [llength $ports]

    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        lassign [inst_center $inst] x y
        lappend flops [list $inst $x $y [clock_source [pin_net $inst CLK]]]
    }
    set flops [lsort -integer -index 2 [lsort -integer -index 1 -decreasing $flops]]
    set total [llength $flops]
    set column_width [expr {round(4.0 * $dbu)}]
    set out [open $report w]
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set size [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
        set members [lrange $flops $start [expr {$start + $size - 1}]]
        incr start $size

        set x_max [tcl::mathfunc::max {*}[lmap f $members { lindex $f 1 }]]
        set ordered {}
        foreach source [lsort -unique [lmap f $members { lindex $f 3 }]] {
            set keyed {}
            foreach f $members {
                if {[lindex $f 3] ne $source} continue
                set column [expr {($x_max - [lindex $f 1]) / $column_width}]
                set along [expr {$column % 2 ? -[lindex $f 2] : [lindex $f 2]}]
                lappend keyed [list $column $along {*}$f]
            }
            foreach f [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lappend ordered [lrange $f 2 end] }
        }

        lassign [lindex $ports $chain] in_name out_name
        set previous ""
        set net [port_net $in_name]
        set lockups 0
        puts $out "chain $chain $in_name $out_name flops [llength $ordered]"
        foreach f $ordered {
            lassign $f inst x y source
            if {$previous ne "" && [lindex $previous 3] ne $source} {
                set launch [lindex $previous 0]
                set latch [add_cell DLLx1_ASAP7_75t_L scan_lockup_${chain}_[incr lockups] \
                    {*}[[lindex $previous 0] getLocation]]
                set latched [new_net scan_lockup_${chain}_${lockups}_q]
                [$latch findITerm D] connect $net
                [$latch findITerm CLK] connect [pin_net $launch CLK]
                [$latch findITerm Q] connect $latched
                set net $latched
                puts $out "  lockup [$latch getName] [lindex $previous 3] -> $source"
            }
            [$inst findITerm SI] connect $net
            set net [pin_net $inst QN]
            if {$net eq ""} {
                set net [new_net [$inst getName]_scan]
                [$inst findITerm QN] connect $net
            }
            puts $out "  [$inst getName] $source"
            set previous $f
        }

        set port [port_net $out_name]
        strip_drivers $port
        set last [lindex $previous 0]
        set end_master [expr {[llength $ordered] % 2 ? "INVx2_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
        set end [add_cell $end_master scan_end_$chain {*}[$last getLocation]]
        [$end findITerm A] connect $net
        [$end findITerm Y] connect $port
        puts $out "  end $end_master"
        puts "scan: chain $chain $in_name -> $out_name, [llength $ordered] flops, $lockups lockups"
    }
    close $out
}

# The scan enable's net behind its port buffer, which the scan-enable tree
# drives from
proc scan_enable_net {} {
    set net [port_net scan_en]
    set loads [net_loads $net]
    if {[llength $loads] == 1} {
        set buffer [[lindex $loads 0] getInst]
        if {[string match BUF* [[$buffer getMaster] getName]]} {
            foreach iterm [$buffer getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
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
