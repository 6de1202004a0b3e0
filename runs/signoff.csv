name,figure,value
ispr,bench_candidate_cycles,128
ispr,bench_feeder_cycles,2
ispr,bench_lanes,2
ispr,candidate_lane_cycles,256
ispr,cell_area_um2,15589.6
ispr,core_area_um2,29979
ispr,die_area_um2,30902.1
ispr,excepted_endpoints,12
ispr,exceptions,6
ispr,hold_slack_ns,0.000679
ispr,max_delays_ns,3
ispr,period_ns,1
ispr,power_mw,100.698
ispr,setup_slack_ns,0.008447
ispr,synth_cells,97888
ispr,timed_endpoints,79670
ispr,wire_length_um,650088
ispr_pair,cell_area_um2,157.872
ispr_pair,core_area_um2,69301.7
ispr_pair,die_area_um2,70782.8
ispr_pair,excepted_endpoints,8
ispr_pair,exceptions,6
ispr_pair,hold_slack_ns,-0.313142
ispr_pair,max_delays_ns,3
ispr_pair,period_ns,1
ispr_pair,power_mw,201.779
ispr_pair,setup_slack_ns,-0.320595
ispr_pair,synth_cells,4
ispr_pair,timed_endpoints,1682
ispr_pair,wire_length_um,8600.96
