# Routed design change: repair on the routed database

# Repairs what the routed design still misses, such as a net that the earlier stages held constant,
# with only new and resized cells moving and only the changed nets routed again.

source flow/platform.tcl
read_db $out/5_2_route.odb
apply_kit_rules
set block [ord::get_db_block]

# Record every cell, its master and the nets of its pins
array set master_before {}
array set nets_before {}
foreach inst [$block getInsts] {
    set master_before([$inst getName]) [[$inst getMaster] getName]
}
foreach net [$block getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set nets_before([$net getName]) [lsort $pins]
}

# Repair slew, capacitance and fanout on the routed wires' estimate
global_route -start_incremental
estimate_parasitics -placement
set ::clock_tree_built 1
source flow/flow_constraints.tcl
set_propagated_clock [all_clocks]
repair_design

# Legalise with every earlier cell held where it stands
set held {}
foreach inst [$block getInsts] {
    if {[info exists master_before([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net whose pins changed, so that they are routed again
set changed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set name [$net getName]
    if {[info exists nets_before($name)] && $nets_before($name) eq [lsort $pins]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr changed
}
set added 0
foreach inst [$block getInsts] {
    if {![info exists master_before([$inst getName])]} {
        incr added
    }
}
puts "eco: $added cells added, $changed nets to route again"
global_route -end_incremental

# Route the changed nets in detail, for at most twelve iterations
set_thread_count 8
detailed_route -output_drc $out/5_eco_drc.rpt -droute_end_iter 12 -verbose 1
check_antennas
write_db $out/5_3_eco.odb
