name,figure,value
dstc,bench_codeword_interval,124
dstc,bench_correction_latency,56
dstc,bench_keystream_interval,11
dstc,bench_lost_frames,0
dstc,bench_sustained_cycles,42848
dstc,cell_area_um2,10494.1
dstc,core_area_um2,26670.4
dstc,die_area_um2,28665.4
dstc,excepted_endpoints,3234
dstc,exceptions,24
dstc,hold_slack_ns,-0.005577
dstc,max_delays_ns,10.941
dstc,period_ns,0.941
dstc,power_mw,65.9114
dstc,setup_slack_ns,0.051934
dstc,synth_cells,70390
dstc,timed_endpoints,43789
dstc,wire_length_um,414994
