name,figure,value
rpn_fft,bench_butterfly_units,4
rpn_fft,bench_record_cycles,3153
rpn_fft,cell_area_um2,873654
rpn_fft,core_area_um2,2.73912e+06
rpn_fft,die_area_um2,2.81073e+06
rpn_fft,excepted_endpoints,0
rpn_fft,exceptions,4
rpn_fft,hold_slack_ns,0.091077
rpn_fft,period_ns,8
rpn_fft,power_mw,92.7294
rpn_fft,setup_slack_ns,0.129622
rpn_fft,synth_cells,46855
rpn_fft,timed_endpoints,26558
rpn_fft,wire_length_um,4.66578e+06
sirtaki_rpn,bench_butterfly_units,1
sirtaki_rpn,bench_record_cycles,11345
sirtaki_rpn,cell_area_um2,2.46881e+06
sirtaki_rpn,core_area_um2,6.13052e+06
sirtaki_rpn,die_area_um2,6.23693e+06
sirtaki_rpn,excepted_endpoints,13794
sirtaki_rpn,exceptions,11
sirtaki_rpn,hold_slack_ns,0.085663
sirtaki_rpn,max_delays_ns,55
sirtaki_rpn,period_ns,8
sirtaki_rpn,power_mw,128.72
sirtaki_rpn,record_period_margin_cycles,1019
sirtaki_rpn,setup_slack_ns,0.386383
sirtaki_rpn,synth_cells,133619
sirtaki_rpn,timed_endpoints,90533
sirtaki_rpn,wire_length_um,9.00598e+06
sirtaki_rpn_b4,bench_butterfly_units,4
sirtaki_rpn_b4,bench_record_cycles,3153
sirtaki_rpn_b4,cell_area_um2,2.11483e+06
sirtaki_rpn_b4,core_area_um2,7.03709e+06
sirtaki_rpn_b4,die_area_um2,7.15104e+06
sirtaki_rpn_b4,excepted_endpoints,12832
sirtaki_rpn_b4,exceptions,11
sirtaki_rpn_b4,hold_slack_ns,0.094113
sirtaki_rpn_b4,max_delays_ns,55
sirtaki_rpn_b4,period_ns,8
sirtaki_rpn_b4,power_mw,194.874
sirtaki_rpn_b4,record_period_margin_cycles,763
sirtaki_rpn_b4,setup_slack_ns,0.298749
sirtaki_rpn_b4,synth_cells,116212
sirtaki_rpn_b4,timed_endpoints,76207
sirtaki_rpn_b4,wire_length_um,6.43641e+06
sirtaki_rpn_eco,bench_butterfly_units,1
sirtaki_rpn_eco,bench_record_cycles,11345
sirtaki_rpn_eco,cell_area_um2,2.46995e+06
sirtaki_rpn_eco,core_area_um2,6.13052e+06
sirtaki_rpn_eco,die_area_um2,6.23693e+06
sirtaki_rpn_eco,eco_cells,142
sirtaki_rpn_eco,excepted_endpoints,13712
sirtaki_rpn_eco,exceptions,10
sirtaki_rpn_eco,hold_slack_ns,0.085663
sirtaki_rpn_eco,max_delays_ns,49
sirtaki_rpn_eco,period_ns,8
sirtaki_rpn_eco,power_mw,128.905
sirtaki_rpn_eco,record_period_margin_cycles,1019
sirtaki_rpn_eco,setup_slack_ns,0.386383
sirtaki_rpn_eco,synth_cells,133192
sirtaki_rpn_eco,timed_endpoints,90573
sirtaki_rpn_eco,wire_length_um,9.02885e+06
sirtaki_rpn_eco_m1,base_layer_changes,0
sirtaki_rpn_eco_m1,bench_butterfly_units,1
sirtaki_rpn_eco_m1,bench_record_cycles,11345
sirtaki_rpn_eco_m1,cell_area_um2,2.46995e+06
sirtaki_rpn_eco_m1,core_area_um2,6.13052e+06
sirtaki_rpn_eco_m1,die_area_um2,6.23693e+06
sirtaki_rpn_eco_m1,excepted_endpoints,13712
sirtaki_rpn_eco_m1,exceptions,10
sirtaki_rpn_eco_m1,hold_slack_ns,0.085663
sirtaki_rpn_eco_m1,max_delays_ns,49
sirtaki_rpn_eco_m1,period_ns,8
sirtaki_rpn_eco_m1,power_mw,128.905
sirtaki_rpn_eco_m1,record_period_margin_cycles,1019
sirtaki_rpn_eco_m1,setup_slack_ns,0.386383
sirtaki_rpn_eco_m1,synth_cells,133702
sirtaki_rpn_eco_m1,timed_endpoints,90573
sirtaki_rpn_eco_m1,wire_length_um,9.02918e+06
