name,figure,value
sirtaki_rpn,bench_butterfly_units,1
sirtaki_rpn,bench_record_cycles,11345
sirtaki_rpn,cell_area_um2,2.43838e+06
sirtaki_rpn,core_area_um2,6.13052e+06
sirtaki_rpn,die_area_um2,6.23693e+06
sirtaki_rpn,excepted_endpoints,13662
sirtaki_rpn,exceptions,11
sirtaki_rpn,hold_slack_ns,0.030263
sirtaki_rpn,max_delays_ns,55
sirtaki_rpn,period_ns,8
sirtaki_rpn,power_mw,175.609
sirtaki_rpn,record_period_margin_cycles,1019
sirtaki_rpn,setup_slack_ns,0.338268
sirtaki_rpn,synth_cells,130782
sirtaki_rpn,timed_endpoints,89737
sirtaki_rpn,wire_length_um,8.5735e+06
sirtaki_rpn_eco,bench_butterfly_units,1
sirtaki_rpn_eco,bench_record_cycles,11345
sirtaki_rpn_eco,cell_area_um2,2.43947e+06
sirtaki_rpn_eco,core_area_um2,6.13052e+06
sirtaki_rpn_eco,die_area_um2,6.23693e+06
sirtaki_rpn_eco,eco_cells,142
sirtaki_rpn_eco,excepted_endpoints,13580
sirtaki_rpn_eco,exceptions,10
sirtaki_rpn_eco,hold_slack_ns,0.030263
sirtaki_rpn_eco,max_delays_ns,49
sirtaki_rpn_eco,period_ns,8
sirtaki_rpn_eco,power_mw,175.794
sirtaki_rpn_eco,record_period_margin_cycles,1019
sirtaki_rpn_eco,setup_slack_ns,0.399572
sirtaki_rpn_eco,synth_cells,131138
sirtaki_rpn_eco,timed_endpoints,89777
sirtaki_rpn_eco,wire_length_um,8.59036e+06
