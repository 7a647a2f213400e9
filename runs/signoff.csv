name,figure,value
weser_vr,bench_cycles,16162
weser_vr,bench_lanes,2
weser_vr,bench_render_end_ns,205106
weser_vr,bench_render_start_ns,3081.2
weser_vr,bench_samples_per_cycle,1.7646
weser_vr,cell_area_um2,624748
weser_vr,core_area_um2,3.52332e+06
weser_vr,die_area_um2,3.60946e+06
weser_vr,excepted_endpoints,5624
weser_vr,exceptions,8
weser_vr,hold_slack_ns,0.019068
weser_vr,max_delays_ns,25
weser_vr,period_ns,12.5
weser_vr,power_mw,127.459
weser_vr,setup_slack_ns,0.053673
weser_vr,synth_cells,59723
weser_vr,throughput_margin,0.0646
weser_vr,timed_endpoints,45874
weser_vr,wire_length_um,2.8969e+06
weser_vr_b0,bench_cycles,16162
weser_vr_b0,bench_lanes,2
weser_vr_b0,bench_render_end_ns,205106
weser_vr_b0,bench_render_start_ns,3081.2
weser_vr_b0,bench_samples_per_cycle,1.7646
weser_vr_b0,cell_area_um2,624748
weser_vr_b0,core_area_um2,3.52332e+06
weser_vr_b0,die_area_um2,3.60946e+06
weser_vr_b0,excepted_endpoints,5626
weser_vr_b0,exceptions,8
weser_vr_b0,hold_slack_ns,0.080223
weser_vr_b0,max_delays_ns,25
weser_vr_b0,period_ns,12.5
weser_vr_b0,power_mw,127.423
weser_vr_b0,setup_slack_ns,-0.899126
weser_vr_b0,synth_cells,59672
weser_vr_b0,throughput_margin,0.0646
weser_vr_b0,timed_endpoints,45878
weser_vr_b0,wire_length_um,2.89942e+06
