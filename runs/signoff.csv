name,figure,value
ansd,bench_sustained_pct,86.55
ansd,cell_area_um2,7903.88
ansd,core_area_um2,28145.1
ansd,die_area_um2,28889.8
ansd,excepted_endpoints,0
ansd,exceptions,2
ansd,hold_slack_ns,-0.012125
ansd,period_ns,1.176
ansd,power_mw,70.9531
ansd,setup_slack_ns,0.104548
ansd,synth_cells,42768
ansd,timed_endpoints,47778
ansd,wire_length_um,315173
