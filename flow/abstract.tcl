# Partition views for the top

source flow/platform.tcl
read_db $out/4_place.odb
apply_kit_rules
read_sdc flow/constraints/stripe_denoiser_func.sdc
estimate_parasitics -placement

# Write the abstract and the slow timing model
write_abstract_lef -bloat_occupied_layers $out/stripe_denoiser.lef
write_timing_model -library_name stripe_denoiser -cell_name stripe_denoiser $out/stripe_denoiser.lib
