name,figure,value
acl_lookup,bench_cycles,61895
acl_lookup,bench_latency_cycles,12
acl_lookup,bench_mlookups_per_s,1107.28
acl_lookup,cell_area_um2,1587.59
acl_lookup,core_area_um2,32537.4
acl_lookup,die_area_um2,32614.4
acl_lookup,excepted_endpoints,0
acl_lookup,exceptions,4
acl_lookup,hold_slack_ns,0.015378
acl_lookup,period_ns,0.88889
acl_lookup,power_mw,81.8949
acl_lookup,setup_slack_ns,0.022009
acl_lookup,synth_cells,7785
acl_lookup,timed_endpoints,10074
acl_lookup,wire_length_um,273592
