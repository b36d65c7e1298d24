name,figure,value
ansd,bench_sustained_pct,86.55
ansd,cell_area_um2,7383.53
ansd,core_area_um2,28145.1
ansd,die_area_um2,28889.8
ansd,excepted_endpoints,0
ansd,exceptions,2
ansd,hold_slack_ns,0.002572
ansd,period_ns,1.176
ansd,power_mw,70.5396
ansd,setup_slack_ns,0.106674
ansd,synth_cells,42768
ansd,timed_endpoints,48974
ansd,wire_length_um,301178
ansd_eco,bench_sustained_pct,86.55
ansd_eco,cell_area_um2,7392.89
ansd_eco,core_area_um2,28145.1
ansd_eco,die_area_um2,28889.8
ansd_eco,excepted_endpoints,0
ansd_eco,exceptions,2
ansd_eco,hold_slack_ns,0.002771
ansd_eco,period_ns,1.176
ansd_eco,power_mw,70.5834
ansd_eco,setup_slack_ns,0.096069
ansd_eco,synth_cells,42768
ansd_eco,timed_endpoints,48974
ansd_eco,wire_length_um,309208
