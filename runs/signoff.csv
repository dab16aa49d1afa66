name,figure,value
eqm_link,bench_credit_to_deq_cycles,7
eqm_link,bench_dequeue_rate_pct,100
eqm_link,bench_enqueue_rate_pct,100
eqm_link,bench_enqueue_to_deq_cycles,10
eqm_link,cell_area_um2,3425.08
eqm_link,core_area_um2,15159.5
eqm_link,die_area_um2,15701.1
eqm_link,excepted_endpoints,0
eqm_link,exceptions,2
eqm_link,hold_slack_ns,0.003368
eqm_link,period_ns,1.111
eqm_link,power_mw,59.1978
eqm_link,setup_slack_ns,0.00377
eqm_link,synth_cells,22307
eqm_link,timed_endpoints,17148
eqm_link,wire_length_um,227255
eqm_top,bench_ahb_access_cycles,14
eqm_top,bench_credit_latency_cycles,12
eqm_top,bench_dequeue_rate_pct,100
eqm_top,bench_enqueue_latency_cycles,14
eqm_top,bench_enqueue_rate_pct,100
eqm_top,cell_area_um2,7355.51
eqm_top,core_area_um2,190537
eqm_top,die_area_um2,192582
eqm_top,excepted_endpoints,312
eqm_top,exceptions,10
eqm_top,hold_slack_ns,0.001138
eqm_top,max_delays_ns,3.611
eqm_top,period_ns,1.111
eqm_top,power_mw,486.835
eqm_top,setup_slack_ns,0.007248
eqm_top,synth_cells,32804
eqm_top,timed_endpoints,34816
eqm_top,wire_length_um,929162
