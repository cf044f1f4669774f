name,figure,value
charadrius_loe,bench_intake_gbps,51.2
charadrius_loe,bench_media_gbps,51.2
charadrius_loe,cell_area_um2,11823.5
charadrius_loe,core_area_um2,57032.3
charadrius_loe,die_area_um2,59136.5
charadrius_loe,excepted_endpoints,274
charadrius_loe,exceptions,14
charadrius_loe,hold_slack_ns,-0.013085
charadrius_loe,max_delays_ns,1.25
charadrius_loe,period_ns,1.25
charadrius_loe,power_mw,236.147
charadrius_loe,setup_slack_ns,0.00121
charadrius_loe,synth_cells,66691
charadrius_loe,timed_endpoints,74716
charadrius_loe,wire_length_um,684191
