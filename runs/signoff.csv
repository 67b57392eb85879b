name,figure,value
dmr,bench_block_cycles,400
dmr,bench_direct_cycles,64
dmr,bench_pass_cycles,1
dmr,bench_result_cycles,449
dmr,cell_area_um2,19689.7
dmr,core_area_um2,48372.4
dmr,die_area_um2,49386
dmr,excepted_endpoints,0
dmr,exceptions,2
dmr,hold_slack_ns,-0.009434
dmr,period_ns,0.943
dmr,power_mw,88.7593
dmr,setup_slack_ns,-0.028662
dmr,synth_cells,124523
dmr,timed_endpoints,100144
dmr,wire_length_um,973140
