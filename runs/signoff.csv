name,figure,value
didgeridoo_ru,bench_line_updates_per_kcycle,2001
didgeridoo_ru,cell_area_um2,11023.4
didgeridoo_ru,core_area_um2,31660.8
didgeridoo_ru,die_area_um2,33260.1
didgeridoo_ru,excepted_endpoints,6124
didgeridoo_ru,exceptions,20
didgeridoo_ru,hold_slack_ns,-0.459005
didgeridoo_ru,max_delays_ns,31.176
didgeridoo_ru,period_ns,1.176
didgeridoo_ru,power_mw,94.6668
didgeridoo_ru,setup_slack_ns,-7.34094
didgeridoo_ru,synth_cells,74842
didgeridoo_ru,timed_endpoints,89158
didgeridoo_ru,wire_length_um,808910
