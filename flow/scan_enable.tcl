# The scan enable's distribution

# Until the tree is built, repair buffers the net as any other.
proc build_scan_enable_tree {report} {
    set net [scan_enable_net]
    $net setDoNotTouch 0
    estimate_parasitics -placement
    repair_design
    set out [open $report w]
    puts $out "scan_en: repaired as any net"
    close $out
}
