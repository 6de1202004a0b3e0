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

source flow/settings.tcl
set release_file $report_dir/route_fix_release.txt
set log $stage_dir/route_fix_pass.log
file delete $release_file
# pins, as the router names them (instance/terminal)
set released {}
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  set channel [open $release_file w]
  foreach name $released { puts $channel $name }
  close $channel
  set ::env(ROUTE_FIX_RELEASE) $release_file
  set status [catch {exec openroad -exit -no_init -threads $route_threads -log $log flow/route_fix_pass.tcl >@ stdout 2>@ stderr} message]
  file copy -force $log $stage_dir/route_fix_pass$attempt.log
  if {!$status} {
    utl::info FLW 201 "router's repair done in attempt $attempt; nets of [llength $released] pins routed anew"
    return
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text - pin]} {
    utl::error FLW 202 "router's repair failed in attempt $attempt ($message), see $log"
  }
  if {$pin in $released} {
    utl::error FLW 204 "DRT-1231 on $pin again after its net was routed anew"
  }
  utl::warn FLW 205 "attempt $attempt ended on DRT-1231 at $pin: its net is routed anew in the next"
  lappend released $pin
}
utl::error FLW 206 "router's repair still ends on DRT-1231 after four attempts (pins whose nets were routed anew: $released)"
