# Extraction of a flat layout (the top with the tiles' own wiring merged in) to one SPEF

set build [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set def $::env(FLAT_DEF)
set spef $::env(FLAT_SPEF)
set platform $::env(FLOW_HOME)/platforms/asap7

# technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }
read_lef $platform/lef/fakeram_256x64.lef
# The tile's abstract is read too, so that the top alone, or a layout with
# only some tiles merged, can be extracted by the same script.
read_lef $build/sad_tile/views/sad_tile.lef

# The extractor takes the temperature for wire resistance from the cells'
# corner, so the same corner's Liberty is read as in the levels' own runs.
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

set start [clock milliseconds]
read_def $def
set loaded [clock milliseconds]

# Layer resistance as in the levels' own extraction, which otherwise guesses
# it from the LEF's sizes
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Every coupling is kept as a coupling, however small, so that the share of
# each neighbour can be summed afterwards.
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics -coupling_threshold 0
set extracted [clock milliseconds]
write_spef $spef
set written [clock milliseconds]

set status [open /proc/[pid]/status]
set peak [lindex [regexp -inline -line {^VmHWM:\s+(\d+)} [read $status]] 1]
close $status
puts [format "flat_extract: read %.0f s, extract %.0f s, write %.0f s, peak memory %.1f GB, %s" \
    [expr {($loaded - $start) / 1000.0}] [expr {($extracted - $loaded) / 1000.0}] \
    [expr {($written - $extracted) / 1000.0}] [expr {$peak / 1048576.0}] $spef]
