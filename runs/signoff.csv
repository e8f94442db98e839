name,figure,value
srsf_ru-final,cell_area_um2,8139.78
srsf_ru-final,core_area_um2,21116.2
srsf_ru-final,die_area_um2,21770.4
srsf_ru-final,excepted_endpoints,0
srsf_ru-final,exceptions,4
srsf_ru-final,hold_slack_ns,0.007677
srsf_ru-final,logic_power_mw,33.2289
srsf_ru-final,period_ns,0.714
srsf_ru-final,power_mw,73.3216
srsf_ru-final,setup_slack_ns,0.006076
srsf_ru-final,synth_cells,52289
srsf_ru-final,timed_endpoints,26384
srsf_ru-final,wire_length_um,327650
srsf_top-final,bench_decision_cycles,6633
srsf_top-final,bench_symbol_cycles,6528
srsf_top-final,cell_area_um2,10122.8
srsf_top-final,core_area_um2,125574
srsf_top-final,die_area_um2,127217
srsf_top-final,excepted_endpoints,348
srsf_top-final,exceptions,10
srsf_top-final,hold_slack_ns,0.008817
srsf_top-final,logic_power_mw,26.1951
srsf_top-final,max_delays_ns,10.714
srsf_top-final,period_ns,0.714
srsf_top-final,power_mw,359.488
srsf_top-final,setup_slack_ns,0.018877
srsf_top-final,synth_cells,43430
srsf_top-final,timed_endpoints,65704
srsf_top-final,wire_length_um,843239
