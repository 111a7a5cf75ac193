# Clock tree and repair at the slow and fast corners

source flow/platform.tcl
read_db $out/4_place.odb
apply_kit_rules
source flow/flow_constraints.tcl

# Estimate clock wires on M5, where the tree runs, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# Put a strong gate beside each SRAM's clock pin, whose 25 fF the wrapper's ICGx1 drove from where
# placement left it
set block [ord::get_db_block]
set sram_gate [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
foreach inst [$block getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm clk]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    $gate swapMaster $sram_gate
    lassign [$pin getAvgXY] found x y
    $gate setLocation [expr {$x - 2000}] $y
}
detailed_placement

# In the partition, build the tree without the builder's latency balancing, which delayed every
# register by 200 ps to meet its estimate of the SRAM gates' branches; those gates are placed in the
# tree below instead. At the top the balancing evens the top gate's branch against the clock-control
# flops that stand before it. The partitions' gates stay off the builder's tree, which balanced the
# top's registers to the partitions' own insertion and put them at 730 to 810 ps; they get a trunk
# of their own.
source flow/clock_gates.tcl
set partition_gates {}
if {$level eq "stripe_denoiser"} {
    # Leaves of at most 40 um: with 60 um, 8 of the 9,108 clock pins had a slew of 69.3 ps at TT in
    # sign-off, against 60 ps
    set balancing {-no_insertion_delay -sink_clustering_size 30 -sink_clustering_max_diameter 40}
    set macro_lead {fakeram_256x64 50 fakeram7_64x256 50}
} else {
    # Leaves of at most 20 sinks within 30 um: at 30 within 40, 18 of the top's 2,766 clock pins
    # had a slew of up to 66.3 ps at TT in sign-off (top-signoff-1)
    set balancing {-sink_clustering_size 20 -sink_clustering_max_diameter 30}
    set partition_lead [string trim [read [open build/stripe_denoiser/stripe_denoiser_insertion.txt]]]
    set macro_lead {fakeram7_256x256 50}
    set partition_gates [hold_partition_gates]
}

# Build the tree on M5 estimates with BUFx12 near the root
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
    -sink_clustering_enable {*}$balancing
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Take the builder's delay buffers off the register clock mux's test input. Balancing for aclk put
# 22 of them there, so in shift the register interface's flops took phase0 530 ps after the top's
# other flops, which missed hold by 579 ps from the scan ports and the port skew by 275 ps
# (top-signoff-1). In test, those flops belong with the top gate's other leaves.
if {$level eq "melodica_nr"} {
    set test_input [[$block findInst u_clock_control.u_register_clock_mux.u_mux] findITerm B1]
    set taken {}
    while {1} {
        set driver [[$test_input getNet] getFirstOutput]
        set inst [$driver getInst]
        if {![string match delaybuf_* [$inst getName]] || [llength [[$test_input getNet] getITerms]] != 2} {
            break
        }
        lappend taken [$inst getName]
        set test_input [$inst findITerm A]
    }
    if {[llength $taken] > 0} {
        remove_buffers {*}$taken
    }
    puts "clock_gates: [llength $taken] delay buffers taken off the register clock mux's test input"
    estimate_parasitics -placement
}

# Give the partitions their trunk, delay the top's tree to meet them, and aclk's to meet clk's
if {[llength $partition_gates] > 0} {
    build_trunk $partition_gates $partition_lead 25.0
    detailed_placement
    estimate_parasitics -placement
    report_partitions $partition_gates $partition_lead
    align_clock aclk 25.0
    detailed_placement
    puts "clock_gates: [balance_free_registers 25.0] stages taken from the free registers' chain"
    detailed_placement
    estimate_parasitics -placement
}

# Feed each macro gate where its macro leads the registers by the planned amount
set wire_ps_per_um 0.15
set buffer_ps 35
report_gates
puts "clock_gates: [balance_gates] macro gates fed from the register tree"
puts "clock_gates: removed [remove_idle_buffers] idle tree buffers"
detailed_placement
estimate_parasitics -placement
report_gates
if {[llength $partition_gates] > 0} {
    report_partitions $partition_gates $partition_lead
}
repair_clock_nets
detailed_placement
write_db $out/5_cts_tree.odb

# Count port budgets from the built tree's arrival at the registers
set ::clock_tree_built 1
source flow/flow_constraints.tcl
estimate_parasitics -placement
report_gates
report_clock_latency -digits 1

# Repair slew and capacitance, then setup, then hold at both corners
set cells_before [llength [$block getInsts]]
repair_design

# Bring aclk's registers to clk's again once repair has buffered the long wire from the aclk pin,
# which the chain's measurement took unbuffered: aclk's registers came about 130 ps ahead of
# clk's, and every aclk to clk path took hold buffers against the inter-clock margin (top-cts-18).
# Stages go in at the end of the chain, in front of the register clock mux
if {$level eq "melodica_nr"} {
    lassign [chain_place 0 0] chain_x chain_y
    for {set round 1} {$round <= 3} {incr round} {
        estimate_parasitics -placement
        set clk_mean [mean_arrival [clock_registers clk]]
        set aclk_mean [mean_arrival [clock_registers aclk]]
        set stages [expr {round(($clk_mean - $aclk_mean) / 25.0)}]
        puts [format "clock_gates: aclk registers at %.1f ps against clk's %.1f ps after repair" $aclk_mean $clk_mean]
        if {$stages <= 0} {
            break
        }
        foreach inst [$block getInsts] {
            if {[string match aclk_delay* [$inst getName]]} {
                set output [[$inst findITerm Y] getNet]
                set loads [lmap iterm [$output getITerms] {expr {[$iterm isOutputSignal] ? [continue] : [[$iterm getInst] getName]}}]
                if {[llength [lsearch -all $loads aclk_delay*]] == 0} {
                    set tail $output
                }
            }
        }
        delay_chain $tail [$tail getITerms] $stages aclk_delay_repair_$round $chain_x $chain_y
        detailed_placement
    }
}
repair_timing -setup -skip_gate_cloning -sequence "unbuffer,sizeup,swap,buffer"
repair_timing -hold -hold_margin 10 -max_buffer_percent 30

# Repair must leave a buffer at every signal port (flow/port_buffers.tcl)
source flow/port_buffers.tcl
check_ports_buffered
detailed_placement
check_placement -verbose
puts "cts: [expr {[llength [$block getInsts]] - $cells_before}] cells added by repair"

# Report slack at each corner
estimate_parasitics -placement
source flow/report.tcl
report_corners $corners
report_design_area
report_checks -path_delay max -format full_clock_expanded -digits 1 > $out/5_cts_setup.rpt
report_checks -path_delay min -format full_clock_expanded -digits 1 > $out/5_cts_hold.rpt

write_db $out/5_cts.odb
