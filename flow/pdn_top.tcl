# Top power grid

source flow/platform.tcl
read_db $out/2_floorplan.odb
apply_kit_rules

# Supply nets, the partitions' pins included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps at 50 um pitch, VDD and VSS alternating; each column of bumps sits over a VDD and a VSS strap
set bump_pitch 50.0
set bump_offset 25.0
set strap_width 1.6
set strap_gap 4.8
set block [ord::get_db_block]
set core_left [expr {[[$block getCoreArea] xMin] / double([$block getDefUnits])}]
set m9_offset [expr {$bump_offset - $core_left - ($strap_gap + $strap_width) / 2.0 - $strap_width / 2.0}]

# Rails and spine straps as in the partition, then M7 to M9 over the whole die; the M9 straps are the pins under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_gap -pitch 25.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch $bump_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias as the deck wants, which pdngen's default arrays do not
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the partitions' M6 pins from the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells stripe_denoiser
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the row buffers' M4 bars to M5 straps over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that every supply pin reaches the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/3_pdn.odb
