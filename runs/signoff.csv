name,figure,value
lyrebird,bench_cycles,140247
lyrebird,bench_event_interval_cycles,2
lyrebird,bench_update_interval_cycles,24
lyrebird,cell_area_um2,1.69042e+06
lyrebird,core_area_um2,6.7885e+06
lyrebird,die_area_um2,7.03058e+06
lyrebird,excepted_endpoints,4916
lyrebird,exceptions,25
lyrebird,hold_slack_ns,0.031122
lyrebird,max_delays_ns,58.333
lyrebird,period_ns,8.333
lyrebird,power_mw,97.0227
lyrebird,setup_slack_ns,0.047152
lyrebird,synth_cells,197444
lyrebird,timed_endpoints,40841
lyrebird,wire_length_um,7.82272e+06
