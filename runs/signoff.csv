name,figure,value
colorsep,bench_cycles_per_pixel,4
colorsep,bench_latency_cycles,20
colorsep,bench_measure_end_ns,814704
colorsep,bench_measure_start_ns,795670
colorsep,cell_area_um2,432378
colorsep,core_area_um2,5.69029e+06
colorsep,die_area_um2,5.79226e+06
colorsep,excepted_endpoints,4604
colorsep,exceptions,16
colorsep,hold_slack_ns,0.121508
colorsep,max_delays_ns,51.764
colorsep,period_ns,11.764
colorsep,power_mw,68.1242
colorsep,setup_slack_ns,0.395692
colorsep,synth_cells,33208
colorsep,timed_endpoints,19610
colorsep,wire_length_um,2.89703e+06
