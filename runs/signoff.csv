name,figure,value
srsf_ru-final,cell_area_um2,8004.45
srsf_ru-final,core_area_um2,21116.2
srsf_ru-final,die_area_um2,21770.4
srsf_ru-final,excepted_endpoints,0
srsf_ru-final,exceptions,4
srsf_ru-final,hold_slack_ns,0.009546
srsf_ru-final,logic_power_mw,32.9388
srsf_ru-final,period_ns,0.714
srsf_ru-final,power_mw,73.0203
srsf_ru-final,setup_slack_ns,0.003043
srsf_ru-final,synth_cells,51619
srsf_ru-final,timed_endpoints,26390
srsf_ru-final,wire_length_um,321789
srsf_top-final,bench_decision_cycles,6633
srsf_top-final,bench_symbol_cycles,6528
srsf_top-final,cell_area_um2,9987.93
srsf_top-final,core_area_um2,125574
srsf_top-final,die_area_um2,127217
srsf_top-final,excepted_endpoints,348
srsf_top-final,exceptions,10
srsf_top-final,hold_slack_ns,0.009624
srsf_top-final,logic_power_mw,25.1574
srsf_top-final,max_delays_ns,10.714
srsf_top-final,period_ns,0.714
srsf_top-final,power_mw,357.227
srsf_top-final,setup_slack_ns,0.013147
srsf_top-final,synth_cells,44040
srsf_top-final,timed_endpoints,65696
srsf_top-final,wire_length_um,817063
