name,figure,value
cmb_part,bench_latency_cycles,13
cmb_part,bench_pass_overhead_cycles,8
cmb_part,cell_area_um2,2234.78
cmb_part,core_area_um2,5341.3
cmb_part,die_area_um2,5532.24
cmb_part,excepted_endpoints,0
cmb_part,exceptions,1
cmb_part,hold_slack_ns,0.00325
cmb_part,period_ns,1.176
cmb_part,power_mw,12.9232
cmb_part,setup_slack_ns,0.192063
cmb_part,synth_cells,15297
cmb_part,timed_endpoints,10903
cmb_part,wire_length_um,67338.9
cmb_part_1000,bench_latency_cycles,13
cmb_part_1000,bench_pass_overhead_cycles,8
cmb_part_1000,cell_area_um2,2234.78
cmb_part_1000,core_area_um2,5341.3
cmb_part_1000,die_area_um2,5532.24
cmb_part_1000,excepted_endpoints,0
cmb_part_1000,exceptions,1
cmb_part_1000,hold_slack_ns,0.00325
cmb_part_1000,period_ns,1
cmb_part_1000,power_mw,14.402
cmb_part_1000,setup_slack_ns,0.016063
cmb_part_1000,synth_cells,15297
cmb_part_1000,timed_endpoints,10903
cmb_part_1000,wire_length_um,67338.9
cmb_top,bench_latency_cycles,13
cmb_top,bench_pass_overhead_cycles,8
cmb_top,cell_area_um2,2664.17
cmb_top,core_area_um2,58022.3
cmb_top,die_area_um2,58360.1
cmb_top,excepted_endpoints,6928
cmb_top,exceptions,17
cmb_top,hold_slack_ns,0.006889
cmb_top,max_delays_ns,1.176
cmb_top,period_ns,1.176
cmb_top,power_mw,107.085
cmb_top,setup_slack_ns,0.249952
cmb_top,synth_cells,15479
cmb_top,timed_endpoints,17813
cmb_top,wire_length_um,111581
cmb_top_1000,bench_latency_cycles,13
cmb_top_1000,bench_pass_overhead_cycles,8
cmb_top_1000,cell_area_um2,2664.17
cmb_top_1000,core_area_um2,58022.3
cmb_top_1000,die_area_um2,58360.1
cmb_top_1000,excepted_endpoints,6928
cmb_top_1000,exceptions,17
cmb_top_1000,hold_slack_ns,0.006889
cmb_top_1000,max_delays_ns,1
cmb_top_1000,period_ns,1
cmb_top_1000,power_mw,119.502
cmb_top_1000,setup_slack_ns,0.073952
cmb_top_1000,synth_cells,15479
cmb_top_1000,timed_endpoints,17813
cmb_top_1000,wire_length_um,111581
cmb_top_eco,bench_latency_cycles,13
cmb_top_eco,bench_pass_overhead_cycles,0
cmb_top_eco,cell_area_um2,2664.17
cmb_top_eco,core_area_um2,58022.3
cmb_top_eco,die_area_um2,58360.1
cmb_top_eco,eco_cells_changed,0
cmb_top_eco,excepted_endpoints,6928
cmb_top_eco,exceptions,17
cmb_top_eco,hold_slack_ns,0.006888
cmb_top_eco,max_delays_ns,1.176
cmb_top_eco,period_ns,1.176
cmb_top_eco,power_mw,107.116
cmb_top_eco,setup_slack_ns,0.250382
cmb_top_eco,synth_cells,15418
cmb_top_eco,timed_endpoints,17797
cmb_top_eco,wire_length_um,112790
cmb_top_eco_1000,bench_latency_cycles,13
cmb_top_eco_1000,bench_pass_overhead_cycles,0
cmb_top_eco_1000,cell_area_um2,2664.17
cmb_top_eco_1000,core_area_um2,58022.3
cmb_top_eco_1000,die_area_um2,58360.1
cmb_top_eco_1000,eco_cells_changed,0
cmb_top_eco_1000,excepted_endpoints,6928
cmb_top_eco_1000,exceptions,17
cmb_top_eco_1000,hold_slack_ns,0.006888
cmb_top_eco_1000,max_delays_ns,1
cmb_top_eco_1000,period_ns,1
cmb_top_eco_1000,power_mw,119.535
cmb_top_eco_1000,setup_slack_ns,0.074382
cmb_top_eco_1000,synth_cells,15418
cmb_top_eco_1000,timed_endpoints,17797
cmb_top_eco_1000,wire_length_um,112790
