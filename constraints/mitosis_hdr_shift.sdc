# mitosis_hdr, scan shift
set sdc_period 10000
set sdc_scan_en 1
set sdc_input_max 4000
set sdc_output_max 5500

source [file join [file dirname [info script]] mitosis_hdr.sdc]
