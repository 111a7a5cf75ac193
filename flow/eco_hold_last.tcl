# Routed design change at the top, the last step of the ECO: shift hold on the final routing
#
# flow/eco_route.tcl routes every signal net again after the last shift pass, so that pass judges
# wires that are then replaced. On the rebuild on stripe-finish-12's views, the pass left the port
# path s_axil_wdata[10] into u_csr.write_data[10] at +24.5 ps of shift hold at SS; the reroute took
# the net from input6948 to _16854_ from 19.7 to 14.0 fF and the AO21 after it from 108.0 to 80.6 ps,
# and sign-off then read -0.8 ps in shift and in capture at SS (top-signoff-14).
#
# This session reads the final routing (ECO_HOLD_FROM) and its extraction (ECO_HOLD_SPEF), times
# shift at SS, and repairs hold only where it misses a margin of 10 ps. Only the nets of the new
# buffers lose their wires and are routed again, so every other net keeps the wire that was timed.
# Where nothing misses the margin, the database is written unchanged. FF needs no pass here: the
# last shift pass left FF at +10.6 ps, and sign-off read every shift and capture hold at FF as met
# on the same reroute.

source flow/platform.tcl
if {$corner ne "SS"} {
    error "eco_hold_last: runs at SS alone, not $corner"
}
read_db $out/$::env(ECO_HOLD_FROM)
apply_kit_rules
set block [ord::get_db_block]
read_spef $out/$::env(ECO_HOLD_SPEF)
set ::clock_tree_built 1
read_sdc flow/constraints/${level}_shift.sdc
set_propagated_clock [all_clocks]

set hold_margin 10
proc report_hold {label} {
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    puts [format "eco_hold_last: %s, shift at SS: setup %.1f ps, hold %.1f ps" $label $setup $hold]
    return $hold
}

# Keep every port net as it stands (flow/eco_shift.tcl)
source flow/port_buffers.tcl
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend port_nets [get_nets [$net getName]]
    }
}
set_dont_touch $port_nets

set hold [report_hold "on the final routing"]
if {$hold >= $hold_margin} {
    puts "eco_hold_last: every shift hold path within the margin of $hold_margin ps, nothing repaired"
    write_db $out/$::env(ECO_HOLD_TO)
    exit
}

# Name the cells that stand now, so that the new buffers and their nets can be found after repair
array set before {}
set held {}
foreach inst [$block getInsts] {
    set before([$inst getName]) 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
    }
}

global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 1
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set new_cells {}
set nets {}
foreach inst [$block getInsts] {
    if {![info exists before([$inst getName])]} {
        lappend new_cells [$inst getName]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && $net ni $nets} {
                lappend nets $net
            }
        }
    }
}
puts "eco_hold_last: [llength $new_cells] hold buffers added: [join $new_cells { }]"
foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -allow_congestion
puts "eco_hold_last: wires taken off [llength $nets] nets: [join [lmap net $nets {$net getName}] { }]"
report_hold "after repair, on the extraction and no wire for the new nets"

set_thread_count 8
detailed_route -output_drc $out/5_eco_hold_drc.rpt -droute_end_iter 12 -verbose 1
check_antennas
write_db $out/$::env(ECO_HOLD_TO)
