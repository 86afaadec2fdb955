name,figure,value
didgeridoo_ru,bench_line_updates_per_kcycle,2001
didgeridoo_ru,cell_area_um2,10712.7
didgeridoo_ru,core_area_um2,30367.5
didgeridoo_ru,die_area_um2,31932.3
didgeridoo_ru,excepted_endpoints,17000
didgeridoo_ru,exceptions,24
didgeridoo_ru,hold_slack_ns,0.002274
didgeridoo_ru,max_delays_ns,40.352
didgeridoo_ru,period_ns,1.176
didgeridoo_ru,power_mw,66.0222
didgeridoo_ru,setup_slack_ns,0.004173
didgeridoo_ru,synth_cells,65262
didgeridoo_ru,timed_endpoints,90757
didgeridoo_ru,wire_length_um,802539
