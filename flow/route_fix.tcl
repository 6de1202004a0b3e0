# Driver of the router's repair of the routed block (flow/route_fix_pass.tcl)
#
# The repair's workers read every pin in their box with its access points.
# On the rebuild's ECO database the first try stopped 17 minutes in with
# DRT-1231 (a pin without access point: the scan enable pin of
# u_fdst.u_core.u_transpose.read_bank[903], whose net had kept its wires
# from the route stage), an error that the router raises inside a worker
# and that ends its session. As the sign-off command's notes on ECOs
# advise, such a pin's net loses its wires and is routed anew from its
# guides: the pass runs in a session of its own, and when it ends on
# DRT-1231 the net of the pin named is added to the nets to release and
# the pass runs again, at most four times.
#
# The repair rips up clock nets too: on the rebuild it rerouted the leaf
# clknet_1_1__leaf__086501_ on a longer way, and two register clock pins
# went from 56.2 ps to 68.0 and 63.8 ps of slew at the typical corner,
# over sign-off's 60 ps (runs/eco.rst). So the clock pin slews are read
# at the typical corner after the repair (flow/route_fix_clock.tcl); the
# driver of a net with a pin over the limit moves to the centre of its
# loads when it stands away from it, and that net (with the driver's
# input net, if it moved) is routed anew from its guides in a further
# pass on that database. Once the slews hold, the clock insertion at the
# slow corner is read (flow/route_fix_latency.tcl): a clock buffer at the
# far end of a long input wire on the way to a sink later than the target
# moves halfway towards its driver, and its nets are routed anew the same
# way. Three rounds at most.

source flow/settings.tcl
set release_file $report_dir/route_fix_release.txt
set over_file $report_dir/route_fix_clock_over.txt
set log $stage_dir/route_fix_pass.log
set attempts 0

proc run_session {script log settings} {
  global route_threads
  foreach {name value} $settings { set ::env($name) $value }
  return [catch {exec openroad -exit -no_init -threads $route_threads -log $log flow/$script.tcl >@ stdout 2>@ stderr} message]
}

# One pass from input to the stage's output with the nets of the pins
# given routed anew, retried on DRT-1231
proc repair_pass {input pins} {
  global release_file log stage_dir attempts
  for {set try 1} {$try <= 4} {incr try} {
    incr attempts
    set channel [open $release_file w]
    foreach name $pins { puts $channel $name }
    close $channel
    set status [run_session route_fix_pass $log [list ROUTE_FIX_IN $input ROUTE_FIX_RELEASE $release_file]]
    file copy -force $log $stage_dir/route_fix_pass$attempts.log
    if {!$status} {
      utl::info FLW 201 "router's repair pass $attempts done; nets of [llength $pins] pins routed anew"
      return
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text - pin]} {
      utl::error FLW 202 "router's repair failed in pass $attempts, see $log"
    }
    if {$pin in $pins} {
      utl::error FLW 204 "DRT-1231 on $pin again after its net was routed anew"
    }
    utl::warn FLW 205 "pass $attempts ended on DRT-1231 at $pin: its net is routed anew in the next"
    lappend pins $pin
  }
  utl::error FLW 206 "router's repair still ends on DRT-1231 after four tries (pins whose nets were routed anew: $pins)"
}

repair_pass $::env(ROUTE_FIX_IN) {}
set moved $stage_dir/route_fix_moved.odb
set moved_names $report_dir/route_fix_moved_names.txt
file delete $moved_names
for {set round 1} {$round <= 3} {incr round} {
  file delete $over_file
  file delete $moved
  if {[run_session route_fix_clock $stage_dir/route_fix_clock$round.log [list ROUTE_FIX_OVER $over_file ROUTE_FIX_MOVED $moved]]} {
    utl::error FLW 207 "the clock slew check after the router's repair failed, see $stage_dir/route_fix_clock$round.log"
  }
  set channel [open $over_file]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  if {$pins ne ""} {
    utl::warn FLW 208 "[llength $pins] register clock pins over the slew limit at the typical corner after the repair: their nets are routed anew"
    repair_pass $moved $pins
    continue
  }
  # insertion at the slow corner, once the slews hold (flow/route_fix_latency.tcl)
  file delete $over_file
  if {[run_session route_fix_latency $stage_dir/route_fix_latency$round.log [list ROUTE_FIX_OVER $over_file ROUTE_FIX_MOVED $moved ROUTE_FIX_MOVED_NAMES $moved_names]]} {
    utl::error FLW 238 "the clock insertion check after the router's repair failed, see $stage_dir/route_fix_latency$round.log"
  }
  set channel [open $over_file]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  if {$pins eq ""} break
  utl::warn FLW 239 "clock buffers moved for insertion at the slow corner: the nets of [llength $pins] pins are routed anew"
  repair_pass $moved $pins
}
file delete $moved
