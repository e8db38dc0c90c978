# The scan enable's buffer tree, built on the global placement

# Every sink of the scan enable is a scan flop's SE, a clock gate's SE, a
# hardened block's scan_en or an input of the logic that gates an SRAM's
# clock enable, as {x y capacitance iterm}.
proc scan_enable_sinks {iterms} {
    set sinks {}
    foreach iterm $iterms {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            set box [$iterm getBBox]
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
        } elseif {[regexp {^ICG} [$master getName]]} {
            lassign [gate_center $inst] x y
        } else {
            lassign [inst_center $inst] x y
        }
        lappend sinks [list $x $y [input_capacitance $iterm] $iterm]
    }
    return $sinks
}

# Logic of a clock enable: the cells that an output reaches, through
# combinational cells alone, end in clock gates' ENA pins and nowhere else.
# In shift mode this logic holds the SRAMs' clock gates closed.
proc clock_enable_logic {inst {depth 0}} {
    if {$depth > 24} { return 0 }
    set reached 0
    foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach iterm [net_loads [$output getNet]] {
            set load [$iterm getInst]
            set master [[$load getMaster] getName]
            if {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "ENA"} {
                incr reached
            } elseif {[[$load getMaster] isBlock] || [regexp {^(SDF|DFF|DLL|DHL|ICG)} $master]} {
                return 0
            } else {
                set below [clock_enable_logic $load [expr {$depth + 1}]]
                if {!$below} { return 0 }
                incr reached $below
            }
        }
    }
    return $reached
}

# The network as the earlier stages left it: repair may have buffered the
# port's own net too. The buffer on the port stays as the port buffer, every
# other repeater goes, and the sinks come off their nets. Returns the port
# buffer and the sinks' iterms; an inverted sink or a load that is neither
# a repeater nor a sink stops the stage. An inverter whose loads are clock
# enable logic belongs to that logic, and its input is a sink.
proc clear_scan_enable_network {} {
    set port_net [port_net scan_en]
    set loads [net_loads $port_net]
    set port_buffer [expr {[llength $loads] == 1 ? [[lindex $loads 0] getInst] : ""}]
    if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
        error "scan enable: the port drives no single buffer"
    }
    set sinks {}
    set repeaters {}
    set nets {}
    set front [list [list [[$port_buffer findITerm Y] getNet] 0]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry net inverted
            lappend nets $net
            foreach iterm [net_loads $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                set gating [expr {![[$inst getMaster] isBlock] && [clock_enable_logic $inst] > 0}]
                if {!$gating && [regexp {^(BUF|HB|INV)} $master]} {
                    lappend repeaters $inst
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next [list $output [expr {$inverted ^ [string match INV* $master]}]] }
                    continue
                }
                if {!$gating && !(([[$inst getMaster] isBlock] && $pin eq "scan_en") || ([regexp {^(SDFH|ICG)} $master] && $pin eq "SE"))} {
                    error "scan enable: [$inst getName]/$pin ($master) on [$net getName] is no scan enable sink"
                }
                if {$inverted} { error "scan enable: [$inst getName]/$pin sees scan_en inverted" }
                if {$gating} {
                    lappend ::scan_enable_gating [list [$inst getName] $master $pin]
                }
                lappend sinks $iterm
            }
        }
        set front $next
    }
    foreach net $nets { $net setDoNotTouch 0 }
    foreach iterm $sinks { $iterm disconnect }
    foreach inst $repeaters { odb::dbInst_destroy $inst }
    foreach net [lrange $nets 1 end] { odb::dbNet_destroy $net }
    puts "scan enable: [llength $repeaters] repeaters taken out, [llength $sinks] sinks"
    list $port_buffer $sinks [llength $repeaters]
}

# The clock tree builder moves a clock gate to the middle of the registers
# that it gates, so its test enable is wired to that place. A gate that
# feeds a macro stays where it is.
proc gate_center {inst} {
    set net [[$inst findITerm GCLK] getNet]
    set points {}
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[[[$iterm getInst] getMaster] isBlock]} { return [inst_center $inst] }
            lappend points [inst_center [$iterm getInst]]
        }
    }
    if {![llength $points]} { return [inst_center $inst] }
    list [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double([llength $points]))}] \
        [expr {round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double([llength $points]))}]
}

