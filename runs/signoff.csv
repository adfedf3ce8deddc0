name,figure,value
mesquite_sgf,bench_gather_cycles,16
mesquite_sgf,bench_lookup_latency,7
mesquite_sgf,cell_area_um2,3075.45
mesquite_sgf,core_area_um2,124465
mesquite_sgf,die_area_um2,127721
mesquite_sgf,excepted_endpoints,143
mesquite_sgf,exceptions,14
mesquite_sgf,hold_slack_ns,0.000489
mesquite_sgf,max_delays_ns,3.25
mesquite_sgf,period_ns,1.25
mesquite_sgf,power_mw,419.056
mesquite_sgf,setup_slack_ns,0
mesquite_sgf,synth_cells,11109
mesquite_sgf,timed_endpoints,17660
mesquite_sgf,wire_length_um,663110
sgf_bank,bench_gather_cycles,16
sgf_bank,bench_lookup_latency,7
sgf_bank,cell_area_um2,3985.63
sgf_bank,core_area_um2,9426.84
sgf_bank,die_area_um2,10284.4
sgf_bank,excepted_endpoints,0
sgf_bank,exceptions,6
sgf_bank,hold_slack_ns,0.012518
sgf_bank,period_ns,1.25
sgf_bank,power_mw,50.8033
sgf_bank,setup_slack_ns,0.006948
sgf_bank,synth_cells,18581
sgf_bank,timed_endpoints,28310
sgf_bank,wire_length_um,276363
