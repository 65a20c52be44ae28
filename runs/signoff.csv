name,figure,value
dstc,bench_codeword_interval,124
dstc,bench_correction_latency,56
dstc,bench_keystream_interval,11
dstc,bench_lost_frames,0
dstc,bench_sustained_cycles,42848
dstc,cell_area_um2,10707.7
dstc,core_area_um2,26684.9
dstc,die_area_um2,28665.4
dstc,excepted_endpoints,3198
dstc,exceptions,24
dstc,hold_slack_ns,0.005868
dstc,max_delays_ns,10.941
dstc,period_ns,0.941
dstc,power_mw,67.261
dstc,setup_slack_ns,0.018264
dstc,synth_cells,70384
dstc,timed_endpoints,43705
dstc,wire_length_um,420745
