name,figure,value
dmr,bench_block_cycles,400
dmr,bench_direct_cycles,64
dmr,bench_pass_cycles,1
dmr,bench_result_cycles,449
dmr,cell_area_um2,19951.9
dmr,core_area_um2,48372.4
dmr,die_area_um2,49386
dmr,excepted_endpoints,0
dmr,exceptions,1
dmr,hold_slack_ns,0.00073
dmr,period_ns,0.943
dmr,power_mw,71.3259
dmr,setup_slack_ns,0.009266
dmr,synth_cells,127051
dmr,timed_endpoints,126822
dmr,wire_length_um,868673
dmr_rate,bench_block_cycles,400
dmr_rate,bench_direct_cycles,64
dmr_rate,bench_pass_cycles,1
dmr_rate,bench_result_cycles,449
dmr_rate,cell_area_um2,20018.1
dmr_rate,core_area_um2,48372.4
dmr_rate,die_area_um2,49386
dmr_rate,excepted_endpoints,0
dmr_rate,exceptions,1
dmr_rate,hold_slack_ns,0.001534
dmr_rate,period_ns,0.943
dmr_rate,power_mw,71.5063
dmr_rate,setup_slack_ns,0.010948
dmr_rate,synth_cells,126905
dmr_rate,timed_endpoints,126460
dmr_rate,wire_length_um,859338
