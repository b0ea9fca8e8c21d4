name,figure,value
sheepshead_wds,bench_cycles,4504
sheepshead_wds,bench_write_bursts_per_kcycle,2000
sheepshead_wds,bench_write_bursts_per_kcycle_bound,2000
sheepshead_wds,bench_write_bursts_per_kcycle_lag128,1693
sheepshead_wds,cell_area_um2,5606.72
sheepshead_wds,core_area_um2,107313
sheepshead_wds,die_area_um2,108160
sheepshead_wds,excepted_endpoints,6502
sheepshead_wds,exceptions,14
sheepshead_wds,hold_slack_ns,0.008712
sheepshead_wds,max_delays_ns,0.941
sheepshead_wds,period_ns,0.941
sheepshead_wds,power_mw,210.008
sheepshead_wds,setup_slack_ns,0.033326
sheepshead_wds,synth_cells,23240
sheepshead_wds,timed_endpoints,27848
sheepshead_wds,wire_length_um,764826
wds_chan,bench_cycles,4504
wds_chan,bench_write_bursts_per_kcycle,2000
wds_chan,bench_write_bursts_per_kcycle_bound,2000
wds_chan,bench_write_bursts_per_kcycle_lag128,1693
wds_chan,cell_area_um2,3158.42
wds_chan,core_area_um2,4975.86
wds_chan,die_area_um2,5162.4
wds_chan,excepted_endpoints,5367
wds_chan,exceptions,17
wds_chan,hold_slack_ns,0.005316
wds_chan,max_delays_ns,0.941
wds_chan,period_ns,0.941
wds_chan,power_mw,5.53222
wds_chan,setup_slack_ns,0.016158
wds_chan,synth_cells,15515
wds_chan,timed_endpoints,14556
wds_chan,wire_length_um,105051
