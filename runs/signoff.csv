name,figure,value
hopeite_acq,bench_idle_end_ns,117518
hopeite_acq,bench_idle_start_ns,91161
hopeite_acq,bench_load_end_ns,70258.4
hopeite_acq,bench_load_start_ns,52761
hopeite_acq,bench_offset_cycles,13.846
hopeite_acq,bench_search_offset_cycles,12
hopeite_acq,bench_track_latency_cycles,9
hopeite_acq,cell_area_um2,1.4633e+06
hopeite_acq,core_area_um2,4.14061e+06
hopeite_acq,die_area_um2,4.23185e+06
hopeite_acq,excepted_endpoints,24324
hopeite_acq,exceptions,11
hopeite_acq,hold_slack_ns,0.066925
hopeite_acq,max_delays_ns,46.8517
hopeite_acq,period_ns,7.2917
hopeite_acq,power_mw,32.6747
hopeite_acq,setup_slack_ns,0.149923
hopeite_acq,synth_cells,84412
hopeite_acq,timed_endpoints,103696
hopeite_acq,wire_length_um,6.69819e+06
