name,figure,value
rob_bank,bench_bank_drain_rate,0.5
rob_bank,bench_bank_ingress_rate,0.987
rob_bank,bench_credit_wait_max,34
rob_bank,bench_egress_credit_cycles,10
rob_bank,bench_egress_pauses,30
rob_bank,bench_far_seen_first_report_cycles,332
rob_bank,bench_ingress_rate_pct,99.76
rob_bank,bench_rtx_first_report_cycles,289
rob_bank,bench_workload_credit_wait_max,37
rob_bank,cell_area_um2,6966.4
rob_bank,core_area_um2,28457.2
rob_bank,die_area_um2,29937.6
rob_bank,excepted_endpoints,0
rob_bank,exceptions,3
rob_bank,hold_slack_ns,0.010752
rob_bank,period_ns,0.64
rob_bank,power_mw,62.0258
rob_bank,setup_slack_ns,0.015316
rob_bank,synth_cells,33118
rob_bank,timed_endpoints,63981
rob_bank,wire_length_um,323357
rob_engine,bench_bank_drain_rate,0.5
rob_engine,bench_bank_ingress_rate,0.987
rob_engine,bench_credit_wait_max,34
rob_engine,bench_egress_credit_cycles,10
rob_engine,bench_egress_pauses,30
rob_engine,bench_far_seen_first_report_cycles,332
rob_engine,bench_ingress_rate_pct,99.76
rob_engine,bench_rtx_first_report_cycles,289
rob_engine,bench_workload_credit_wait_max,37
rob_engine,cell_area_um2,7506.57
rob_engine,core_area_um2,397901
rob_engine,die_area_um2,403705
rob_engine,excepted_endpoints,8
rob_engine,exceptions,6
rob_engine,hold_slack_ns,0.006921
rob_engine,max_delays_ns,0.64
rob_engine,period_ns,0.64
rob_engine,power_mw,556.066
rob_engine,setup_slack_ns,0.00494
rob_engine,synth_cells,32202
rob_engine,timed_endpoints,61147
rob_engine,wire_length_um,1.66973e+06
