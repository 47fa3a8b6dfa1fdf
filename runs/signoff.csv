name,figure,value
pmi_engine,bench_lanes,2
pmi_engine,bench_report_cycles,56984
pmi_engine,cell_area_um2,9684.2
pmi_engine,core_area_um2,32471.3
pmi_engine,die_area_um2,33257.7
pmi_engine,die_aspect,1.19838
pmi_engine,excepted_endpoints,522
pmi_engine,exceptions,15
pmi_engine,hold_slack_ns,0.007814
pmi_engine,max_delays_ns,15.889
pmi_engine,period_ns,0.889
pmi_engine,power_mw,72.613
pmi_engine,report_throughput,113968
pmi_engine,setup_slack_ns,0.0396
pmi_engine,synth_cells,55863
pmi_engine,timed_endpoints,47416
pmi_engine,wire_length_um,459403
pmi_engine_1200,bench_lanes,2
pmi_engine_1200,bench_report_cycles,56983
pmi_engine_1200,cell_area_um2,9791.55
pmi_engine_1200,core_area_um2,32471.3
pmi_engine_1200,die_area_um2,33257.7
pmi_engine_1200,die_aspect,1.19838
pmi_engine_1200,excepted_endpoints,1832
pmi_engine_1200,exceptions,15
pmi_engine_1200,hold_slack_ns,0.008622
pmi_engine_1200,max_delays_ns,15.833
pmi_engine_1200,period_ns,0.833
pmi_engine_1200,power_mw,77.7721
pmi_engine_1200,report_throughput,113966
pmi_engine_1200,setup_slack_ns,0.039352
pmi_engine_1200,synth_cells,56167
pmi_engine_1200,timed_endpoints,47416
pmi_engine_1200,wire_length_um,485540
pmi_engine_1200_eco,bench_lanes,2
pmi_engine_1200_eco,bench_report_cycles,56983
pmi_engine_1200_eco,cell_area_um2,9796.35
pmi_engine_1200_eco,core_area_um2,32471.3
pmi_engine_1200_eco,die_area_um2,33257.7
pmi_engine_1200_eco,die_aspect,1.19838
pmi_engine_1200_eco,excepted_endpoints,1832
pmi_engine_1200_eco,exceptions,15
pmi_engine_1200_eco,hold_slack_ns,0.008281
pmi_engine_1200_eco,max_delays_ns,15.833
pmi_engine_1200_eco,period_ns,0.833
pmi_engine_1200_eco,power_mw,48.2443
pmi_engine_1200_eco,report_throughput,113966
pmi_engine_1200_eco,setup_slack_ns,0.039332
pmi_engine_1200_eco,synth_cells,56618
pmi_engine_1200_eco,timed_endpoints,47438
pmi_engine_1200_eco,wire_length_um,486195
pmi_engine_1200_spare,bench_lanes,2
pmi_engine_1200_spare,bench_report_cycles,56983
pmi_engine_1200_spare,cell_area_um2,9930.72
pmi_engine_1200_spare,core_area_um2,32471.3
pmi_engine_1200_spare,die_area_um2,33257.7
pmi_engine_1200_spare,die_aspect,1.19838
pmi_engine_1200_spare,excepted_endpoints,1832
pmi_engine_1200_spare,exceptions,15
pmi_engine_1200_spare,hold_slack_ns,0.008598
pmi_engine_1200_spare,max_delays_ns,15.833
pmi_engine_1200_spare,period_ns,0.833
pmi_engine_1200_spare,power_mw,48.2468
pmi_engine_1200_spare,report_throughput,113966
pmi_engine_1200_spare,setup_slack_ns,0.039332
pmi_engine_1200_spare,synth_cells,56618
pmi_engine_1200_spare,timed_endpoints,47438
pmi_engine_1200_spare,wire_length_um,486866
pmi_engine_eco,bench_lanes,2
pmi_engine_eco,bench_report_cycles,56984
pmi_engine_eco,cell_area_um2,9689.61
pmi_engine_eco,core_area_um2,32471.3
pmi_engine_eco,die_area_um2,33257.7
pmi_engine_eco,die_aspect,1.19838
pmi_engine_eco,excepted_endpoints,522
pmi_engine_eco,exceptions,15
pmi_engine_eco,hold_slack_ns,0.007744
pmi_engine_eco,max_delays_ns,15.889
pmi_engine_eco,period_ns,0.889
pmi_engine_eco,power_mw,44.9509
pmi_engine_eco,report_throughput,113968
pmi_engine_eco,setup_slack_ns,0.039603
pmi_engine_eco,synth_cells,55964
pmi_engine_eco,timed_endpoints,47438
pmi_engine_eco,wire_length_um,460095
pmi_engine_spare,bench_lanes,2
pmi_engine_spare,bench_report_cycles,56984
pmi_engine_spare,cell_area_um2,9813.48
pmi_engine_spare,core_area_um2,32471.3
pmi_engine_spare,die_area_um2,33257.7
pmi_engine_spare,die_aspect,1.19838
pmi_engine_spare,excepted_endpoints,522
pmi_engine_spare,exceptions,15
pmi_engine_spare,hold_slack_ns,0.00755
pmi_engine_spare,max_delays_ns,15.889
pmi_engine_spare,period_ns,0.889
pmi_engine_spare,power_mw,44.9528
pmi_engine_spare,report_throughput,113968
pmi_engine_spare,setup_slack_ns,0.039591
pmi_engine_spare,synth_cells,55964
pmi_engine_spare,timed_endpoints,47438
pmi_engine_spare,wire_length_um,460693
