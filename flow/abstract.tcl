# Partition views for the top

source flow/platform.tcl
read_db $out/4_place.odb
apply_kit_rules
read_sdc flow/constraints/stripe_denoiser_func.sdc

# Drive the ports ideally, because the model counts a clock driver into every arc, and before the
# tree that driver sees every clock pin of the partition
set_drive 0 [all_inputs]
estimate_parasitics -placement

# Write the abstract once, and a timing model in a session for each corner
set role [dict get {SS slow TT typical FF fast} $corner]
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/stripe_denoiser.lef
}
write_timing_model -library_name stripe_denoiser_$role -cell_name stripe_denoiser $out/stripe_denoiser_$role.lib
