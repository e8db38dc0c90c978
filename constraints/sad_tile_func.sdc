# sad_tile, functional mode
set sdc_period 909
set sdc_scan_en 0

# The outside takes 600 ps of the 909 ps cycle at each edge of the tile: the
# top's broadcast reaches the farthest tile's pins about 580 ps after the
# clock at SS, and the tile's worst input path, win_valid into its clock
# gates, needs about 295 ps (the specification's tile port budgets).
set sdc_input_max 600
set sdc_output_max 600

source [file join [file dirname [info script]] sad_tile.sdc]
