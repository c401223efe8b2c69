name,figure,value
lyrebird,bench_cycles,140247
lyrebird,bench_event_interval_cycles,2
lyrebird,bench_update_interval_cycles,24
lyrebird,cell_area_um2,1.71228e+06
lyrebird,core_area_um2,6.7885e+06
lyrebird,die_area_um2,7.03058e+06
lyrebird,excepted_endpoints,4950
lyrebird,exceptions,25
lyrebird,hold_slack_ns,0.035812
lyrebird,max_delays_ns,58.333
lyrebird,period_ns,8.333
lyrebird,power_mw,101.391
lyrebird,setup_slack_ns,0.064159
lyrebird,synth_cells,199957
lyrebird,timed_endpoints,41125
lyrebird,wire_length_um,8.23706e+06
lyrebird_eco,bench_cycles,140247
lyrebird_eco,bench_event_interval_cycles,2
lyrebird_eco,bench_update_interval_cycles,24
lyrebird_eco,cell_area_um2,1.71855e+06
lyrebird_eco,core_area_um2,6.7885e+06
lyrebird_eco,die_area_um2,7.03058e+06
lyrebird_eco,eco_cells_changed,385
lyrebird_eco,excepted_endpoints,4964
lyrebird_eco,exceptions,25
lyrebird_eco,hold_slack_ns,0.035812
lyrebird_eco,max_delays_ns,58.333
lyrebird_eco,period_ns,8.333
lyrebird_eco,power_mw,101.633
lyrebird_eco,setup_slack_ns,-0.059887
lyrebird_eco,synth_cells,200404
lyrebird_eco,timed_endpoints,41167
lyrebird_eco,wire_length_um,8.29778e+06
