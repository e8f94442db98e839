name,figure,value
srsf_ru-final,cell_area_um2,8015.95
srsf_ru-final,core_area_um2,21116.2
srsf_ru-final,die_area_um2,21770.4
srsf_ru-final,excepted_endpoints,0
srsf_ru-final,exceptions,4
srsf_ru-final,hold_slack_ns,0.009635
srsf_ru-final,period_ns,0.714
srsf_ru-final,power_mw,79.7636
srsf_ru-final,setup_slack_ns,0.005826
srsf_ru-final,synth_cells,51295
srsf_ru-final,timed_endpoints,26394
srsf_ru-final,wire_length_um,323508
srsf_top-final,bench_decision_cycles,6633
srsf_top-final,bench_symbol_cycles,6528
srsf_top-final,cell_area_um2,10499.2
srsf_top-final,core_area_um2,125574
srsf_top-final,die_area_um2,127217
srsf_top-final,excepted_endpoints,348
srsf_top-final,exceptions,10
srsf_top-final,hold_slack_ns,0.009714
srsf_top-final,max_delays_ns,10.714
srsf_top-final,period_ns,0.714
srsf_top-final,power_mw,388.93
srsf_top-final,setup_slack_ns,0.002509
srsf_top-final,synth_cells,45536
srsf_top-final,timed_endpoints,65814
srsf_top-final,wire_length_um,996594
