# Detailed routing of the nets that the ECO left without wires, and the ECO's goals on the routed result

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
set mode $::env(ECO_MODE)
read_db $::env(ECO_IN)
set block [ord::get_db_block]

set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {![llength [$net getGuides]]} { utl::error FLW 110 "net [$net getName] has neither wires nor guides" }
  incr open_nets
}

# The router takes every net that has guides as its own to route. The
# database keeps the guides of the global routing for every net, so those of
# the nets that keep their wires are set aside first. Left in place, they
# made the router lay new track wires over the old ones of every net. They
# are put back after the routing, because the next ECO session's incremental
# global route gave a changed net no guide when its neighbours had none.
proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::Rect box $x0 $y0 $x1 $y1] $congested
  }
}

if {$open_nets} {
  set kept [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL" || ![llength [$net getGuides]]} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    dict set kept $net $guides
    $net clearGuides
  }
  # The first iteration walks every routing window of the die however few
  # nets are open, so this needs about the memory of the route stage.
  set_thread_count $route_threads
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set drc_report $report_dir/eco_${mode}_drc.rpt
  file delete $drc_report
  # The router can stop with DRT-1231 on a pin of a net that kept its wires,
  # when a new or moved cell beside it takes the pin's access. That net then
  # loses its wires and gets its guides back, and the routing runs again.
  set restarts 0
  while {[catch {detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1} message]} {
    if {![regexp {No access point for (\S+)/([A-Za-z0-9_]+)} $message -> inst_name pin_name] || $restarts == 5} {
      error $message
    }
    set inst [$block findInst $inst_name]
    set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $pin_name]}]
    set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || ![dict exists $kept $net]} {
      error $message
    }
    utl::warn FLW 116 "no access point for $inst_name/$pin_name: net [$net getName] is routed again"
    odb::dbWire_destroy [$net getWire]
    restore_guides $net [dict get $kept $net]
    dict unset kept $net
    incr restarts
  }
  set_thread_count $threads
  dict for {net guides} $kept {
    restore_guides $net $guides
  }
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set markers [regexp -all -line {^violation type:} [read $channel]]
    close $channel
  }
  if {$markers} {
    utl::error FLW 111 "$markers routing violations left after the ECO, listed in $drc_report"
  }
  utl::info FLW 112 "$open_nets nets routed without violations"
} else {
  utl::info FLW 113 "every net keeps its wires, so nothing is routed"
}
if {![design_is_routed]} {
  utl::error FLW 114 "nets are left unrouted after the ECO"
}
check_placement -verbose

# timing of the routed result
read_timing_corners $mode extracted
write_spef $stage_dir/eco_${mode}_routed.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/eco_${mode}_routed.spef
}
lassign [report_corners $mode eco_${mode}_routed] wns tns hold
set drv [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$wns < 0 || $hold < 0 || $drv} {
  utl::error FLW 115 [format "%s mode after the ECO: setup %.1f ps, hold %.1f ps, %d slew or load violations" $mode $wns $hold $drv]
}

write_db $::env(ECO_OUT)
