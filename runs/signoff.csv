name,figure,value
balta_frm,bench_rx_cycles_per_message,2
balta_frm,bench_tx_cycles_per_message,2
balta_frm,bench_tx_slot_fill_pct,100
balta_frm,cell_area_um2,14462.3
balta_frm,core_area_um2,49723.6
balta_frm,die_area_um2,51790.5
balta_frm,excepted_endpoints,9054
balta_frm,exceptions,21
balta_frm,hold_slack_ns,0.006371
balta_frm,max_delays_ns,10.904
balta_frm,period_ns,0.904
balta_frm,power_mw,64.5293
balta_frm,setup_slack_ns,0.003374
balta_frm,synth_cells,84380
balta_frm,timed_endpoints,75157
balta_frm,wire_length_um,641174
