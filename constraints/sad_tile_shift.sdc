# sad_tile, scan shift
set sdc_period 10000
set sdc_scan_en 1

# same 70% share of the period outside the tile as in functional mode
set sdc_input_max 7000
set sdc_output_max 7000

source [file join [file dirname [info script]] sad_tile.sdc]

# scan_en is free in this mode, so that a change of it is timed against the
# input budget above at every SE and TE pin. The common file holds it for
# the functional mode.
unset_case_analysis [get_ports scan_en]
