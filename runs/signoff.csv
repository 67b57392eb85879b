name,figure,value
dmr,bench_block_cycles,400
dmr,bench_direct_cycles,64
dmr,bench_pass_cycles,1
dmr,bench_result_cycles,449
dmr,cell_area_um2,19943.7
dmr,core_area_um2,48372.4
dmr,die_area_um2,49386
dmr,excepted_endpoints,0
dmr,exceptions,1
dmr,hold_slack_ns,0.001605
dmr,period_ns,0.943
dmr,power_mw,71.3553
dmr,setup_slack_ns,0.012441
dmr,synth_cells,126513
dmr,timed_endpoints,126070
dmr,wire_length_um,853838
