# Detailed routing of the nets that the ECO left without wires, and the ECO's goals on the routed result

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
source flow/eco_hold.tcl
source flow/clock_slew.tcl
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
# the nets that keep their wires are set aside first and put back after the
# routing, because the next ECO session's incremental global route gave a
# changed net no guide when its neighbours had none. The kept wires
# themselves are held as special wiring (flow/eco_hold.tcl), since the
# router's incremental mode took them into its first iteration.
proc restore_guides {net guides} {
  foreach guide $guides {
    lassign $guide layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::Rect box $x0 $y0 $x1 $y1] $congested
  }
}

# One routing pass: the nets without wires are routed while every other
# net's wire is held, except the wires that cross the cells that the ECO
# changed and the nets named in extra, which are routed again. Returns the
# nets named by the markers left.
proc route_pass {pass extra} {
  global block report_dir mode route_threads threads min_routing_layer max_routing_layer route_iterations
  set kept [dict create]
  set kept_nets {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {[lsearch -exact $extra [$net getName]] >= 0} {
      if {![llength $guides]} { utl::error FLW 118 "net [$net getName] is to be routed again but has no guides" }
      odb::dbWire_destroy [$net getWire]
      continue
    }
    lappend kept_nets $net
    dict set kept $net $guides
    $net clearGuides
  }
  set cells [eco_cells $block]
  lassign [hold_wires $kept_nets [keepout_bins $cells 36]] held released
  foreach net $released {
    odb::dbWire_destroy [$net getWire]
    restore_guides $net [dict get $kept $net]
    dict unset kept $net
  }
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} { incr routed }
  }
  utl::info FLW 117 [format "pass %d: %d nets held as special wiring, %d routed (%d of them cross the %d changed cells, %d named by markers)" \
    $pass [llength $held] $routed [llength $released] [llength $cells] [llength $extra]]

  set_thread_count $route_threads
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set drc_report $report_dir/eco_${mode}_drc.rpt
  file delete $drc_report
  if {[catch {detailed_route -output_drc $drc_report -droute_end_iter $route_iterations -verbose 1} message]} {
    release_wires $held
    error $message
  }
  set_thread_count $threads
  release_wires $held
  dict for {net guides} $kept {
    restore_guides $net $guides
  }
  set named {}
  if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set text [read $channel]
    close $channel
    foreach {all name} [regexp -all -inline {net:(\S+)} $text] {
      if {[lsearch -exact $named $name] < 0} { lappend named $name }
    }
    set markers [regexp -all -line {^violation type:} $text]
    if {$markers && ![llength $named]} {
      utl::error FLW 119 "$markers routing violations that name no net, listed in $drc_report"
    }
    file copy -force $drc_report $report_dir/eco_${mode}_drc_pass$pass.rpt
  }
  return $named
}

if {$open_nets} {
  # A marker between a held wire and a routed one is routed again, held
  # wire included, in a second and a third pass.
  set named [route_pass 1 {}]
  for {set pass 2} {[llength $named] && $pass <= 3} {incr pass} {
    set named [route_pass $pass $named]
  }
  if {[llength $named]} {
    utl::error FLW 111 "routing violations left after the ECO on [llength $named] nets, listed in $report_dir/eco_${mode}_drc.rpt"
  }
  utl::info FLW 112 "$open_nets nets routed without violations"
} else {
  utl::info FLW 113 "every net keeps its wires, so nothing is routed"
}
if {![design_is_routed]} {
  utl::error FLW 114 "nets are left unrouted after the ECO"
}
check_placement -verbose

# The clock ECO is judged at the typical corner by the clock pin slew
# alone; the shift and functional sessions after it repair setup and hold.
# The routed database is written first and extracted apart, so that the
# wires written stay as routed (extract_apart in flow/eco_hold.tcl); it
# becomes the stage's output only once its goals are met.
set routed_db $stage_dir/eco_${mode}_unchecked.odb
write_db $routed_db
if {$mode eq "clock"} {
  read_typical_timing $routed_db $stage_dir/eco_clock_routed.spef
  set over [clock_pin_slews $clock_slew_limit]
  set channel [open $report_dir/eco_clock_slews.txt w]
  foreach entry [clock_pin_slews $clock_slew_target] { puts $channel $entry }
  close $channel
  if {[llength $over]} {
    # kept for the diagnosis, under a name that no later stage reads
    file rename -force $routed_db $stage_dir/eco_clock_failed.odb
    utl::error FLW 140 [format "%d register clock pins over %.0f ps at the typical corner after the clock ECO, worst %s" \
      [llength $over] $clock_slew_limit [lindex $over 0]]
  }
  set worst [lindex [clock_pin_slews 0.0] 0]
  utl::info FLW 141 [format "worst register clock pin slew at the typical corner after the clock ECO: %.1f ps at %s" \
    [lindex $worst 0] [lindex $worst 1]]
  file rename -force $routed_db $::env(ECO_OUT)
} else {
  # timing of the routed result
  read_timing_corners $mode placement
  extract_apart $routed_db $stage_dir/eco_${mode}_routed.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $stage_dir/eco_${mode}_routed.spef
  }
  lassign [report_corners $mode eco_${mode}_routed] wns tns hold
  set drv [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
  if {$wns < 0 || $hold < 0 || $drv} {
    utl::error FLW 115 [format "%s mode after the ECO: setup %.1f ps, hold %.1f ps, %d slew or load violations" $mode $wns $hold $drv]
  }
  file rename -force $routed_db $::env(ECO_OUT)
}
