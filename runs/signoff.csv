name,figure,value
karst_roi,bench_held_hit_interval,1
karst_roi,bench_hit_interval,1
karst_roi,bench_roi_latency,32
karst_roi,bench_track_interval,15.994
karst_roi,cell_area_um2,889866
karst_roi,core_area_um2,5.13356e+06
karst_roi,core_aspect_ratio,1.40003
karst_roi,die_area_um2,5.32951e+06
karst_roi,excepted_endpoints,5444
karst_roi,exceptions,10
karst_roi,hold_slack_ns,0.04451
karst_roi,max_delays_ns,54.9845
karst_roi,period_ns,12.475
karst_roi,power_mw,84.9199
karst_roi,setup_slack_ns,0.194557
karst_roi,synth_cells,52764
karst_roi,timed_endpoints,105887
karst_roi,wire_length_um,5.32841e+06
karst_roi_eco,bench_held_hit_interval,1
karst_roi_eco,bench_hit_interval,1
karst_roi_eco,bench_roi_latency,32
karst_roi_eco,bench_track_interval,15.994
karst_roi_eco,cell_area_um2,889886
karst_roi_eco,core_area_um2,5.13356e+06
karst_roi_eco,core_aspect_ratio,1.40003
karst_roi_eco,die_area_um2,5.32951e+06
karst_roi_eco,excepted_endpoints,5444
karst_roi_eco,exceptions,10
karst_roi_eco,hold_slack_ns,0.02451
karst_roi_eco,max_delays_ns,54.9845
karst_roi_eco,period_ns,12.475
karst_roi_eco,power_mw,84.92
karst_roi_eco,setup_slack_ns,0.132736
karst_roi_eco,synth_cells,52764
karst_roi_eco,timed_endpoints,105887
karst_roi_eco,wire_length_um,5.32842e+06
karst_roi_meco,bench_held_hit_interval,1
karst_roi_meco,bench_hit_interval,1
karst_roi_meco,bench_roi_latency,32
karst_roi_meco,bench_track_interval,15.994
karst_roi_meco,cell_area_um2,889886
karst_roi_meco,core_area_um2,5.13356e+06
karst_roi_meco,core_aspect_ratio,1.40003
karst_roi_meco,die_area_um2,5.32951e+06
karst_roi_meco,excepted_endpoints,5446
karst_roi_meco,exceptions,10
karst_roi_meco,hold_slack_ns,0.02451
karst_roi_meco,max_delays_ns,54.9845
karst_roi_meco,period_ns,12.475
karst_roi_meco,power_mw,84.9213
karst_roi_meco,setup_slack_ns,0.13271
karst_roi_meco,synth_cells,52432
karst_roi_meco,timed_endpoints,105893
karst_roi_meco,wire_length_um,5.33071e+06
