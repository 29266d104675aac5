name,figure,value
taniwha_dte,bench_cycles,3427
taniwha_dte,bench_rate_op0_elements_per_cycle,8
taniwha_dte,bench_rate_op1_elements_per_cycle,4.5
taniwha_dte,bench_rate_op2_elements_per_cycle,8
taniwha_dte,bench_rate_op3_elements_per_cycle,6
taniwha_dte,bench_rate_op4_elements_per_cycle,1.018
taniwha_dte,bench_throughput_gbps,74.85
taniwha_dte,cell_area_um2,30060.9
taniwha_dte,core_area_um2,89784.8
taniwha_dte,die_area_um2,92446.1
taniwha_dte,excepted_endpoints,178
taniwha_dte,exceptions,10
taniwha_dte,hold_slack_ns,0.00772
taniwha_dte,max_delays_ns,0.855
taniwha_dte,period_ns,0.855
taniwha_dte,power_mw,266.055
taniwha_dte,setup_slack_ns,0.016003
taniwha_dte,synth_cells,136258
taniwha_dte,timed_endpoints,185575
taniwha_dte,wire_length_um,2.10871e+06
