# mitosis_hdr, functional mode: scan inputs

# scan_in reaches only the scan inputs of the chains, in the tiles and in the
# top, and scan_en is 0 in this mode, so no flop selects them. The tiles'
# timing views keep their scan checks whatever scan_en is, so these paths
# stay bounded at ten cycles, the period at which shift mode times them.
set_multicycle_path 10 -setup -from [get_ports scan_in*]
set_multicycle_path 9 -hold -from [get_ports scan_in*]
