# Synthesis of one level: gatesyn tools/synth.tcl TOP NETLIST SDC STAGES SOURCES..
lassign $argv top netlist sdc stages
set sources [lrange $argv 4 end]
set platform $env(FLOW_HOME)/platforms/asap7
set blackboxes [expr {[info exists env(SYNTH_BLACKBOXES)] ? $env(SYNTH_BLACKBOXES) : {}}]
set macro_libs [expr {[info exists env(SYNTH_MACRO_LIBS)] ? $env(SYNTH_MACRO_LIBS) : {}}]
set leak_price [expr {[info exists env(SYNTH_LEAK_PRICE)] ? $env(SYNTH_LEAK_PRICE) : 0.15}]

set_thread_count [expr {[info exists env(THREADS)] ? $env(THREADS) : 8}]

# SS libraries, LVT first so that it gives the time unit and the defaults
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
}
foreach lib $macro_libs { read_liberty $lib }
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} { read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef }

# Flops are LVT DFFHQN only, since layout swaps each for its SDFH scan twin
# and DFFHQx4 has none. Clock gates and latches come from the RTL or layout.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*
    DFFHQN*_ASAP7_75t_R DFFHQN*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# SLVT is held to a minority of the cells by the price of its leakage
set_layout_estimate -figures [list leak_price $leak_price]

# registers as written, for the rtl check and the equivalence proof
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# an SRAM's simulation model is only read as gates for an equivalence proof
if {[info exists env(SYNTH_MEMORY_MAX_BITS)]} {
    set_memory_limit $env(SYNTH_MEMORY_MAX_BITS)
}

set boxes {}
foreach box $blackboxes { lappend boxes -blackbox $box }
read_rtl -top $top {*}$boxes {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -stages $stages
report_results
report_cell_usage
write_netlist $netlist
