name,figure,value
srsf_ru-final,cell_area_um2,8242.22
srsf_ru-final,core_area_um2,21116.2
srsf_ru-final,die_area_um2,21770.4
srsf_ru-final,excepted_endpoints,0
srsf_ru-final,exceptions,4
srsf_ru-final,hold_slack_ns,0.00905
srsf_ru-final,period_ns,0.714
srsf_ru-final,power_mw,81.1849
srsf_ru-final,setup_slack_ns,0.01481
srsf_ru-final,synth_cells,51295
srsf_ru-final,timed_endpoints,26108
srsf_ru-final,wire_length_um,326773
srsf_top-final,bench_decision_cycles,6633
srsf_top-final,bench_symbol_cycles,6528
srsf_top-final,cell_area_um2,10778.4
srsf_top-final,core_area_um2,125574
srsf_top-final,die_area_um2,127217
srsf_top-final,excepted_endpoints,348
srsf_top-final,exceptions,10
srsf_top-final,hold_slack_ns,0.003787
srsf_top-final,max_delays_ns,10.714
srsf_top-final,period_ns,0.714
srsf_top-final,power_mw,394.752
srsf_top-final,setup_slack_ns,-0.049076
srsf_top-final,synth_cells,43629
srsf_top-final,timed_endpoints,65126
srsf_top-final,wire_length_um,1.07732e+06
