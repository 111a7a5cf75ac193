# Partition ports

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Derate the SRAMs by 10%, because the kit gives them a typical view only
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Drive and load every port as the top does
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Split scan data from the other ports
set inputs {}
set scan_inputs {}
foreach port [all_inputs -no_clocks] {
    if {[string match scan_in* [get_name $port]]} {
        lappend scan_inputs $port
    } else {
        lappend inputs $port
    }
}
set outputs {}
set scan_outputs {}
foreach port [all_outputs] {
    if {[string match scan_out* [get_name $port]]} {
        lappend scan_outputs $port
    } else {
        lappend outputs $port
    }
}

# Give scan_en a budget of its own where the mode sets one
if {[info exists scan_enable_budget]} {
    set scan_enable [get_ports scan_en]
    set inputs [lmap port $inputs {expr {[get_name $port] eq "scan_en" ? [continue] : $port}}]
    set_input_delay {*}$outside -max $scan_enable_budget $scan_enable
    set_input_delay {*}$outside -min 0 $scan_enable
}

# Inputs
set_input_delay {*}$outside -max $input_budget $inputs
set_input_delay {*}$outside -min 0 $inputs

# Outputs
set_output_delay {*}$outside -max $output_budget $outputs
set_output_delay {*}$outside -min 0 $outputs

# Scan data
set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
