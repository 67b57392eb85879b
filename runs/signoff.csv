name,figure,value
dmr,bench_block_cycles,400
dmr,bench_direct_cycles,64
dmr,bench_pass_cycles,1
dmr,bench_result_cycles,449
dmr,cell_area_um2,20655.6
dmr,core_area_um2,48372.4
dmr,die_area_um2,49386
dmr,excepted_endpoints,0
dmr,exceptions,1
dmr,hold_slack_ns,0.000308
dmr,period_ns,0.943
dmr,power_mw,96.4519
dmr,setup_slack_ns,0.012474
dmr,synth_cells,125976
dmr,timed_endpoints,137746
dmr,wire_length_um,899730
