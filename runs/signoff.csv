name,figure,value
stripe_denoiser,bench_input_pixels_per_cycle,1
stripe_denoiser,bench_latency_rows,14.98
stripe_denoiser,bench_output_pixels_per_cycle,1
stripe_denoiser,cell_area_um2,7586.75
stripe_denoiser,core_area_um2,35724.6
stripe_denoiser,die_area_um2,36595.4
stripe_denoiser,excepted_endpoints,0
stripe_denoiser,exceptions,7
stripe_denoiser,hold_slack_ns,7e-06
stripe_denoiser,period_ns,0.943
stripe_denoiser,power_mw,51.8963
stripe_denoiser,setup_slack_ns,-2.27745
stripe_denoiser,synth_cells,48277
stripe_denoiser,timed_endpoints,84584
stripe_denoiser,wire_length_um,385966
