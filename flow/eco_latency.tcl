# Clock latency ECO of the routed ispr block: delay buffers come out of the
# clk branches that are later than the stage's target at the slow corner
#
# Runs after the clock slew ECO, whose buffers add up to 36 ps to the far
# pins that they take over, so that the latencies read here are those of
# the routed tree with them. The nets that change lose their wires and get
# guides, and eco_route.tcl routes them and judges insertion and skew.

source flow/settings.tcl
source flow/checks.tcl
source flow/eco_hold.tcl
source flow/clock_latency.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
read_corner_timing ss $::env(ECO_IN) $stage_dir/eco_latency.spef

lassign [tree_spread clk] high low skew
utl::info FLW 156 [format "clk at the slow corner before the stage: insertion %.1f ps, earliest sink %.1f ps, skew %.1f ps" $high $low $skew]
lassign [plan_latency_trim clk $clock_insertion_target $clock_skew_target] removed late floor
set predicted 0.0
foreach pin [array names sink_latency] { set predicted [expr {max($predicted, $sink_latency($pin))}] }
utl::info FLW 157 [format "%d delay buffers to take out; predicted insertion %.1f ps, earliest sink %.1f ps" \
  [llength $removed] $predicted $floor]
foreach entry [lrange $late 0 9] {
  utl::warn FLW 158 [format "%s stays at %.1f ps: no delay buffer above it can come out" [lindex $entry 1] [lindex $entry 0]]
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
global_route -start_incremental
set touched {}
foreach name $removed {
  lappend touched [[remove_tree_buffer $name] getName]
}
# a net that a later removal destroyed is gone
set nets {}
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL"} { lappend nets $net }
}
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_latency.rpt
foreach net $nets {
  if {[$net getWire] eq "NULL" && ![llength [$net getGuides]]} {
    utl::error FLW 159 "net [$net getName] has neither wires nor guides after the global routing"
  }
}
check_placement -verbose
utl::info FLW 160 "[llength $removed] delay buffers taken out; [llength $nets] nets to route again"
write_db $::env(ECO_OUT)
