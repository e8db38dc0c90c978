# Spare cells for later metal-only changes, inserted on the global placement
source flow/common.tcl
open_stage 5_gplace
save_stage 5_spares
