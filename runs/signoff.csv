name,figure,value
raglan_einj,bench_cycles,10943
raglan_einj,bench_gbps,512
raglan_einj,bench_latency_cycles,8
raglan_einj,cell_area_um2,19757.7
raglan_einj,core_area_um2,51093.7
raglan_einj,die_area_um2,53078
raglan_einj,excepted_endpoints,548
raglan_einj,exceptions,16
raglan_einj,hold_slack_ns,0.00064
raglan_einj,max_delays_ns,1
raglan_einj,period_ns,1
raglan_einj,power_mw,158.621
raglan_einj,setup_slack_ns,0.017571
raglan_einj,synth_cells,140266
raglan_einj,timed_endpoints,90016
raglan_einj,wire_length_um,1.01005e+06
