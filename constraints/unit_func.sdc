# A single-clock unit synthesized on its own, functional mode
create_clock -name clk -period 1000 [get_ports clk]
set_case_analysis 0 [get_ports -quiet {scan_en test_enable}]
