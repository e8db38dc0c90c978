# Gcells over capacity after the global route's repair, with what fills each layer there

set build $::env(BUILD_DIR)
set out $::env(GCELLS_OUT)
set stage [expr {[info exists ::env(GCELLS_STAGE)] ? $::env(GCELLS_STAGE) : "7_global"}]
if {![file exists $build/$stage.odb]} { error "gcells: no $build/$stage.odb" }
file mkdir $out

read_db $build/$stage.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} { error "gcells: $stage holds no global-route grid" }
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set xs [$grid getGridX]
set ys [$grid getGridY]
set layers {M2 M3 M4 M5 M6 M7}
proc um {value} { format %.3f [expr {$value / $::dbu}] }

# every gcell and layer whose usage passes its capacity
set over {}
set totals [open $out/layers.tsv w]
puts $totals "layer\tdirection\tpitch_um\tgcells_over\ttracks_over\tcapacity\tusage"
foreach name $layers {
    set layer [$tech findLayer $name]
    set count 0
    set tracks 0
    set capacity 0
    set usage 0
    for {set i 0} {$i < [llength $xs]} {incr i} {
        for {set j 0} {$j < [llength $ys]} {incr j} {
            set cap [$grid getCapacity $layer $i $j]
            set use [$grid getUsage $layer $i $j]
            set capacity [expr {$capacity + $cap}]
            set usage [expr {$usage + $use}]
            if {$use > $cap} {
                incr count
                set tracks [expr {$tracks + $use - $cap}]
                lappend over [list $name $i $j]
            }
        }
    }
    puts $totals [join [list $name [$layer getDirection] [um [$layer getPitch]] $count [format %.0f $tracks] \
        [format %.0f $capacity] [format %.0f $usage]] \t]
}
close $totals
puts "gcells: [llength $over] gcell layers over capacity in $stage"

# gcell boxes, with one gcell of margin for what stands beside them
set step [expr {[lindex $xs 1] - [lindex $xs 0]}]
set boxes {}
foreach entry $over {
    lassign $entry name i j
    set x0 [lindex $xs $i]
    set y0 [lindex $ys $j]
    lappend boxes [list $x0 $y0 [expr {$x0 + $step}] [expr {$y0 + $step}]]
}
proc overlap {a0 a1 b0 b1} { expr {max(0, min($a1, $b1) - max($a0, $b0))} }

# capacity and usage of every layer at each gcell
set cells [open $out/gcells.tsv w]
puts $cells "gcell\tlayer_over\tx0_um\ty0_um\tx1_um\ty1_um\tlayer\tcapacity\tusage"
set index 0
foreach entry $over box $boxes {
    lassign $entry name i j
    foreach each $layers {
        set layer [$tech findLayer $each]
        puts $cells [join [list $index $name {*}[lmap v $box {um $v}] $each \
            [format %.0f [$grid getCapacity $layer $i $j]] [format %.0f [$grid getUsage $layer $i $j]]] \t]
    }
    incr index
}
close $cells

# contents: macros and their obstructions, cells, supply shapes and obstructions in or beside each gcell
set contents [open $out/contents.tsv w]
puts $contents "gcell\tkind\tname\tlayer\tx0_um\ty0_um\tx1_um\ty1_um\toverlap_x_um\toverlap_y_um"
proc record {kind name layer x0 y0 x1 y1} {
    set index 0
    foreach box $::boxes {
        lassign $box bx0 by0 bx1 by1
        set margin $::step
        set dx [overlap $x0 $x1 [expr {$bx0 - $margin}] [expr {$bx1 + $margin}]]
        set dy [overlap $y0 $y1 [expr {$by0 - $margin}] [expr {$by1 + $margin}]]
        if {($dx > 0 || ($x0 == $x1 && $x0 >= $bx0 - $margin && $x0 <= $bx1 + $margin))
            && ($dy > 0 || ($y0 == $y1 && $y0 >= $by0 - $margin && $y0 <= $by1 + $margin))} {
            puts $::contents [join [list $index $kind $name $layer [um $x0] [um $y0] [um $x1] [um $y1] \
                [um [overlap $x0 $x1 $bx0 $bx1]] [um [overlap $y0 $y1 $by0 $by1]]] \t]
        }
        incr index
    }
}

foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : "cell"}]
    record $kind "[$inst getName] [$master getName] [$inst getOrient]" - [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    if {$kind ne "macro"} continue
    set transform [$inst getTransform]
    foreach obstruction [$master getObstructions] {
        set rect [$obstruction getBox]
        $transform apply $rect
        record obstruction [$inst getName] [[$obstruction getTechLayer] getName] \
            [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach geometry [$mpin getGeometry] {
                set rect [$geometry getBox]
                $transform apply $rect
                record pin "[$inst getName]/[[$iterm getMTerm] getName]" [[$geometry getTechLayer] getName] \
                    [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
            }
        }
    }
}

foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    record block_obstruction - [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach via [$sbox getViaBoxes] {
                    record supply_via [$net getName] [[$via getTechLayer] getName] \
                        [$via xMin] [$via yMin] [$via xMax] [$via yMax]
                }
            } else {
                record supply [$net getName] [[$sbox getTechLayer] getName] \
                    [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
            }
        }
    }
}
close $contents
puts "gcells: tables written to $out"
