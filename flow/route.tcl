# Detailed route

source flow/platform.tcl
read_db $out/5_1_grt.odb
apply_kit_rules

# Route in detail with more threads, which repeats exactly at a fixed count; stop after twelve
# iterations, since the partition's last 8 violations stood from the sixth to past the eleventh
set_thread_count 8
detailed_route -output_drc $out/5_route_drc.rpt -droute_end_iter 12 -verbose 1

# Check antennas, although the kit's LEF gives no antenna rules, so that a rule added later shows
check_antennas
write_db $out/5_2_route.odb
