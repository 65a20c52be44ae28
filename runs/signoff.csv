name,figure,value
dstc,bench_codeword_interval,124
dstc,bench_correction_latency,56
dstc,bench_keystream_interval,11
dstc,bench_lost_frames,0
dstc,bench_sustained_cycles,42848
dstc,cell_area_um2,10808.1
dstc,core_area_um2,26771.7
dstc,die_area_um2,28665.4
dstc,excepted_endpoints,3192
dstc,exceptions,24
dstc,hold_slack_ns,0.001127
dstc,max_delays_ns,10.941
dstc,period_ns,0.941
dstc,power_mw,67.4387
dstc,setup_slack_ns,0.015227
dstc,synth_cells,70915
dstc,timed_endpoints,43725
dstc,wire_length_um,424568
dstc-release11,bench_codeword_interval,124
dstc-release11,bench_correction_latency,56
dstc-release11,bench_keystream_interval,11
dstc-release11,bench_lost_frames,0
dstc-release11,bench_sustained_cycles,42848
dstc-release11,cell_area_um2,10750.9
dstc-release11,core_area_um2,26684.9
dstc-release11,die_area_um2,28665.4
dstc-release11,excepted_endpoints,3198
dstc-release11,exceptions,24
dstc-release11,hold_slack_ns,0.005868
dstc-release11,max_delays_ns,10.941
dstc-release11,period_ns,0.941
dstc-release11,power_mw,67.2634
dstc-release11,setup_slack_ns,0.009224
dstc-release11,synth_cells,70502
dstc-release11,timed_endpoints,43705
dstc-release11,wire_length_um,423257
