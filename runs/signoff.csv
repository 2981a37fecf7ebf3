name,figure,value
bank,bench_cycles,5258
bank,bench_latency_cycles,19
bank,bench_throughput_rpc,1
bank,bench_workload_end_ns,3981.3
bank,bench_workload_start_ns,466.3
bank,cell_area_um2,3004.43
bank,core_area_um2,10775.1
bank,die_area_um2,11233.7
bank,excepted_endpoints,0
bank,exceptions,2
bank,hold_slack_ns,0.00923
bank,period_ns,1.176
bank,power_mw,25.5871
bank,setup_slack_ns,0.035426
bank,synth_cells,14152
bank,timed_endpoints,18270
bank,wire_length_um,160396
bank-exact_match-layout,bench_cycles,5258
bank-exact_match-layout,bench_latency_cycles,19
bank-exact_match-layout,bench_throughput_rpc,1
bank-exact_match-layout,bench_workload_end_ns,3981.3
bank-exact_match-layout,bench_workload_start_ns,466.3
bank-exact_match-layout,cell_area_um2,3069.21
bank-exact_match-layout,core_area_um2,10775.1
bank-exact_match-layout,die_area_um2,11233.7
bank-exact_match-layout,excepted_endpoints,0
bank-exact_match-layout,exceptions,2
bank-exact_match-layout,hold_slack_ns,0.012833
bank-exact_match-layout,period_ns,1.176
bank-exact_match-layout,power_mw,25.6209
bank-exact_match-layout,setup_slack_ns,0.036747
bank-exact_match-layout,synth_cells,14226
bank-exact_match-layout,timed_endpoints,18270
bank-exact_match-layout,wire_length_um,172176
engine,bench_cycles,5258
engine,bench_latency_cycles,19
engine,bench_throughput_rpc,1
engine,bench_workload_end_ns,3981.3
engine,bench_workload_start_ns,466.3
engine,cell_area_um2,2786.02
engine,core_area_um2,99584.3
engine,die_area_um2,100232
engine,die_aspect,1.6
engine,excepted_endpoints,1044
engine,exceptions,10
engine,hold_slack_ns,0.007055
engine,max_delays_ns,7.9984
engine,period_ns,1.176
engine,power_mw,202.673
engine,setup_slack_ns,0.063902
engine,synth_cells,11651
engine,timed_endpoints,20328
engine,wire_length_um,400230
engine-crossed_quote-layout,bench_cycles,5258
engine-crossed_quote-layout,bench_latency_cycles,19
engine-crossed_quote-layout,bench_throughput_rpc,1
engine-crossed_quote-layout,bench_workload_end_ns,3981.3
engine-crossed_quote-layout,bench_workload_start_ns,466.3
engine-crossed_quote-layout,cell_area_um2,2859.47
engine-crossed_quote-layout,core_area_um2,99584.3
engine-crossed_quote-layout,die_area_um2,100232
engine-crossed_quote-layout,die_aspect,1.6
engine-crossed_quote-layout,excepted_endpoints,1048
engine-crossed_quote-layout,exceptions,10
engine-crossed_quote-layout,hold_slack_ns,0.005586
engine-crossed_quote-layout,max_delays_ns,7.9984
engine-crossed_quote-layout,period_ns,1.176
engine-crossed_quote-layout,power_mw,203.047
engine-crossed_quote-layout,setup_slack_ns,0.013662
engine-crossed_quote-layout,synth_cells,12039
engine-crossed_quote-layout,timed_endpoints,20338
engine-crossed_quote-layout,wire_length_um,447269
engine-exact_match-layout,bench_cycles,5258
engine-exact_match-layout,bench_latency_cycles,19
engine-exact_match-layout,bench_throughput_rpc,1
engine-exact_match-layout,bench_workload_end_ns,3981.3
engine-exact_match-layout,bench_workload_start_ns,466.3
engine-exact_match-layout,cell_area_um2,2789.12
engine-exact_match-layout,core_area_um2,99584.3
engine-exact_match-layout,die_area_um2,100232
engine-exact_match-layout,die_aspect,1.6
engine-exact_match-layout,excepted_endpoints,1044
engine-exact_match-layout,exceptions,10
engine-exact_match-layout,hold_slack_ns,0.006957
engine-exact_match-layout,max_delays_ns,7.9984
engine-exact_match-layout,period_ns,1.176
engine-exact_match-layout,power_mw,202.829
engine-exact_match-layout,setup_slack_ns,0.063797
engine-exact_match-layout,synth_cells,11625
engine-exact_match-layout,timed_endpoints,20328
engine-exact_match-layout,wire_length_um,400708
merge,bench_cycles,5258
merge,bench_latency_cycles,19
merge,bench_throughput_rpc,1
merge,bench_workload_end_ns,3981.3
merge,bench_workload_start_ns,466.3
merge,cell_area_um2,3449.91
merge,core_area_um2,9068.06
merge,die_area_um2,9680.19
merge,excepted_endpoints,0
merge,exceptions,2
merge,hold_slack_ns,0.007816
merge,period_ns,1.176
merge,power_mw,57.4306
merge,setup_slack_ns,0.06991
merge,synth_cells,15785
merge,timed_endpoints,23790
merge,wire_length_um,165536
merge-exact_match-layout,bench_cycles,5258
merge-exact_match-layout,bench_latency_cycles,19
merge-exact_match-layout,bench_throughput_rpc,1
merge-exact_match-layout,bench_workload_end_ns,3981.3
merge-exact_match-layout,bench_workload_start_ns,466.3
merge-exact_match-layout,cell_area_um2,3437.16
merge-exact_match-layout,core_area_um2,9068.06
merge-exact_match-layout,die_area_um2,9680.19
merge-exact_match-layout,excepted_endpoints,0
merge-exact_match-layout,exceptions,2
merge-exact_match-layout,hold_slack_ns,0.010435
merge-exact_match-layout,period_ns,1.176
merge-exact_match-layout,power_mw,57.4515
merge-exact_match-layout,setup_slack_ns,0.06764
merge-exact_match-layout,synth_cells,15535
merge-exact_match-layout,timed_endpoints,23790
merge-exact_match-layout,wire_length_um,176483
