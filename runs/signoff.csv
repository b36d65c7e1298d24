name,figure,value
ansd,bench_sustained_pct,86.55
ansd,cell_area_um2,7377.2
ansd,core_area_um2,28145.1
ansd,die_area_um2,28889.8
ansd,excepted_endpoints,0
ansd,exceptions,2
ansd,hold_slack_ns,0.000567
ansd,period_ns,1.176
ansd,power_mw,70.5587
ansd,setup_slack_ns,0.104401
ansd,synth_cells,42768
ansd,timed_endpoints,48974
ansd,wire_length_um,301214
ansd_eco,bench_sustained_pct,86.55
ansd_eco,cell_area_um2,7383.92
ansd_eco,core_area_um2,28145.1
ansd_eco,die_area_um2,28889.8
ansd_eco,excepted_endpoints,0
ansd_eco,exceptions,2
ansd_eco,hold_slack_ns,0.001071
ansd_eco,period_ns,1.176
ansd_eco,power_mw,70.6076
ansd_eco,setup_slack_ns,0.10468
ansd_eco,synth_cells,42768
ansd_eco,timed_endpoints,48974
ansd_eco,wire_length_um,309607
