name,figure,value
chilkat_rtr,bench_head_latency_cycles,6
chilkat_rtr,bench_throughput_gbps,952.18
chilkat_rtr,cell_area_um2,12775.7
chilkat_rtr,core_area_um2,27747.3
chilkat_rtr,die_area_um2,29225.6
chilkat_rtr,excepted_endpoints,328
chilkat_rtr,exceptions,16
chilkat_rtr,hold_slack_ns,0.005771
chilkat_rtr,max_delays_ns,0.941
chilkat_rtr,period_ns,0.941
chilkat_rtr,power_mw,145.258
chilkat_rtr,setup_slack_ns,0.005003
chilkat_rtr,synth_cells,74107
chilkat_rtr,timed_endpoints,67976
chilkat_rtr,wire_length_um,702989
chilkat_rtr_eco1,bench_head_latency_cycles,6
chilkat_rtr_eco1,bench_throughput_gbps,952.18
chilkat_rtr_eco1,cell_area_um2,12443.4
chilkat_rtr_eco1,core_area_um2,27747.3
chilkat_rtr_eco1,die_area_um2,29225.6
chilkat_rtr_eco1,excepted_endpoints,328
chilkat_rtr_eco1,exceptions,16
chilkat_rtr_eco1,hold_slack_ns,0.004902
chilkat_rtr_eco1,max_delays_ns,0.941
chilkat_rtr_eco1,period_ns,0.941
chilkat_rtr_eco1,power_mw,144.25
chilkat_rtr_eco1,setup_slack_ns,0.015739
chilkat_rtr_eco1,synth_cells,72481
chilkat_rtr_eco1,timed_endpoints,67224
chilkat_rtr_eco1,wire_length_um,667537
