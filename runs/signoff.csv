name,figure,value
chilkat_rtr,bench_head_latency_cycles,6
chilkat_rtr,bench_throughput_gbps,952.18
chilkat_rtr,cell_area_um2,13821.8
chilkat_rtr,core_area_um2,27747.3
chilkat_rtr,die_area_um2,29225.6
chilkat_rtr,excepted_endpoints,174
chilkat_rtr,exceptions,11
chilkat_rtr,hold_slack_ns,0.00658
chilkat_rtr,max_delays_ns,0.941
chilkat_rtr,period_ns,0.941
chilkat_rtr,power_mw,145.786
chilkat_rtr,setup_slack_ns,0.009074
chilkat_rtr,synth_cells,82184
chilkat_rtr,timed_endpoints,86507
chilkat_rtr,wire_length_um,751803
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
