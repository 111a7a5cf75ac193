# Placement parasitics for the idle power check

source flow/platform.tcl
set_thread_count 3
read_db $::env(IDLE_DATABASE)
apply_kit_rules

# Estimate wires from the placement and write them for the timer
estimate_parasitics -placement -spef_file $::env(IDLE_SPEF)
puts "idle: placement parasitics of $level in $::env(IDLE_SPEF)"
