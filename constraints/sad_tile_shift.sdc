# sad_tile, scan shift
set sdc_period 10000
set sdc_scan_en 1

# same 70% share of the period outside the tile as in functional mode
set sdc_input_max 7000
set sdc_output_max 7000

source [file join [file dirname [info script]] sad_tile.sdc]
