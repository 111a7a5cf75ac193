name,figure,value
melodica_nr,bench_input_pixels_per_cycle,1
melodica_nr,bench_latency_rows,14.98
melodica_nr,bench_output_pixels_per_cycle,1
melodica_nr,cell_area_um2,2874.4
melodica_nr,core_area_um2,202591
melodica_nr,die_area_um2,204580
melodica_nr,excepted_endpoints,5926
melodica_nr,exceptions,17
melodica_nr,hold_slack_ns,0.016134
melodica_nr,max_delays_ns,3.772
melodica_nr,multicycles,7
melodica_nr,period_ns,0.943
melodica_nr,power_mw,238.923
melodica_nr,setup_slack_ns,0.018275
melodica_nr,synth_cells,15415
melodica_nr,timed_endpoints,32372
melodica_nr,wire_length_um,321149
stripe_denoiser,bench_input_pixels_per_cycle,1
stripe_denoiser,bench_latency_rows,14.98
stripe_denoiser,bench_output_pixels_per_cycle,1
stripe_denoiser,cell_area_um2,7724.72
stripe_denoiser,core_area_um2,35724.6
stripe_denoiser,die_area_um2,36595.4
stripe_denoiser,excepted_endpoints,0
stripe_denoiser,exceptions,7
stripe_denoiser,hold_slack_ns,0.003521
stripe_denoiser,period_ns,0.943
stripe_denoiser,power_mw,52.6298
stripe_denoiser,setup_slack_ns,0.00901
stripe_denoiser,synth_cells,48139
stripe_denoiser,timed_endpoints,84584
stripe_denoiser,wire_length_um,383221
