# Routed design change at the top, after the functional ECO's third round: route the shift hold
# buffers of a last flow/eco_shift.tcl pass
#
# The third round times func alone. After the second round's setup repair and reroute, one port
# path of the register interface stood at -16.8 ps of shift and capture hold at SS (s_axil_wdata[30]
# into u_csr.write_data[30], top-signoff-8), where flow/eco_shift.tcl had left shift hold at +20.5 ps
# on the first round's extraction. make therefore extracts the third round's routing, runs
# flow/eco_shift.tcl on it at SS and then FF, and, where those added buffers, runs this session,
# which gives every net a global route and routes every signal net again along it, as flow/eco.tcl
# does after a change (its reason: DRT-1231 beside a new hold buffer).

source flow/platform.tcl
read_db $out/$::env(ECO_ROUTE_FROM)
apply_kit_rules
set block [ord::get_db_block]

global_route -start_incremental
global_route -end_incremental -allow_congestion

set cleared 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr cleared
    }
}
puts "eco_route: wires taken off $cleared nets"

set_thread_count 8
detailed_route -output_drc $out/5_eco_drc.rpt -droute_end_iter 12 -verbose 1
source flow/eco_markers.tcl
check_antennas
write_db $out/$::env(ECO_ROUTE_TO)
