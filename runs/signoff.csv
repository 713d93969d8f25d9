name,figure,value
aitne_xts,bench_resume_latency_cycles,5
aitne_xts,bench_sector_cycles,772
aitne_xts,cell_area_um2,15206.6
aitne_xts,core_area_um2,48037
aitne_xts,die_area_um2,49047.1
aitne_xts,excepted_endpoints,620
aitne_xts,exceptions,15
aitne_xts,hold_slack_ns,0.003563
aitne_xts,logic_power_mw,46.3396
aitne_xts,max_delays_ns,1
aitne_xts,period_ns,1
aitne_xts,power_mw,133.885
aitne_xts,setup_slack_ns,0.004829
aitne_xts,synth_cells,96760
aitne_xts,timed_endpoints,85526
aitne_xts,wire_length_um,921895
