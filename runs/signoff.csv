name,figure,value
cadc_part,bench_row_cycles_m1,1344
cadc_part,bench_row_cycles_m4,4800
cadc_part,cell_area_um2,250105
cadc_part,core_area_um2,416560
cadc_part,die_area_um2,424908
cadc_part,excepted_endpoints,3620
cadc_part,exceptions,14
cadc_part,hold_slack_ns,0.106137
cadc_part,max_delays_ns,13
cadc_part,period_ns,8.3333
cadc_part,power_mw,25.3506
cadc_part,setup_slack_ns,0.260793
cadc_part,synth_cells,18272
cadc_part,timed_endpoints,35333
cadc_part,wire_length_um,638175
cadc_top,bench_row_cycles_m1,1344
cadc_top,bench_row_cycles_m4,4800
cadc_top,cell_area_um2,105862
cadc_top,core_area_um2,5.25333e+06
cadc_top,die_area_um2,5.30178e+06
cadc_top,excepted_endpoints,7688
cadc_top,exceptions,24
cadc_top,hold_slack_ns,0.098199
cadc_top,max_delays_ns,25
cadc_top,period_ns,33.3333
cadc_top,power_mw,143.004
cadc_top,setup_slack_ns,1.12831
cadc_top,synth_cells,3372
cadc_top,timed_endpoints,16549
cadc_top,wire_length_um,1.00261e+06
cadc_top_eco,bench_row_cycles_m1,1344
cadc_top_eco,bench_row_cycles_m4,4800
cadc_top_eco,bench_setbusy_fall_ref,4
cadc_top_eco,cell_area_um2,105862
cadc_top_eco,core_area_um2,5.25333e+06
cadc_top_eco,die_area_um2,5.30178e+06
cadc_top_eco,excepted_endpoints,7688
cadc_top_eco,exceptions,24
cadc_top_eco,hold_slack_ns,0.098199
cadc_top_eco,max_delays_ns,25
cadc_top_eco,period_ns,33.3333
cadc_top_eco,power_mw,143.004
cadc_top_eco,setup_slack_ns,1.12829
cadc_top_eco,synth_cells,3339
cadc_top_eco,timed_endpoints,16549
cadc_top_eco,wire_length_um,1.00304e+06
