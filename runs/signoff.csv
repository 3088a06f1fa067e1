name,figure,value
cls_lane,bench_lane_mlps,741
cls_lane,bench_latency_cycles,16
cls_lane,cell_area_um2,9670.24
cls_lane,core_area_um2,34029.3
cls_lane,die_area_um2,34832.8
cls_lane,excepted_endpoints,0
cls_lane,exceptions,1
cls_lane,hold_slack_ns,0.01015
cls_lane,period_ns,0.709
cls_lane,power_mw,71.346
cls_lane,setup_slack_ns,0.001741
cls_lane,synth_cells,37730
cls_lane,timed_endpoints,67784
cls_lane,wire_length_um,604841
