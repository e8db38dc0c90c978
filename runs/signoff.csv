name,figure,value
sad_tile,bench_cycles_per_block,121
sad_tile,cell_area_um2,3018.16
sad_tile,core_area_um2,4580.45
sad_tile,die_area_um2,4730.92
sad_tile,excepted_endpoints,0
sad_tile,exceptions,1
sad_tile,hold_slack_ns,0.008698
sad_tile,period_ns,1
sad_tile,power_mw,5.3049
sad_tile,setup_slack_ns,0.030566
sad_tile,synth_cells,16216
sad_tile,timed_endpoints,14404
sad_tile,wire_length_um,107112
