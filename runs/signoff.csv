name,figure,value
cmb_part,bench_latency_cycles,13
cmb_part,bench_pass_overhead_cycles,8
cmb_part,cell_area_um2,2239.82
cmb_part,core_area_um2,5341.3
cmb_part,die_area_um2,5532.24
cmb_part,excepted_endpoints,0
cmb_part,exceptions,1
cmb_part,hold_slack_ns,0.007855
cmb_part,period_ns,1.176
cmb_part,power_mw,15.4819
cmb_part,setup_slack_ns,0.047254
cmb_part,synth_cells,15141
cmb_part,timed_endpoints,10891
cmb_part,wire_length_um,66327.8
cmb_top,bench_latency_cycles,13
cmb_top,bench_pass_overhead_cycles,8
cmb_top,cell_area_um2,2579.03
cmb_top,core_area_um2,58022.3
cmb_top,die_area_um2,58360.1
cmb_top,excepted_endpoints,694
cmb_top,exceptions,16
cmb_top,hold_slack_ns,0.009992
cmb_top,max_delays_ns,1.176
cmb_top,period_ns,1.176
cmb_top,power_mw,128.503
cmb_top,setup_slack_ns,0.095785
cmb_top,synth_cells,13080
cmb_top,timed_endpoints,15444
cmb_top,wire_length_um,102393
