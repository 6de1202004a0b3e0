# One pass of the ECO's detailed routing (flow/eco_route.tcl runs it): the
# nets without wires, and those named in ECO_EXTRA (one name a line), are
# routed while every other wire is held

source flow/settings.tcl
source flow/eco_hold.tcl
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
set extra {}
if {[info exists ::env(ECO_EXTRA)] && $::env(ECO_EXTRA) ne ""} {
  set channel [open $::env(ECO_EXTRA)]
  set extra [split [string trim [read $channel]] \n]
  close $channel
  if {![llength $extra]} { utl::error FLW 178 "$::env(ECO_EXTRA) names no net" }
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
  global block report_dir mode route_threads threads min_routing_layer max_routing_layer route_iterations routed_names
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
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]]} {
      incr routed
      lappend routed_names [$net getName]
    }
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

# One pass a session: a second detailed_route in the same session keeps
# the router's state of the first, in which the held nets had no pins, and
# stopped on DRT-0218 (guide not connected to design). The nets that the
# router's markers name go to ECO_NAMED, for the next pass.
# ECO_DROP_RULE: the named nets come from the router's markers of the pass
# before, and lose their non-default rule
if {[info exists ::env(ECO_DROP_RULE)] && $::env(ECO_DROP_RULE)} {
  foreach name $extra {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      utl::info FLW 187 "$name is routed again without its non-default rule"
    }
  }
}
set named {}
set routed_names {}
if {$open_nets || [llength $extra]} {
  set named [route_pass $::env(ECO_PASS) $extra]
  utl::info FLW 112 [format "pass %d: %d open nets and %d named ones routed; the router's markers name %d nets" \
    $::env(ECO_PASS) $open_nets [llength $extra] [llength $named]]
} else {
  utl::info FLW 113 "every net keeps its wires, so nothing is routed"
}
set channel [open $::env(ECO_NAMED) w]
foreach name $named { puts $channel $name }
close $channel
# the nets that this pass routed, for the check after it
if {[info exists ::env(ECO_ROUTED)] && $::env(ECO_ROUTED) ne ""} {
  set channel [open $::env(ECO_ROUTED) a]
  foreach name $routed_names { puts $channel $name }
  close $channel
}
write_db $::env(ECO_OUT)
