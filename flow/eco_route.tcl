# Detailed routing of the nets that the ECO left without wires

source flow/settings.tcl
source flow/checks.tcl

# The whole block's detailed routing peaked at 42 GB on 12 threads; the
# ECO's routing runs on 8.
set eco_route_threads 8
set_thread_count $eco_route_threads
read_db $stage_dir/eco_placed.odb
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer

detailed_route -output_drc $report_dir/eco_drc.rpt \
  -droute_end_iter $route_iterations -verbose 1
global_connect
check_placement -verbose
if {![design_is_routed]} {
  utl::error FLW 91 "nets are left unrouted after the ECO"
}
check_antennas -report_file $report_dir/eco_antennas.txt

write_db $stage_dir/eco.odb
