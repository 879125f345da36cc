name,figure,value
oduxc,bench_cycles,31975
oduxc,bench_slot_words_per_kcycle,1000
oduxc,cell_area_um2,12282.1
oduxc,core_area_um2,35108.6
oduxc,die_area_um2,36130.4
oduxc,excepted_endpoints,198
oduxc,exceptions,17
oduxc,hold_slack_ns,0.005517
oduxc,max_delays_ns,1
oduxc,period_ns,1
oduxc,power_mw,218.32
oduxc,setup_slack_ns,0.059119
oduxc,synth_cells,71346
oduxc,timed_endpoints,72833
oduxc,wire_length_um,935980
oduxc_fast,bench_cycles,34669
oduxc_fast,bench_slot_words_per_kcycle,1000
oduxc_fast,cell_area_um2,12163.4
oduxc_fast,core_area_um2,35108.6
oduxc_fast,die_area_um2,36130.4
oduxc_fast,excepted_endpoints,198
oduxc_fast,exceptions,17
oduxc_fast,hold_slack_ns,0.005222
oduxc_fast,max_delays_ns,0.909091
oduxc_fast,period_ns,0.909091
oduxc_fast,power_mw,232.139
oduxc_fast,setup_slack_ns,0.012676
oduxc_fast,synth_cells,71063
oduxc_fast,timed_endpoints,72831
oduxc_fast,wire_length_um,956174
