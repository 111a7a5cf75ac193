# Top power grid

source flow/platform.tcl
read_db $out/2_floorplan.odb
apply_kit_rules

# Supply nets, the partitions' pins included
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M8 and M9 as dense meshes of 1.6 um straps, VDD and VSS alternating 1.04 um apart. The deck
# allows no strap wider than 2 um, and single straps under each bump column dropped 8.26% at the
# top (top-signoff-1), most of it in the M9 strap that carried each bump's current away
set strap_width 1.6
set strap_gap 1.04
set strap_pitch [expr {2 * ($strap_width + $strap_gap)}]
set block [ord::get_db_block]

# Centre a VDD and VSS pair of M7 straps on each partition column's centre line, where the drop
# analysis feeds a partition's current into its M6 pins; with the pairs 10.8 um apart wherever they
# fell, most of the drop lay along those pins (the same grid with M6 at no resistance halved it).
# The pitch is the nearest to 10.8 um that puts a pair on both columns' centres.
set partitions [lsort -real -index 1 [lmap inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / [$block getDefUnits]}]
}]]
set west_centre [lindex $partitions 0 1]
set east_centre [lindex $partitions end 1]
set pairs [expr {round(($east_centre - $west_centre) / 10.8)}]
set m7_pitch [format %.3f [expr {($east_centre - $west_centre) / $pairs}]]
set m7_width 0.544
set core_left [expr {[[$block getCoreArea] xMin] / double([$block getDefUnits])}]
set m7_offset [expr {$west_centre - 1.5 * $m7_width - $core_left}]
set m7_offset [format %.3f [expr {$m7_offset - floor($m7_offset / $m7_pitch) * $m7_pitch}]]
puts "pdn: M7 pairs every $m7_pitch um from $m7_offset um, centred on the partitions at $west_centre and $east_centre um"

# Rails and spine straps as in the partition, then M7 to M9 over the whole die; the M9 straps are the pins under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset 1.0
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the upper vias as the deck wants, which pdngen's default arrays do not
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.4 0.4}

# Join the partitions' M6 pins from the M7 straps that cross them
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells stripe_denoiser
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

# Join the row buffers' M4 bars to M5 straps over them
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram7_256x256 -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Move each south pin that stands under an M7 strap, or within two tracks of one, to the nearest
# free track: the router could not rise from such a pin on M7 and jogged on M6 inside u_stripe2,
# into its supply pins (two shorts in top-signoff-2)
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [$m7 getPitchX]
set straps {}
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getTechLayer] eq $m7} {
                lappend straps [list [expr {[$wire xMin] - 2 * $pitch}] [expr {[$wire xMax] + 2 * $pitch}]]
            }
        }
    }
}
proc under_strap {x} {
    foreach range $::straps {
        if {$x >= [lindex $range 0] && $x <= [lindex $range 1]} {
            return 1
        }
    }
    return 0
}
set south_pins {}
set taken {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m7 && [$box yMin] == 0} {
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend south_pins [list [$bterm getName] $x [$box getDX] [$box getDY]]
                lappend taken $x
            }
        }
    }
}
set tracks [lsort -integer [[$block findTrackGrid $m7] getGridX]]
set moved 0
foreach pin $south_pins {
    lassign $pin name x width height
    if {![under_strap $x]} {
        continue
    }
    set best ""
    foreach track $tracks {
        if {abs($track - $x) > 400 * $pitch || [under_strap $track]} {
            continue
        }
        set clear 1
        foreach other $taken {
            if {abs($other - $track) < 2 * $pitch} {
                set clear 0
                break
            }
        }
        if {$clear && ($best eq "" || abs($track - $x) < abs($best - $x))} {
            set best $track
        }
    }
    if {$best eq ""} {
        error "pdn: no free M7 track for $name"
    }
    place_pin -pin_name $name -layer M7 -location [list [ord::dbu_to_microns $best] [ord::dbu_to_microns [expr {$height / 2}]]] \
        -pin_size [list [ord::dbu_to_microns $width] [ord::dbu_to_microns $height]] -force_to_die_boundary
    set taken [lmap other $taken {expr {$other == $x ? $best : $other}}]
    incr moved
}
puts "pdn: [llength $south_pins] south pins, $moved moved off the M7 straps"

# Check that every supply pin reaches the grid
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $out/3_pdn.odb
