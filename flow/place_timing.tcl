# Placed timing of ispr at SS in one mode (TIMING_MODE, default func)

source flow/settings.tcl
source flow/timing.tcl
set mode [expr {[info exists ::env(TIMING_MODE)] ? $::env(TIMING_MODE) : "func"}]
read_db $stage_dir/placed.odb
read_timing $mode
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
estimate_parasitics -placement
check_constraints $mode
report_timing $mode placed
