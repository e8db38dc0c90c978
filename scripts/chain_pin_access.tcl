# Reference chain pins of the tile's abstract as the top's router sees them

set platform $::env(FLOW_HOME)/platforms/asap7
set lef $::env(TILE_LEF)
if {![file exists $lef]} { error "chain pins: no $lef" }
set level sad_tile
source flow/$level.tcl
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $lef

# test block: one tile with room around it
set db [ord::get_db]
set tech [ord::get_db_tech]
set block [odb::dbBlock_create [odb::dbChip_create $db] chain_access]
$block setDefUnits 1000
set dbu [$block getDbUnitsPerMicron]
set master [$db findMaster $level]
set width [$master getWidth]
set height [$master getHeight]
set margin [expr {4 * $dbu}]
$block setDieArea [odb::Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
source $platform/openRoad/make_tracks.tcl

# The tile stands where the west column's tiles stand on the M5 grid.
set origin_x [expr {round(0.576 * $dbu)}]
set tile [odb::dbInst_create $block $master tile]
$tile setLocation $origin_x $margin
$tile setPlacementStatus FIRM

# A straight wire into each chain pin from outside, ending 12 nm inside the
# tile's edge as the top's routes do.
set layer [$tech findLayer $chain_layer]
set reach [expr {round(2 * $dbu)}]
set inside [expr {round(0.012 * $dbu)}]
set wired 0
foreach port [concat $chain_in $chain_out] {
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        if {![string match $port $name] && ![string match "$port\\\[*\\\]" $name]} continue
        set box [$mterm getBBox]
        set x [expr {$origin_x + ([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMin] == 0} {
            set edge $margin
            set from [expr {$edge - $reach}]
            set to [expr {$edge + $inside}]
        } else {
            set edge [expr {$margin + $height}]
            set from [expr {$edge + $reach}]
            set to [expr {$edge - $inside}]
        }
        set net [odb::dbNet_create $block chain_$wired]
        [$tile findITerm $name] connect $net
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        $encoder newPath $layer ROUTED
        $encoder addPoint $x $from
        $encoder addPoint $x $to
        $encoder end
        incr wired
    }
}

# check
set report $::env(CHAIN_ACCESS_REPORT)
detailed_route -check_only -output_drc $report -verbose 0
set in [open $report]
set text [read $in]
close $in
set markers [regexp -all -line {^\s*violation type} $text]
if {!$wired || $markers} {
    puts "chain pins: FAIL, $markers router markers on $wired wired chain pins of $lef (see $report)"
    exit 1
}
puts "chain pins: PASS, $wired chain pins of $lef take a straight wire with no router marker"
