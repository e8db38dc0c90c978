name,figure,value
mitosis_hdr,bench_cycles_per_block,121
mitosis_hdr,cell_area_um2,12120
mitosis_hdr,core_area_um2,87469.2
mitosis_hdr,die_area_um2,92279.2
mitosis_hdr,excepted_endpoints,120
mitosis_hdr,exceptions,4
mitosis_hdr,hold_slack_ns,0.007331
mitosis_hdr,multicycles,19
mitosis_hdr,own_logic_energy_pj,17.3374
mitosis_hdr,period_ns,0.909
mitosis_hdr,power_mw,143.238
mitosis_hdr,setup_slack_ns,0.010808
mitosis_hdr,synth_cells,46837
mitosis_hdr,timed_endpoints,106017
mitosis_hdr,wire_length_um,1.13766e+06
sad_tile,bench_cycles_per_block,121
sad_tile,cell_area_um2,3026.78
sad_tile,core_area_um2,4580.45
sad_tile,die_area_um2,4730.92
sad_tile,energy_per_cycle_pj,4.41372
sad_tile,excepted_endpoints,0
sad_tile,exceptions,1
sad_tile,hold_slack_ns,0.007742
sad_tile,period_ns,0.909
sad_tile,power_mw,4.85558
sad_tile,setup_slack_ns,0.015278
sad_tile,synth_cells,18962
sad_tile,timed_endpoints,9853
sad_tile,wire_length_um,126547
