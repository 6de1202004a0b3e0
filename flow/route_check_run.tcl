# The router's checker on a routed database file (CHECK_DB), in a session
# of its own (flow/route_check.tcl): its markers go to the reports under
# CHECK_TAG, and the signal nets that they name, one a line, to CHECK_NETS.

source flow/settings.tcl
source flow/route_check.tcl
read_db $::env(CHECK_DB)
set block [ord::get_db_block]
# the guides are dropped in this session only; the file keeps them
take_guides
# CHECK_ONLY, when set, names the nets that the routing since the last
# check touched, one a line: only markers on them count
set only [dict create]
if {[info exists ::env(CHECK_ONLY)] && $::env(CHECK_ONLY) ne ""} {
  set channel [open $::env(CHECK_ONLY)]
  foreach name [split [string trim [read $channel]] \n] { dict set only $name 1 }
  close $channel
  if {![dict size $only]} { utl::error FLW 184 "$::env(CHECK_ONLY) names no net" }
}
set markers [route_markers $::env(CHECK_TAG) $only]
set nets {}
foreach marker $markers {
  set routable 0
  foreach name [lindex $marker 2] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    incr routable
    if {$name ni $nets} { lappend nets $name }
  }
  if {!$routable} { utl::error FLW 176 "a marker names no signal net: $marker" }
}
set channel [open $::env(CHECK_NETS) w]
foreach name $nets { puts $channel $name }
close $channel
utl::info FLW 182 "[llength $markers] markers on [llength $nets] signal nets"
