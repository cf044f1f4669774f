name,figure,value
charadrius_loe,bench_intake_gbps,51.2
charadrius_loe,bench_media_gbps,51.2
charadrius_loe,cell_area_um2,11375.9
charadrius_loe,core_area_um2,57032.3
charadrius_loe,die_area_um2,59136.5
charadrius_loe,excepted_endpoints,27938
charadrius_loe,exceptions,16
charadrius_loe,hold_slack_ns,0.010695
charadrius_loe,max_delays_ns,1.25
charadrius_loe,period_ns,1.25
charadrius_loe,power_mw,234.313
charadrius_loe,setup_slack_ns,0.007751
charadrius_loe,synth_cells,70093
charadrius_loe,timed_endpoints,75987
charadrius_loe,wire_length_um,663889
charadrius_loe_eco,bench_intake_gbps,51.2
charadrius_loe_eco,bench_media_gbps,51.2
charadrius_loe_eco,cell_area_um2,11404.3
charadrius_loe_eco,core_area_um2,57032.3
charadrius_loe_eco,die_area_um2,59136.5
charadrius_loe_eco,excepted_endpoints,27948
charadrius_loe_eco,exceptions,16
charadrius_loe_eco,hold_slack_ns,0.010518
charadrius_loe_eco,max_delays_ns,1.25
charadrius_loe_eco,period_ns,1.25
charadrius_loe_eco,power_mw,234.332
charadrius_loe_eco,setup_slack_ns,0.005062
charadrius_loe_eco,synth_cells,68460
charadrius_loe_eco,timed_endpoints,76002
charadrius_loe_eco,wire_length_um,670898
