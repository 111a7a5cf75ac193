# Partition constraints for its timing views

# Read the func constraints without their driving cell, because write_timing_model keeps a
# driving cell and counts it into every arc of the view, the clock's too
rename set_driving_cell views_kept_driving_cell
proc set_driving_cell {args} {}
source flow/constraints/stripe_denoiser_func.sdc
rename set_driving_cell ""
rename views_kept_driving_cell set_driving_cell

# Free scan_en, so that the views carry its setup and hold arcs for capture mode at the top
unset_case_analysis [get_ports scan_en]
