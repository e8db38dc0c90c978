# The top's paths across the tiles' edges with each tile as its Liberty view, one corner a session (SS or CORNER)

set root [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set stage [expr {[info exists ::env(TIMING_STAGE)] ? $::env(TIMING_STAGE) : "8_final"}]
set out $root/checks/flat
file mkdir $out
if {![info exists ::env(CORNER)]} { set ::env(CORNER) SS }

# The flow's own procedures read the cells, SRAM and tile views of the corner
# and the function constraints, so the top is timed here as the flow times it.
set ::env(LEVEL) mitosis_hdr
set ::env(BUILD_DIR) $root/mitosis_hdr
source flow/common.tcl

set results $out/liberty_[string tolower $corner].tsv
file delete -force $results
foreach suffix {v spef} {
    if {![file exists $build/$stage.$suffix]} { error "liberty: no $build/$stage.$suffix" }
}
read_verilog $build/$stage.v
link_design mitosis_hdr
set ::clock_tree_built 1

# The views are compared as the sign-off times them, so the budgets that the
# top's flow alone puts on the tile pins are left out; with them, a boundary
# path would end at its budget and not at the view's own check.
rename flow_constraints {}
read_constraints
set_propagated_clock [all_clocks]
read_spef $build/$stage.spef
puts "liberty: read $build/$stage.v, $build/$stage.spef, [join $macro_libs {, }] at $corner"

source scripts/tile_boundary.tcl
set handle [open $results.part w]
tab_line $handle timing liberty
tab_line $handle corner $corner
tab_line $handle stage $stage
tab_line $handle netlist mitosis_hdr $build/$stage.v
tab_line $handle spef mitosis_hdr $build/$stage.spef
foreach lib $macro_libs { tab_line $handle liberty $lib }
write_boundary $handle
close $handle
file rename -force $results.part $results
puts "liberty: wrote $results"
