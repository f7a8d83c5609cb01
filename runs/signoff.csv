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
sirtaki_rpn,cell_area_um2,2.44581e+06
sirtaki_rpn,core_area_um2,6.13052e+06
sirtaki_rpn,die_area_um2,6.23693e+06
sirtaki_rpn,excepted_endpoints,13726
sirtaki_rpn,exceptions,11
sirtaki_rpn,hold_slack_ns,0.05754
sirtaki_rpn,max_delays_ns,55
sirtaki_rpn,period_ns,8
sirtaki_rpn,power_mw,126.985
sirtaki_rpn,record_period_margin_cycles,1019
sirtaki_rpn,setup_slack_ns,0.354782
sirtaki_rpn,synth_cells,130868
sirtaki_rpn,timed_endpoints,89945
sirtaki_rpn,wire_length_um,8.39951e+06
sirtaki_rpn_b4,bench_butterfly_units,4
sirtaki_rpn_b4,bench_record_cycles,3153
sirtaki_rpn_b4,cell_area_um2,2.09014e+06
sirtaki_rpn_b4,core_area_um2,7.03709e+06
sirtaki_rpn_b4,die_area_um2,7.15104e+06
sirtaki_rpn_b4,excepted_endpoints,12764
sirtaki_rpn_b4,exceptions,11
sirtaki_rpn_b4,hold_slack_ns,0.106352
sirtaki_rpn_b4,max_delays_ns,55
sirtaki_rpn_b4,period_ns,8
sirtaki_rpn_b4,power_mw,192.3
sirtaki_rpn_b4,record_period_margin_cycles,763
sirtaki_rpn_b4,setup_slack_ns,0.128889
sirtaki_rpn_b4,synth_cells,114683
sirtaki_rpn_b4,timed_endpoints,75619
sirtaki_rpn_b4,wire_length_um,5.34382e+06
sirtaki_rpn_eco,bench_butterfly_units,1
sirtaki_rpn_eco,bench_record_cycles,11345
sirtaki_rpn_eco,cell_area_um2,2.44706e+06
sirtaki_rpn_eco,core_area_um2,6.13052e+06
sirtaki_rpn_eco,die_area_um2,6.23693e+06
sirtaki_rpn_eco,eco_cells,148
sirtaki_rpn_eco,excepted_endpoints,13644
sirtaki_rpn_eco,exceptions,10
sirtaki_rpn_eco,hold_slack_ns,0.05754
sirtaki_rpn_eco,max_delays_ns,49
sirtaki_rpn_eco,period_ns,8
sirtaki_rpn_eco,power_mw,127.182
sirtaki_rpn_eco,record_period_margin_cycles,1019
sirtaki_rpn_eco,setup_slack_ns,0.194558
sirtaki_rpn_eco,synth_cells,131217
sirtaki_rpn_eco,timed_endpoints,89985
sirtaki_rpn_eco,wire_length_um,8.42692e+06
sirtaki_rpn_eco_m1,base_layer_changes,0
sirtaki_rpn_eco_m1,bench_butterfly_units,1
sirtaki_rpn_eco_m1,bench_record_cycles,11345
sirtaki_rpn_eco_m1,cell_area_um2,2.44706e+06
sirtaki_rpn_eco_m1,core_area_um2,6.13052e+06
sirtaki_rpn_eco_m1,die_area_um2,6.23693e+06
sirtaki_rpn_eco_m1,excepted_endpoints,13644
sirtaki_rpn_eco_m1,exceptions,10
sirtaki_rpn_eco_m1,hold_slack_ns,0.05754
sirtaki_rpn_eco_m1,max_delays_ns,49
sirtaki_rpn_eco_m1,period_ns,8
sirtaki_rpn_eco_m1,power_mw,127.182
sirtaki_rpn_eco_m1,record_period_margin_cycles,1019
sirtaki_rpn_eco_m1,setup_slack_ns,0.194558
sirtaki_rpn_eco_m1,synth_cells,131057
sirtaki_rpn_eco_m1,timed_endpoints,89985
sirtaki_rpn_eco_m1,wire_length_um,8.42729e+06
