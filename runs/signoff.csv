name,figure,value
raglan_einj,bench_cycles,13803
raglan_einj,bench_gbps,512
raglan_einj,bench_latency_cycles,8
raglan_einj,cell_area_um2,20457.1
raglan_einj,core_area_um2,51093.7
raglan_einj,die_area_um2,53078
raglan_einj,excepted_endpoints,544
raglan_einj,exceptions,17
raglan_einj,hold_slack_ns,0.003438
raglan_einj,max_delays_ns,1
raglan_einj,period_ns,1
raglan_einj,power_mw,159.606
raglan_einj,setup_slack_ns,-0.035958
raglan_einj,timed_endpoints,72146
