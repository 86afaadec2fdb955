name,figure,value
didgeridoo_ru,bench_line_updates_per_kcycle,2001
didgeridoo_ru,cell_area_um2,10781.8
didgeridoo_ru,core_area_um2,31660.8
didgeridoo_ru,die_area_um2,33260.1
didgeridoo_ru,excepted_endpoints,16923
didgeridoo_ru,exceptions,27
didgeridoo_ru,hold_slack_ns,0.001861
didgeridoo_ru,max_delays_ns,40.352
didgeridoo_ru,period_ns,1.176
didgeridoo_ru,power_mw,68.792
didgeridoo_ru,setup_slack_ns,0.012957
didgeridoo_ru,synth_cells,74842
didgeridoo_ru,timed_endpoints,89105
didgeridoo_ru,wire_length_um,802598
