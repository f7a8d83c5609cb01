name,figure,value
sirtaki_rpn,bench_butterfly_units,1
sirtaki_rpn,bench_record_cycles,11345
sirtaki_rpn,cell_area_um2,2.45491e+06
sirtaki_rpn,core_area_um2,6.13052e+06
sirtaki_rpn,die_area_um2,6.23693e+06
sirtaki_rpn,excepted_endpoints,13662
sirtaki_rpn,exceptions,11
sirtaki_rpn,hold_slack_ns,0.063105
sirtaki_rpn,max_delays_ns,55
sirtaki_rpn,period_ns,8
sirtaki_rpn,power_mw,175.718
sirtaki_rpn,record_period_margin_cycles,1019
sirtaki_rpn,setup_slack_ns,0.195235
sirtaki_rpn,synth_cells,130782
sirtaki_rpn,timed_endpoints,89737
sirtaki_rpn,wire_length_um,8.56566e+06
