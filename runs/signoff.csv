name,figure,value
bank,bench_cycles,5258
bank,bench_latency_cycles,19
bank,bench_throughput_rpc,1
bank,bench_workload_end_ns,3981.3
bank,bench_workload_start_ns,466.3
bank,cell_area_um2,3004.53
bank,core_area_um2,10775.1
bank,die_area_um2,11233.7
bank,excepted_endpoints,0
bank,exceptions,2
bank,hold_slack_ns,0.013999
bank,period_ns,1.176
bank,power_mw,25.5861
bank,setup_slack_ns,0.034407
bank,synth_cells,14152
bank,timed_endpoints,18270
bank,wire_length_um,160225
engine,bench_cycles,5258
engine,bench_latency_cycles,19
engine,bench_throughput_rpc,1
engine,bench_workload_end_ns,3981.3
engine,bench_workload_start_ns,466.3
engine,cell_area_um2,2852.45
engine,core_area_um2,99584.3
engine,die_area_um2,100232
engine,die_aspect,1.6
engine,excepted_endpoints,1044
engine,exceptions,10
engine,hold_slack_ns,0.00302
engine,max_delays_ns,7.9984
engine,period_ns,1.176
engine,power_mw,202.91
engine,setup_slack_ns,0.052389
engine,synth_cells,11651
engine,timed_endpoints,20328
engine,wire_length_um,415220
merge,bench_cycles,5258
merge,bench_latency_cycles,19
merge,bench_throughput_rpc,1
merge,bench_workload_end_ns,3981.3
merge,bench_workload_start_ns,466.3
merge,cell_area_um2,3452.54
merge,core_area_um2,9068.06
merge,die_area_um2,9680.19
merge,excepted_endpoints,0
merge,exceptions,2
merge,hold_slack_ns,0.006958
merge,period_ns,1.176
merge,power_mw,57.7143
merge,setup_slack_ns,0.038594
merge,synth_cells,15785
merge,timed_endpoints,23790
merge,wire_length_um,166156
