name,figure,value
mitosis_hdr,bench_cycles_per_block,121
mitosis_hdr,cell_area_um2,12342.8
mitosis_hdr,core_area_um2,87469.2
mitosis_hdr,die_area_um2,92279.2
mitosis_hdr,excepted_endpoints,120
mitosis_hdr,exceptions,4
mitosis_hdr,hold_slack_ns,0.006174
mitosis_hdr,multicycles,19
mitosis_hdr,own_logic_power_mw,17.9594
mitosis_hdr,period_ns,1
mitosis_hdr,power_mw,133.823
mitosis_hdr,setup_slack_ns,0.066788
mitosis_hdr,synth_cells,46420
mitosis_hdr,timed_endpoints,106071
mitosis_hdr,wire_length_um,1.27518e+06
sad_tile,bench_cycles_per_block,121
sad_tile,cell_area_um2,2778.7
sad_tile,core_area_um2,4580.45
sad_tile,die_area_um2,4730.92
sad_tile,excepted_endpoints,0
sad_tile,exceptions,1
sad_tile,hold_slack_ns,0.005621
sad_tile,period_ns,1
sad_tile,power_mw,4.00435
sad_tile,setup_slack_ns,0.006868
sad_tile,synth_cells,16716
sad_tile,timed_endpoints,9853
sad_tile,wire_length_um,108619
