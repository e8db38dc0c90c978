# mitosis_hdr, functional mode
set sdc_period 909
set sdc_scan_en 0
set sdc_input_max 400
set sdc_output_max 550

source [file join [file dirname [info script]] mitosis_hdr.sdc]

# Scan outputs carry data only while scan_en is high, which shift mode times;
# in functional mode nothing outside reads them.
set_false_path -to [get_ports scan_out*]
