name,figure,value
colorsep,bench_cycles_per_pixel,4
colorsep,bench_latency_cycles,20
colorsep,bench_measure_end_ns,814986
colorsep,bench_measure_start_ns,795952
colorsep,cell_area_um2,431837
colorsep,core_area_um2,5.69029e+06
colorsep,die_area_um2,5.79226e+06
colorsep,excepted_endpoints,4604
colorsep,exceptions,16
colorsep,hold_slack_ns,0.121612
colorsep,max_delays_ns,51.764
colorsep,period_ns,11.764
colorsep,power_mw,67.9201
colorsep,setup_slack_ns,0.413749
colorsep,synth_cells,33208
colorsep,timed_endpoints,19610
colorsep,wire_length_um,2.89678e+06
colorsep-compact,bench_cycles_per_pixel,4
colorsep-compact,bench_latency_cycles,20
colorsep-compact,bench_measure_end_ns,814986
colorsep-compact,bench_measure_start_ns,795952
colorsep-compact,cell_area_um2,445763
colorsep-compact,core_area_um2,4.4539e+06
colorsep-compact,die_area_um2,4.54301e+06
colorsep-compact,excepted_endpoints,4652
colorsep-compact,exceptions,18
colorsep-compact,hold_slack_ns,0.112757
colorsep-compact,max_delays_ns,51.764
colorsep-compact,multicycles,3
colorsep-compact,period_ns,11.764
colorsep-compact,power_mw,67.6784
colorsep-compact,setup_slack_ns,0.476615
colorsep-compact,synth_cells,33635
colorsep-compact,timed_endpoints,19713
colorsep-compact,wire_length_um,3.10629e+06
colorsep-eco,bench_cycles_per_pixel,4
colorsep-eco,bench_latency_cycles,20
colorsep-eco,bench_measure_end_ns,814986
colorsep-eco,bench_measure_start_ns,795952
colorsep-eco,cell_area_um2,433874
colorsep-eco,core_area_um2,5.69029e+06
colorsep-eco,die_area_um2,5.79226e+06
colorsep-eco,excepted_endpoints,4680
colorsep-eco,exceptions,18
colorsep-eco,hold_slack_ns,0.122584
colorsep-eco,max_delays_ns,51.764
colorsep-eco,multicycles,3
colorsep-eco,period_ns,11.764
colorsep-eco,power_mw,67.8891
colorsep-eco,setup_slack_ns,0.198312
colorsep-eco,synth_cells,33543
colorsep-eco,timed_endpoints,19650
colorsep-eco,wire_length_um,2.98329e+06
colorsep-fast,bench_cycles_per_pixel,4
colorsep-fast,bench_latency_cycles,20
colorsep-fast,bench_measure_end_ns,734780
colorsep-fast,bench_measure_start_ns,718600
colorsep-fast,cell_area_um2,475692
colorsep-fast,core_area_um2,5.69029e+06
colorsep-fast,die_area_um2,5.79226e+06
colorsep-fast,excepted_endpoints,6968
colorsep-fast,exceptions,16
colorsep-fast,hold_slack_ns,0.114288
colorsep-fast,max_delays_ns,70
colorsep-fast,multicycles,3
colorsep-fast,period_ns,10
colorsep-fast,pixel_rate_mpix_s,25
colorsep-fast,power_mw,76.6978
colorsep-fast,setup_slack_ns,0.312582
colorsep-fast,synth_cells,37184
colorsep-fast,timed_endpoints,21911
colorsep-fast,wire_length_um,3.0994e+06
colorsep-lp,bench_cycles_per_pixel,4
colorsep-lp,bench_latency_cycles,20
colorsep-lp,bench_measure_end_ns,814986
colorsep-lp,bench_measure_start_ns,795952
colorsep-lp,cell_area_um2,447683
colorsep-lp,core_area_um2,5.69029e+06
colorsep-lp,die_area_um2,5.79226e+06
colorsep-lp,excepted_endpoints,4740
colorsep-lp,exceptions,18
colorsep-lp,hold_slack_ns,0.114646
colorsep-lp,max_delays_ns,51.764
colorsep-lp,multicycles,3
colorsep-lp,period_ns,11.764
colorsep-lp,power_mw,30.8035
colorsep-lp,setup_slack_ns,0.720307
colorsep-lp,synth_cells,34135
colorsep-lp,timed_endpoints,19713
colorsep-lp,wire_length_um,2.95242e+06
colorsep-metal,bench_cycles_per_pixel,4
colorsep-metal,bench_latency_cycles,20
colorsep-metal,bench_measure_end_ns,814986
colorsep-metal,bench_measure_start_ns,795952
colorsep-metal,cell_area_um2,433874
colorsep-metal,core_area_um2,5.69029e+06
colorsep-metal,die_area_um2,5.79226e+06
colorsep-metal,excepted_endpoints,4684
colorsep-metal,exceptions,18
colorsep-metal,hold_slack_ns,0.122582
colorsep-metal,max_delays_ns,51.764
colorsep-metal,multicycles,3
colorsep-metal,period_ns,11.764
colorsep-metal,power_mw,67.896
colorsep-metal,setup_slack_ns,0.160933
colorsep-metal,synth_cells,33635
colorsep-metal,timed_endpoints,19655
colorsep-metal,wire_length_um,2.98582e+06
