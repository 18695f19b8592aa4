name,figure,value
irl_edge,bench_fabric_to_seam_cycles,5
irl_edge,bench_payload_gbps,1971.4
irl_edge,bench_seam_to_fabric_cycles,6
irl_edge,cell_area_um2,11188.8
irl_edge,core_area_um2,193940
irl_edge,die_area_um2,196778
irl_edge,excepted_endpoints,34864
irl_edge,exceptions,27
irl_edge,hold_slack_ns,-0.026667
irl_edge,max_delays_ns,30.727
irl_edge,period_ns,0.909
irl_edge,power_mw,536.005
irl_edge,setup_slack_ns,-0.008012
irl_edge,synth_cells,48758
irl_edge,timed_endpoints,131400
irl_edge,wire_length_um,1.72156e+06
irl_tile,bench_fabric_to_seam_cycles,5
irl_tile,bench_payload_gbps,1971.4
irl_tile,bench_seam_to_fabric_cycles,6
irl_tile,cell_area_um2,9355.61
irl_tile,core_area_um2,12591.1
irl_tile,die_area_um2,13091.5
irl_tile,excepted_endpoints,10612
irl_tile,exceptions,17
irl_tile,hold_slack_ns,0.010316
irl_tile,max_delays_ns,10.727
irl_tile,period_ns,0.909
irl_tile,power_mw,20.5186
irl_tile,setup_slack_ns,0.006611
irl_tile,synth_cells,44806
irl_tile,timed_endpoints,110852
irl_tile,wire_length_um,312789
