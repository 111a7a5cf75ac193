# Top ports

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because the kit gives them a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drive every input from a buffer
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]

# Loads: tone mapping lies farther off than demosaic
set_load 5 [all_outputs]
set_load 10 [get_ports m_axis_*]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl

# Collect each interface's ports
set pixel_in [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tlast}]
set pixel_out [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tuser m_axis_tlast}]
set register_inputs [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata* s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr* s_axil_arvalid s_axil_rready}]
set register_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]

if {!$test_phases} {
    set clk_outside [at_mean_arrival clk]
    set aclk_outside [at_mean_arrival aclk]

    # Pixel input, 400 ps on clk
    set_input_delay {*}$clk_outside -max 400 $pixel_in
    set_input_delay {*}$clk_outside -min 0 $pixel_in
    set_output_delay {*}$clk_outside -max 400 [get_ports s_axis_tready]
    set_output_delay {*}$clk_outside -min 0 [get_ports s_axis_tready]

    # Pixel output, 470 ps on clk
    set_output_delay {*}$clk_outside -max 470 $pixel_out
    set_output_delay {*}$clk_outside -min 0 $pixel_out
    set_input_delay {*}$clk_outside -max 470 [get_ports m_axis_tready]
    set_input_delay {*}$clk_outside -min 0 [get_ports m_axis_tready]

    # Registers, 1000 ps on aclk
    set_input_delay {*}$aclk_outside -max 1000 $register_inputs
    set_input_delay {*}$aclk_outside -min 0 $register_inputs
    set_output_delay {*}$aclk_outside -max 1000 $register_outputs
    set_output_delay {*}$aclk_outside -min 0 $register_outputs

    # Resets, half a period of their clocks
    set_input_delay {*}$clk_outside -max 472 [get_ports rst_n]
    set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
    set_input_delay {*}$aclk_outside -max 943 [get_ports aresetn]
    set_input_delay {*}$aclk_outside -min 0 [get_ports aresetn]

    # Test pins, half a clk period
    set test_inputs [get_ports {test_mode scan_en}]
    set_input_delay {*}$clk_outside -max 472 $test_inputs
    set_input_delay {*}$clk_outside -min 0 $test_inputs
    set_output_delay {*}$clk_outside -max 472 [get_ports scan_out*]
    set_output_delay {*}$clk_outside -min 0 [get_ports scan_out*]

    # Scan inputs, half a clk period
    set scan_inputs [get_ports scan_in*]
    set_input_delay {*}$clk_outside -max 472 $scan_inputs
    set_input_delay {*}$clk_outside -min 0 $scan_inputs

    # Hold each partition's scan inputs from its clock pin as well. In shift and capture a
    # partition's chains share their phase with no top register, so the phase's input delay counts
    # from its gate, about 280 ps ahead of the top's registers at SS, and the flow, which repairs
    # hold in func alone, missed shift hold there by up to 95.9 ps (top-signoff-2)
    # The reference is the leaf pin that drives each partition's clock pin, which the flat netlist of
    # both levels also has: the clock pin itself is a module pin there, which OpenSTA could not use
    # (the flat timing and clock scripts refused or crashed on it, top-signoff-3)
    set part_chains [expr {([llength $scan_inputs] - 6) / 4}]
    foreach port $scan_inputs {
        regexp {\[([0-9]+)\]} [get_name $port] -> bit
        set stripe [expr {$bit / $part_chains}]
        if {$stripe < 4} {
            set clock_net [get_nets -of_objects [get_pins u_stripe$stripe/clk]]
            set clock_driver [get_pins -of_objects $clock_net -filter "direction == output"]
            set_input_delay -clock clk -reference_pin $clock_driver -min 0 -add_delay $port
        }
    }

    # Bound the scan inputs' setup outside test by one phase of 3,772 ps, the period at which they
    # shift: scan_en and the retimed scan enables are held at 0 above, so every scan flop's SE
    # selects D and a scan input reaches no register that a functional path reads. The bench drives
    # random scan data at every clk edge outside test mode, so a run of the bench on the final
    # netlist that matches the model shows it. Shift and capture time these paths in full.
    set_max_delay -ignore_clock_latency 3772 -from $scan_inputs

    # Leave the scan outputs' setup untimed outside test: there each bit carries the last flop of a
    # chain, which the interface leaves unsampled outside a test session. The upper partitions'
    # chains reach their pins over a lower partition, where no buffer can stand.
    set_false_path -setup -to [get_ports scan_out*]
} else {
    set phase_outside {}
    foreach phase {0 1 2 3} {
        lappend phase_outside [at_mean_arrival phase$phase]
    }

    # Scan data of each domain, 1500 ps on its phase; the top's chains follow the partitions'
    set part_chains [expr {[llength [get_ports scan_in*]] - 6}]
    set part_chains [expr {$part_chains / 4}]
    foreach port [get_ports {scan_in* scan_out*}] {
        regexp {\[([0-9]+)\]} [get_name $port] -> bit
        set phase [expr {min($bit / $part_chains, 4) % 4}]
        set outside [lindex $phase_outside $phase]
        if {[string match scan_in* [get_name $port]]} {
            set_input_delay {*}$outside -max 1500 $port
            set_input_delay {*}$outside -min 0 $port
        } else {
            set_output_delay {*}$outside -max 1500 $port
            set_output_delay {*}$outside -min 0 $port
        }
    }

    # Functional ports, 1500 ps on phase0, which clocks the top's registers
    set outside [lindex $phase_outside 0]
    set other_inputs [concat $pixel_in $register_inputs [get_ports {m_axis_tready aresetn aclk test_mode}]]
    set other_outputs [concat $pixel_out $register_outputs [get_ports s_axis_tready]]
    set_input_delay {*}$outside -max 1500 $other_inputs
    set_input_delay {*}$outside -min 0 $other_inputs
    set_output_delay {*}$outside -max 1500 $other_outputs
    set_output_delay {*}$outside -min 0 $other_outputs

    # Reset reaches every domain straight from the pin
    foreach phase {0 1 2 3} {
        set outside [lindex $phase_outside $phase]
        set_input_delay {*}$outside -max 1500 -add_delay [get_ports rst_n]
        set_input_delay {*}$outside -min 0 -add_delay [get_ports rst_n]
    }

    # Time rst_n into each domain from that domain's own phase only. The tester changes rst_n only
    # while clk is held low after a phase3 edge, so each domain's 1.5 ns budget counts from its own
    # edge; a budget taken from one phase and sampled at another phase's edge one clk period later
    # is no sequence that a tester makes, and it missed by up to 1.7 ns (top-signoff-1)
    set reset_loads [get_pins -of_objects [get_nets rst_n] -filter "direction == input"]
    set reset_pure {}
    set reset_mixed {}
    foreach end [get_fanout -from [get_ports rst_n] -endpoints_only -flat -trace_arcs enabled] {
        set name [get_full_name $end]
        set capture 0
        regexp {^u_stripe([0-9])/} $name -> capture

        # Find the phases that launch into the endpoint from elsewhere than rst_n. A partition's
        # rst_n pin takes the pin alone in test, through the reset bypass
        set others {}
        if {[regexp {^u_stripe[0-9]/[^/]+$} $name]} {
        } elseif {[regexp {^u_stripe[0-9]/} $name]} {
            set others {0 1 2 3}
        } else {
            foreach start [get_fanin -to $end -startpoints_only -flat -trace_arcs enabled] {
                set start_name [get_full_name $start]
                set phase 0
                if {$start_name eq "rst_n"} {
                    continue
                } elseif {[regexp {^u_stripe([0-9])/} $start_name -> phase]} {
                } elseif {[regexp {^scan_in\[([0-9]+)\]$} $start_name -> bit]} {
                    set phase [expr {min($bit / $part_chains, 4) % 4}]
                }
                lappend others $phase
            }
        }

        foreach launch {0 1 2 3} {
            if {$launch == $capture} {
                continue
            }
            if {$launch in $others} {
                dict lappend reset_mixed "$launch $capture" $end
            } else {
                dict lappend reset_pure "$launch $capture" $end
            }
        }
    }

    # Name an endpoint alone where nothing else of the launch phase reaches it, because sign-off's
    # exception check matches no launch clock given with a through point (top-signoff-3). Cut the
    # others, such as a partition flop of the flat netlist whose D also takes a top register,
    # through the pin's loads, so that only paths from rst_n leave timing
    dict for {pair ends} $reset_pure {
        lassign $pair launch capture
        set_false_path -from [get_clocks phase$launch] -to $ends
    }
    dict for {pair ends} $reset_mixed {
        lassign $pair launch capture
        set_false_path -from [get_clocks phase$launch] -through $reset_loads -to $ends
    }
    puts "melodica_nr_ports: rst_n cross-phase cuts, [dict size $reset_pure] by endpoint, [dict size $reset_mixed] through the pin"

    # Budget scan_en on clk, whose retiming flops sample it; the tester changes it only while clk is
    # held low after a phase3 edge. Budgeted on phase3, which has no top register, it moved phase3's
    # mean arrival in sign-off's port check by 0.27 ns (top-signoff-2)
    set outside [at_mean_arrival clk]
    set_input_delay {*}$outside -max 1500 [get_ports scan_en]
    set_input_delay {*}$outside -min 0 [get_ports scan_en]
}
