# The reference chain hop's long wires between the buffers below T3 and T4
# keep to M4 and M5. M4 is closed over the SRAMs, so the wires run along the
# south strip and not over the southern SRAMs on M6.
set_net_routing -layers M4-M5 $::hop_wires
