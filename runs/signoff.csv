name,figure,value
portofino_pex,bench_check_interval_cycles,2
portofino_pex,bench_check_latency_cycles,6
portofino_pex,bench_write_interval_cycles,2
portofino_pex,cell_area_um2,15459.5
portofino_pex,core_area_um2,73180.2
portofino_pex,die_area_um2,73482
portofino_pex,die_aspect,1.49099
portofino_pex,excepted_endpoints,17638
portofino_pex,exceptions,15
portofino_pex,hold_slack_ns,0.00018
portofino_pex,max_delays_ns,10.8888
portofino_pex,period_ns,0.8888
portofino_pex,power_mw,174.899
portofino_pex,setup_slack_ns,0.006347
portofino_pex,synth_cells,89595
portofino_pex,timed_endpoints,103029
portofino_pex,wire_length_um,868806
portofino_pex_eco,bench_check_interval_cycles,2
portofino_pex_eco,bench_check_latency_cycles,6
portofino_pex_eco,bench_write_interval_cycles,2
portofino_pex_eco,cell_area_um2,15664.8
portofino_pex_eco,core_area_um2,73180.2
portofino_pex_eco,die_area_um2,73482
portofino_pex_eco,die_aspect,1.49099
portofino_pex_eco,excepted_endpoints,18172
portofino_pex_eco,exceptions,15
portofino_pex_eco,hold_slack_ns,0.002233
portofino_pex_eco,max_delays_ns,10.8888
portofino_pex_eco,period_ns,0.8888
portofino_pex_eco,power_mw,175.088
portofino_pex_eco,setup_slack_ns,0.000508
portofino_pex_eco,synth_cells,90381
portofino_pex_eco,timed_endpoints,104357
portofino_pex_eco,wire_length_um,903418
