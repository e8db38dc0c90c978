# mitosis_hdr, scan shift
set sdc_period 10000
set sdc_scan_en 1
set sdc_input_max 4000
set sdc_output_max 5500

source [file join [file dirname [info script]] mitosis_hdr.sdc]

# scan_en is free in this mode, so that a change of it is timed against the
# input budget above at every SE and TE pin. The common file holds it for
# the functional mode.
unset_case_analysis [get_ports scan_en]
