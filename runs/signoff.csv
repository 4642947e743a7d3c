name,figure,value
hbmc_chan,bench_cycles,3609
hbmc_chan,bench_line_rate_pct,85
hbmc_chan,bench_pick_order_late_cycles,0
hbmc_chan,cell_area_um2,7364.62
hbmc_chan,core_area_um2,12022.3
hbmc_chan,die_area_um2,12567.2
hbmc_chan,excepted_endpoints,14272
hbmc_chan,exceptions,21
hbmc_chan,hold_slack_ns,0.003209
hbmc_chan,max_delays_ns,7.193
hbmc_chan,period_ns,0.943
hbmc_chan,power_mw,7.73713
hbmc_chan,setup_slack_ns,0.005016
hbmc_chan,synth_cells,49410
hbmc_chan,timed_endpoints,22142
hbmc_chan,wire_length_um,367054
