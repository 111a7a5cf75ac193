# Routed design change at the top, before the functional ECO: hold repair in shift
#
# In shift the register interface's flops take phase0 through the register clock mux and its own
# subtree, up to 137 ps after the top's other phase0 flops, so the chain paths from those flops into
# the register interface missed hold by up to 57.6 ps at SS and 41.6 ps at FF on 78 endpoints
# (top-signoff-3). The flow's other stages time func alone, so this session reads the shift
# constraints, repairs hold on the routed wires' extraction and legalises the new buffers. The
# buffers go in front of the missing scan inputs, which only shift uses. flow/eco.tcl then starts
# from this database and routes every net again.
#
# make runs it before the first two of the functional ECO's three rounds. After the first round
# alone, its setup repair and clock leaf sizing left one port path of the register interface at
# -6.4 ps of shift hold at SS (s_axil_wdata[22] into u_csr.write_data[22], top-signoff-4).
#
# The phases are generated clocks, whose latency mixes the corners in a session that loads several
# (slow data against a fast strobe), so make runs this script once for each corner, SS and then FF,
# each reading the database that the one before wrote (ECO_SHIFT_FROM and ECO_SHIFT_TO).

source flow/platform.tcl
read_db $out/$::env(ECO_SHIFT_FROM)
apply_kit_rules
set block [ord::get_db_block]

# Time on the routed wires' extraction, written by flow/extract_routed.tcl (ECO_SHIFT_SPEF)
set spef_from $out/$::env(ECO_SHIFT_SPEF)
foreach view_corner $corners {
    if {[llength $corners] > 1} {
        read_spef -corner $view_corner $spef_from
    } else {
        read_spef $spef_from
    }
}
set ::clock_tree_built 1
read_sdc flow/constraints/${level}_shift.sdc
set_propagated_clock [all_clocks]

# Print the worst shift slack of the one corner in ps (OpenSTA gives seconds)
proc report_shift {label} {
    global corner
    set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
    set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
    puts [format "eco_shift: %s, shift at %s: setup %.1f ps, hold %.1f ps" $label $corner $setup $hold]
}

# Keep every port net as it stands: the top's scan port nets rise on M7 over a lower partition,
# where no cell can stand (flow/eco.tcl)
source flow/port_buffers.tcl
set port_nets {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend port_nets [get_nets [$net getName]]
    }
}
set_dont_touch $port_nets

report_shift "before repair"

# Record every cell that stands now, so that only the new buffers move in legalisation
set cells_before [llength [$block getInsts]]
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
    }
}

# Repair shift hold with the functional ECO's top margin of 20 ps at SS, for the reroute, and 10 ps
# at FF: there 1,751 chain endpoints stood within 20 ps after the SS round, 1,656 of them between 10
# and 20 ps, and a margin of 20 ran into the buffer limit after 1,407 buffers
if {$corner eq "FF"} {
    set shift_hold_margin 10
} else {
    set shift_hold_margin 20
}
global_route -start_incremental
repair_timing -hold -hold_margin $shift_hold_margin -max_buffer_percent 5
foreach inst $held {
    $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
global_route -end_incremental -allow_congestion

set added [expr {[llength [$block getInsts]] - $cells_before}]
puts "eco_shift: $corner, $added hold buffers added"
report_shift "after repair, on the extraction and no wire for the new nets"
write_db $out/$::env(ECO_SHIFT_TO)
