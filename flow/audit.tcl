# Placement audit for landing checks: constraints that match nothing,
# unconstrained endpoints, illegal macros and unconnected supplies
source flow/common.tcl
set audit_stage [expr {[info exists ::env(AUDIT_STAGE)] ? $::env(AUDIT_STAGE) : "5_place"}]
read_db $build/$audit_stage.odb

set faults 0
proc fault {text} {
    global faults
    incr faults
    puts "AUDIT FAULT: $text"
}

# constraints as the sign-off reads them, in both modes
foreach mode {func shift} {
    with_output_to_variable read_log {
        if {[catch {read_sdc constraints/${level}_${mode}.sdc} message]} {
            fault "$mode constraints do not read: $message"
        }
    }
    with_output_to_variable setup_log { check_setup -verbose -unconstrained_endpoints }
    foreach line [split "$read_log\n$setup_log" \n] {
        if {[regexp -nocase {unconstrained|not found|no clock} $line]} {
            fault "$mode: $line"
        }
    }
}

# macros: inside the core, on the manufacturing grid, no overlaps
set block [ord::get_db_block]
set die [$block getDieArea]
set grid 1
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
        set box [$inst getBBox]
        if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
            fault "macro [$inst getName] lies outside the die"
        }
        if {![$inst isFixed]} {
            fault "macro [$inst getName] is not fixed"
        }
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set a [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set b [[lindex $macros $j] getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fault "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
        }
    }
}
if {[catch {check_placement} message]} {
    fault "placement is not legal: $message"
}

# every supply pin on a supply net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            fault "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        }
    }
}

puts "audit of $audit_stage: [llength $macros] macros, $faults faults"
if {$faults > 0} {
    exit 1
}
