name,figure,value
cls_lane,bench_lane_mlps,741
cls_lane,bench_latency_cycles,16
cls_lane,cell_area_um2,9646.51
cls_lane,core_area_um2,34029.3
cls_lane,die_area_um2,34832.8
cls_lane,excepted_endpoints,0
cls_lane,exceptions,1
cls_lane,hold_slack_ns,0.006838
cls_lane,period_ns,0.709
cls_lane,power_mw,71.6433
cls_lane,setup_slack_ns,0.003744
cls_lane,synth_cells,37560
cls_lane,timed_endpoints,67786
cls_lane,wire_length_um,578361
cls_lane-respin,bench_lane_mlps,832
cls_lane-respin,bench_latency_cycles,16
cls_lane-respin,cell_area_um2,9646.51
cls_lane-respin,core_area_um2,34029.3
cls_lane-respin,die_area_um2,34832.8
cls_lane-respin,excepted_endpoints,0
cls_lane-respin,exceptions,1
cls_lane-respin,hold_slack_ns,0.004212
cls_lane-respin,period_ns,0.709
cls_lane-respin,power_mw,71.6374
cls_lane-respin,setup_slack_ns,0.004018
cls_lane-respin,synth_cells,37903
cls_lane-respin,timed_endpoints,67824
cls_lane-respin,wire_length_um,579636
cls_top,bench_lane_mlps,741
cls_top,bench_latency_cycles,16
cls_top,cell_area_um2,20817.3
cls_top,core_area_um2,252671
cls_top,die_area_um2,255159
cls_top,excepted_endpoints,628
cls_top,exceptions,7
cls_top,hold_slack_ns,0.002974
cls_top,max_delays_ns,0.709
cls_top,period_ns,0.709
cls_top,power_mw,545.311
cls_top,setup_slack_ns,-0.02898
cls_top,synth_cells,89300
cls_top,timed_endpoints,133144
cls_top,wire_length_um,2.53258e+06
cls_top-respin,bench_lane_mlps,832
cls_top-respin,bench_latency_cycles,16
cls_top-respin,cell_area_um2,20817.3
cls_top-respin,core_area_um2,252671
cls_top-respin,die_area_um2,255159
cls_top-respin,excepted_endpoints,628
cls_top-respin,exceptions,7
cls_top-respin,hold_slack_ns,-0.034115
cls_top-respin,max_delays_ns,0.709
cls_top-respin,period_ns,0.709
cls_top-respin,power_mw,544.669
cls_top-respin,setup_slack_ns,-0.035045
cls_top-respin,synth_cells,89563
cls_top-respin,timed_endpoints,133154
cls_top-respin,wire_length_um,2.53413e+06
