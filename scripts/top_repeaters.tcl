# A level's layout for the repeater tables: cells with the setup slack of each repeater at SS, and the
# terminals of every net. It reads the DEF, since the flow's database is a newer revision than OpenROAD reads.

set level $::env(LEVEL)
set build $::env(BUILD_DIR)
set out $::env(REPEATERS_OUT)
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "8_final"}]
set corner SS
set platform $::env(FLOW_HOME)/platforms/asap7
file mkdir $out
if {![file exists $build/$stage.def]} { error "repeaters: no $build/$stage.def" }
if {$stage eq "8_final" && ![file exists $build/$stage.spef]} { error "repeaters: no $build/$stage.spef" }

# cells at SS, and the macros' views that the level's settings name for it
set ::env(CORNER) $corner
suppress_message STA 1212
source flow/$level.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
foreach lef $macro_lefs { read_lef $lef }
read_def $build/$stage.def
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
}
foreach lib $macro_libs { read_liberty $lib }

# Functional mode as the sign-off reads it, parasitics first, since the port
# budgets count from the registers' mean clock arrival on them. A stage
# without its own SPEF is timed on the placement's estimate.
set spef [file exists $build/$stage.spef]
if {$spef} { read_spef $build/$stage.spef }
set ::clock_tree_built [expr {[scan $stage %d] >= 6}]
read_sdc constraints/${level}_func.sdc
if {[file exists constraints/${level}_func_scan.sdc]} { read_sdc constraints/${level}_func_scan.sdc }
source $platform/setRC.tcl
if {$::clock_tree_built} { set_propagated_clock [all_clocks] }
if {!$spef} { estimate_parasitics -placement }
puts "repeaters: $stage with [expr {$spef ? "$build/$stage.spef" : "parasitics estimated from placement"}]"

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} { format %.3f [expr {$value / $::dbu}] }
proc center {box} {
    list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# cells: place, and the worst setup slack at the output of every buffer and inverter
set cells [open $out/cells.tsv w]
puts $cells "instance\tmaster\tx_um\ty_um\tslack_ps"
set repeaters 0
set unslacked 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} continue
    set box [$inst getBBox]
    set slack ""
    if {[regexp {^(BUF|INV|HB)} $master]} {
        incr repeaters
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
            set value [get_property $pin slack_max]
            if {[string is double -strict $value] && abs($value) < 1e6} {
                set slack [format %.2f $value]
            } else {
                incr unslacked
            }
        }
    }
    puts $cells [join [list [$inst getName] $master {*}[center $box] $slack] \t]
}
close $cells
puts "repeaters: $repeaters buffers and inverters, $unslacked with no setup path"

# every terminal of a net with its direction and place; the wires
# themselves are read from the DEF
set terms [open $out/terms.tsv w]
puts $terms "net\tinstance\tpin\tdirection\tx_um\ty_um"
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set direction [expr {[$iterm isOutputSignal] ? "out" : "in"}]
        puts $terms [join [list $name [[$iterm getInst] getName] [[$iterm getMTerm] getName] $direction \
            {*}[center $box]] \t]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set direction [expr {[$bterm getIoType] eq "INPUT" ? "out" : "in"}]
        puts $terms [join [list $name PORT [$bterm getName] $direction {*}[center $box]] \t]
    }
}
close $terms

report_worst_slack -max -digits 2
puts "repeaters: tables written to $out"
