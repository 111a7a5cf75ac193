# Extract the routed database's wires into a SPEF for the ECO stage. It runs in a session of its own,
# since extraction rewrites the wires in memory and drops the router's patches, after which the
# router finds breaks on the nets that it has to keep

source flow/platform.tcl
set extract_from 5_2_route
if {[info exists ::env(EXTRACT_FROM)]} {
    set extract_from $::env(EXTRACT_FROM)
}
read_db $out/$extract_from.odb
apply_kit_rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit/rcx_patterns.rules
write_spef $out/$extract_from.spef
puts "extract_routed: [llength [[ord::get_db_block] getNets]] nets written to $out/$extract_from.spef"