proc input_capacitance {iterm} {
    set master [[[$iterm getInst] getMaster] getName]
    set cell [sta::find_liberty_cell $master]
    if {$cell eq "NULL"} { error "scan enable: no timing view of $master" }
    get_property [$cell find_liberty_port [[$iterm getMTerm] getName]] capacitance
}

# Region of a sink: a block's pin has one of its own, every other sink falls
# in the grid cell of the area nearest it
proc scan_enable_region {sink} {
    lassign $sink x y cap iterm
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} { return [$inst getName] }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    lassign $::scan_enable_area x0 y0 x1 y1
    lassign $::scan_enable_regions columns rows
    set column [expr {int(($x / double($dbu) - $x0) / ($x1 - $x0) * $columns)}]
    set row [expr {int(($y / double($dbu) - $y0) / ($y1 - $y0) * $rows)}]
    set column [expr {min(max($column, 0), $columns - 1)}]
    set row [expr {min(max($row, 0), $rows - 1)}]
    return ${::scan_enable_region_name}_${column}_$row
}

proc nodes_box {nodes} {
    set xs [lmap node $nodes { lindex $node 0 }]
    set ys [lmap node $nodes { lindex $node 1 }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc nodes_span {nodes} {
    lassign [nodes_box $nodes] x0 y0 x1 y1
    expr {double($x1 - $x0 + $y1 - $y0) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Clusters of at most fanout nodes within span um (width plus height), by
# cutting at the median across the longer side
proc scan_enable_clusters {nodes fanout span} {
    if {[llength $nodes] <= $fanout && [nodes_span $nodes] <= $span} { return [list $nodes] }
    if {[llength $nodes] == 1} { return [list $nodes] }
    lassign [nodes_box $nodes] x0 y0 x1 y1
    set axis [expr {$x1 - $x0 >= $y1 - $y0 ? 0 : 1}]
    set sorted [lsort -integer -index $axis $nodes]
    set half [expr {[llength $sorted] / 2}]
    concat [scan_enable_clusters [lrange $sorted 0 $half-1] $fanout $span] \
        [scan_enable_clusters [lrange $sorted $half end] $fanout $span]
}

# Estimated load in fF of a net from a driver at x y: pin capacitance and a
# Steiner length taken as the half perimeter plus sqrt(pins x area)
proc scan_enable_load {x y nodes} {
    set dbu [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
    lassign [nodes_box [concat $nodes [list [list $x $y]]]] x0 y0 x1 y1
    set width [expr {($x1 - $x0) / $dbu}]
    set height [expr {($y1 - $y0) / $dbu}]
    set length [expr {$width + $height + sqrt([llength $nodes] * $width * $height)}]
    set pins [tcl::mathop::+ {*}[lmap node $nodes { lindex $node 2 }]]
    expr {$pins + $length * 1e9 * [rsz::wire_signal_capacitance [sta::cmd_scene]]}
}

proc scan_enable_master {load} {
    foreach {master limit} $::scan_enable_buffers {
        if {$load <= $limit} { return $master }
    }
    return $master
}

# A point for a new cell at x y, moved off any macro to the nearest side
# that lies inside the core, and scan_enable_macro_clearance um clear of the
# macro's edge, where the wires to the macro's pins come in
proc free_point {x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set clear [expr {round($::scan_enable_macro_clearance * [$block getDbUnitsPerMicron])}]
    set x [expr {min(max($x, [$core xMin]), [$core xMax])}]
    set y [expr {min(max($y, [$core yMin]), [$core yMax])}]
    foreach inst $::scan_enable_macros {
        set box [$inst getBBox]
        if {$x <= [$box xMin] - $clear || $x >= [$box xMax] + $clear || $y <= [$box yMin] - $clear \
            || $y >= [$box yMax] + $clear} continue
        set moves {}
        foreach {distance mx my} [list \
                [expr {$x - [$box xMin]}] [expr {[$box xMin] - $clear}] $y \
                [expr {[$box xMax] - $x}] [expr {[$box xMax] + $clear}] $y \
                [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $clear}] \
                [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $clear}]] {
            if {$mx > [$core xMin] && $mx < [$core xMax] && $my > [$core yMin] && $my < [$core yMax]} {
                lappend moves [list $distance $mx $my]
            }
        }
        lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    }
    list $x $y
}

# One buffer of the tree at its loads' centroid driving the nodes, which
# become its loads; returns the buffer as a node
proc scan_enable_buffer {name nodes} {
    set x [expr {round([tcl::mathop::+ {*}[lmap node $nodes { lindex $node 0 }]] / double([llength $nodes]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap node $nodes { lindex $node 1 }]] / double([llength $nodes]))}]
    set at [free_point $x $y]
    set index 0
    set loads [lmap node $nodes { scan_enable_reach $name $at $node index }]
    scan_enable_cell $name $at $loads
}

# A node farther than scan_enable_max_wire um from a driver at the point is
# reached through repeaters spaced evenly on the way; returns the node that
# the driver drives.
proc scan_enable_reach {name at node counter} {
    upvar $counter index
    lassign $at x y
    lassign $node nx ny
    set reach [expr {$::scan_enable_max_wire * [[ord::get_db_block] getDbUnitsPerMicron]}]
    set steps [expr {int(ceil((abs($nx - $x) + abs($ny - $y)) / double($reach)))}]
    for {set step [expr {$steps - 1}]} {$step > 0} {incr step -1} {
        set point [free_point [expr {round($x + ($nx - $x) * $step / double($steps))}] \
            [expr {round($y + ($ny - $y) * $step / double($steps))}]]
        set node [scan_enable_cell ${name}_repeater_[incr index] $point [list $node]]
    }
    return $node
}

# A net takes its buffer's name with _net added: the sign-off's parasitics
# check missed every net of the tree while each had its buffer's name.
proc scan_enable_cell {name at nodes} {
    set block [ord::get_db_block]
    lassign $at x y
    set load [scan_enable_load $x $y $nodes]
    set master [scan_enable_master $load]
    set width [[[ord::get_db] findMaster $master] getWidth]
    set buffer [add_cell $master $name [expr {$x - $width / 2}] $y]
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm Y] connect $net
    foreach node $nodes { [lindex $node 3] connect $net }
    lappend ::scan_enable_built [list $name $master [llength $nodes] [nodes_span [concat $nodes [list $at]]] $load]
    list $x $y [input_capacitance [$buffer findITerm A]] [$buffer findITerm A]
}

# Clusters as scan_enable_clusters makes them; where the span alone keeps
# every node apart, by fanout alone, so that each level has fewer nodes
proc scan_enable_level {nodes limits} {
    lassign $limits fanout span
    set clusters [scan_enable_clusters $nodes $fanout $span]
    if {[llength $clusters] == [llength $nodes] && [llength $nodes] > 1} {
        set clusters [scan_enable_clusters $nodes $fanout 1e9]
    }
    return $clusters
}

# Levels of buffers over a region's sinks until one buffer is left, which
# takes the region's own name
proc scan_enable_reduce {prefix nodes} {
    set level 0
    while {[llength $nodes] > 1 || $level == 0} {
        set clusters [scan_enable_level $nodes [expr {$level ? $::scan_enable_branch : $::scan_enable_leaf}]]
        set kind [expr {$level ? "branch$level" : "leaf"}]
        set index 0
        set nodes [lmap cluster $clusters {
            if {$level && [llength $cluster] == 1} { lindex $cluster 0 } else {
                set name [expr {[llength $clusters] == 1 ? $prefix : "${prefix}_${kind}_[incr index]"}]
                scan_enable_buffer $name $cluster
            }
        }]
        incr level
    }
    lindex $nodes 0
}

proc build_scan_enable_tree {report} {
    set block [ord::get_db_block]
    set ::scan_enable_built {}
    set ::scan_enable_gating {}
    set ::scan_enable_macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
    lassign [clear_scan_enable_network] port_buffer iterms removed
    set net [[$port_buffer findITerm Y] getNet]

    # The port buffer stands at the port, so that the port's own net is short.
    set box [[$block findBTerm scan_en] getBBox]
    lassign [free_point [$box xCenter] [$box yCenter]] x y
    $port_buffer setLocation [expr {$x - [[$port_buffer getMaster] getWidth] / 2}] $y
    $port_buffer setPlacementStatus PLACED

    # regions
    set sinks [scan_enable_sinks $iterms]
    set regions [dict create]
    foreach sink $sinks { dict lappend regions [scan_enable_region $sink] $sink }

    # A region's tree ends in one buffer; a block's pin gets a buffer of its
    # own beside the pin.
    set branches {}
    dict for {region members} $regions {
        lappend branches [scan_enable_reduce scan_enable_$region $members]
    }

    # trunk from the port buffer over the regions' buffers
    set trunk 0
    set nodes $branches
    while {[llength $nodes] > [lindex $::scan_enable_trunk 0]} {
        set clusters [scan_enable_level $nodes $::scan_enable_trunk]
        set nodes [lmap cluster $clusters {
            expr {[llength $cluster] == 1 ? [lindex $cluster 0] : [scan_enable_buffer scan_enable_trunk_[incr trunk] $cluster]}
        }]
    }
    set root [scan_enable_buffer scan_enable_root $nodes]

    # The port buffer drives the root alone, through repeaters where it is
    # far, and is sized for that.
    set index 0
    set at [inst_center $port_buffer]
    set root [scan_enable_reach scan_enable_port $at $root index]
    $port_buffer swapMaster [[ord::get_db] findMaster [scan_enable_master [scan_enable_load {*}$at [list $root]]]]
    [lindex $root 3] connect $net

    # Repairs must leave the tree, from the port to every sink, as it stands.
    set held [list $port_buffer {*}[lmap built $::scan_enable_built { $block findInst [lindex $built 0] }]]
    foreach inst $held {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} { [$iterm getNet] setDoNotTouch 1 }
        }
        $inst setDoNotTouch 1
    }

    # structure, with each sink's depth counted from the port buffer
    set sink_depth [dict create]
    set front [list [list $net 1]]
    while {[llength $front]} {
        set next {}
        foreach entry $front {
            lassign $entry each level
            foreach iterm [net_loads $each] {
                set inst [$iterm getInst]
                if {[string match scan_enable_* [$inst getName]]} {
                    lappend next [list [[$inst findITerm Y] getNet] [expr {$level + 1}]]
                } else {
                    dict set sink_depth $iterm $level
                }
            }
        }
        set front $next
    }
    if {[dict size $sink_depth] != [llength $sinks]} {
        error "scan enable: the tree reaches [dict size $sink_depth] of [llength $sinks] sinks"
    }
    set out [open $report w]
    puts $out "scan_en: [llength $sinks] sinks in [dict size $regions] regions, [llength $::scan_enable_built] buffers,\
        $removed repeaters of the earlier stages taken out"
    set root [lsearch -inline -index 0 $::scan_enable_built scan_enable_root]
    puts $out "port buffer [$port_buffer getName] ([[$port_buffer getMaster] getName]) with $index repeaters to the\
        root, root [lindex $root 1] with fanout [lindex $root 2], $trunk trunk buffers"
    puts $out ""
    puts $out [join {region sinks depth buffers max_fanout max_span_um} \t]
    dict for {region members} $regions {
        set own [lmap built $::scan_enable_built {
            expr {[regexp "^scan_enable_${region}(_leaf|_branch|_repeater|$)" [lindex $built 0]] ? $built : [continue]}
        }]
        set depths [lmap sink $members { dict get $sink_depth [lindex $sink 3] }]
        puts $out [join [list $region [llength $members] \
            [tcl::mathfunc::min {*}$depths]-[tcl::mathfunc::max {*}$depths] [llength $own] \
            [tcl::mathfunc::max {*}[lmap built $own { lindex $built 2 }]] \
            [format %.1f [tcl::mathfunc::max {*}[lmap built $own { lindex $built 3 }]]]] \t]
    }
    puts $out ""
    puts $out "clock enable logic on scan_en: [llength $::scan_enable_gating] input(s)"
    foreach gating $::scan_enable_gating {
        lassign $gating name master pin
        puts $out [join [list $name/$pin $master [clock_enable_logic [$block findInst $name]]] \t]
    }
    puts $out ""
    puts $out [join {buffer cell fanout span_um load_fF} \t]
    foreach built $::scan_enable_built {
        lassign $built name master fanout span load
        puts $out [join [list $name $master $fanout [format %.1f $span] [format %.1f $load]] \t]
    }
    close $out
    puts "scan enable: [llength $sinks] sinks, [dict size $regions] regions, [llength $::scan_enable_built] buffers"
}
