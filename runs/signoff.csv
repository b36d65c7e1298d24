name,figure,value
ansd,bench_sustained_pct,86.55
ansd,cell_area_um2,7392.37
ansd,core_area_um2,28145.1
ansd,die_area_um2,28889.8
ansd,excepted_endpoints,0
ansd,exceptions,2
ansd,hold_slack_ns,0.004749
ansd,period_ns,1.176
ansd,power_mw,70.535
ansd,setup_slack_ns,0.052394
ansd,synth_cells,42508
ansd,timed_endpoints,49004
ansd,wire_length_um,301106
ansd_eco,bench_sustained_pct,86.55
ansd_eco,cell_area_um2,7398.65
ansd_eco,core_area_um2,28145.1
ansd_eco,die_area_um2,28889.8
ansd_eco,excepted_endpoints,0
ansd_eco,exceptions,2
ansd_eco,hold_slack_ns,0.004527
ansd_eco,period_ns,1.176
ansd_eco,power_mw,70.5836
ansd_eco,setup_slack_ns,0.052368
ansd_eco,synth_cells,42508
ansd_eco,timed_endpoints,49004
ansd_eco,wire_length_um,309517
