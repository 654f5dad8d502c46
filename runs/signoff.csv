name,figure,value
btb_bank,bench_allocs_per_kcycle,3000
btb_bank,bench_lookups_per_kcycle,1000
btb_bank,bench_rebuilt_branches_per_kcycle,4000
btb_bank,cell_area_um2,2787.16
btb_bank,core_area_um2,5585.01
btb_bank,die_area_um2,5668.7
btb_bank,excepted_endpoints,0
btb_bank,exceptions,2
btb_bank,hold_slack_ns,0.002164
btb_bank,period_ns,1.111
btb_bank,power_mw,13.474
btb_bank,setup_slack_ns,0.038346
btb_bank,synth_cells,15926
btb_bank,timed_endpoints,12702
btb_bank,wire_length_um,148014
btb_bank_b0,bench_allocs_per_kcycle,3000
btb_bank_b0,bench_lookups_per_kcycle,1000
btb_bank_b0,bench_rebuilt_branches_per_kcycle,4000
btb_bank_b0,cell_area_um2,2824.13
btb_bank_b0,cells_added_or_moved,302
btb_bank_b0,core_area_um2,5585.01
btb_bank_b0,die_area_um2,5668.7
btb_bank_b0,excepted_endpoints,0
btb_bank_b0,exceptions,2
btb_bank_b0,hold_slack_ns,0.000903
btb_bank_b0,period_ns,1.111
btb_bank_b0,power_mw,13.5088
btb_bank_b0,setup_slack_ns,0.03542
btb_bank_b0,synth_cells,15926
btb_bank_b0,timed_endpoints,12702
btb_bank_b0,wire_length_um,149550
btb_hist,bench_allocs_per_kcycle,3000
btb_hist,bench_lookups_per_kcycle,1000
btb_hist,bench_rebuilt_branches_per_kcycle,4000
btb_hist,cell_area_um2,1990.07
btb_hist,core_area_um2,4541.09
btb_hist,die_area_um2,4618.94
btb_hist,excepted_endpoints,0
btb_hist,exceptions,2
btb_hist,hold_slack_ns,0.007596
btb_hist,period_ns,1.111
btb_hist,power_mw,28.6923
btb_hist,setup_slack_ns,0.18904
btb_hist,synth_cells,13232
btb_hist,timed_endpoints,8486
btb_hist,wire_length_um,124375
btb_hist_b0,bench_allocs_per_kcycle,3000
btb_hist_b0,bench_lookups_per_kcycle,1000
btb_hist_b0,bench_rebuilt_branches_per_kcycle,4000
btb_hist_b0,cell_area_um2,2001.02
btb_hist_b0,cells_added_or_moved,78
btb_hist_b0,core_area_um2,4541.09
btb_hist_b0,die_area_um2,4618.94
btb_hist_b0,excepted_endpoints,0
btb_hist_b0,exceptions,2
btb_hist_b0,hold_slack_ns,0.002653
btb_hist_b0,period_ns,1.111
btb_hist_b0,power_mw,28.7194
btb_hist_b0,setup_slack_ns,0.156317
btb_hist_b0,synth_cells,13232
btb_hist_b0,timed_endpoints,8486
btb_hist_b0,wire_length_um,125346
longbill_btb,bench_allocs_per_kcycle,3000
longbill_btb,bench_lookups_per_kcycle,1000
longbill_btb,bench_rebuilt_branches_per_kcycle,4000
longbill_btb,cell_area_um2,2514.53
longbill_btb,core_area_um2,46116.2
longbill_btb,die_area_um2,46441.4
longbill_btb,excepted_endpoints,0
longbill_btb,exceptions,2
longbill_btb,hold_slack_ns,0.001253
longbill_btb,period_ns,1.111
longbill_btb,power_mw,94.0715
longbill_btb,setup_slack_ns,0.127548
longbill_btb,synth_cells,8392
longbill_btb,timed_endpoints,15630
longbill_btb,wire_length_um,300774
longbill_btb_b0,bench_allocs_per_kcycle,3000
longbill_btb_b0,bench_lookups_per_kcycle,1000
longbill_btb_b0,bench_rebuilt_branches_per_kcycle,4000
longbill_btb_b0,cell_area_um2,2536.31
longbill_btb_b0,cells_added_or_moved,165
longbill_btb_b0,core_area_um2,46116.2
longbill_btb_b0,die_area_um2,46441.4
longbill_btb_b0,excepted_endpoints,0
longbill_btb_b0,exceptions,2
longbill_btb_b0,hold_slack_ns,0.002077
longbill_btb_b0,period_ns,1.111
longbill_btb_b0,power_mw,94.3367
longbill_btb_b0,setup_slack_ns,0.128338
longbill_btb_b0,synth_cells,8392
longbill_btb_b0,timed_endpoints,15630
longbill_btb_b0,wire_length_um,300600
