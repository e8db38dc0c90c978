# sad_tile, functional mode
set sdc_period 1000
set sdc_scan_en 0

# the outside takes 700 ps of the cycle at each edge of the tile
set sdc_input_max 700
set sdc_output_max 700

source [file join [file dirname [info script]] sad_tile.sdc]
