# Grid repair of the routed block, between the router's repair and fill
#
# The cause lies in the grid stage (flow/grid_patch.tcl). We mend it here so
# that the stages before keep their results, and the router then repairs
# the signal wires that the new shapes meet. A stretch over 4.0 um between
# vias counts, since the straps of one net stand 2.7 um apart.

source flow/settings.tcl
source flow/grid_patch.tcl
set max_gap 4.0
set patched $stage_dir/grid_patched.odb
set moved $stage_dir/grid_fix_moved.odb
set over_file $report_dir/grid_fix_clock_over.txt
set release_file $report_dir/grid_fix_release.txt
set drc_report $report_dir/grid_fix_drc.rpt

read_db $::env(GRID_FIX_IN)
set stubs [grid_stubs $max_gap]
utl::info FLW 256 "[llength $stubs] rail stretches longer than $max_gap um without a via to the straps"
report_grid_stubs $stubs
set left [patch_grid_stubs $rail_pitch $max_gap]
if {[llength $left]} {
  report_grid_stubs $left
  utl::error FLW 257 "[llength $left] rail stretches without a via could not be mended"
}
set after [grid_stubs $max_gap]
if {[llength $after]} {
  report_grid_stubs $after
  utl::error FLW 258 "[llength $after] rail stretches without a via are left after the patch"
}
write_db $patched

proc grid_session {script log settings} {
  global route_threads
  foreach {name value} $settings { set ::env($name) $value }
  return [catch {exec openroad -exit -no_init -threads $route_threads -log $log flow/$script.tcl >@ stdout 2>@ stderr} message]
}

# The router's pass (flow/route_fix_pass.tcl). When it ends on DRT-1231, a
# pin without access point, that pin's net is routed anew in another try.
proc grid_pass {input pins n} {
  global release_file drc_report stage_dir
  for {set try 1} {$try <= 4} {incr try} {
    set channel [open $release_file w]
    foreach name $pins { puts $channel $name }
    close $channel
    set log $stage_dir/grid_fix_pass$n.$try.log
    if {![grid_session route_fix_pass $log [list ROUTE_FIX_IN $input ROUTE_FIX_OUT $::env(GRID_FIX_OUT) \
          ROUTE_FIX_DRC $drc_report ROUTE_FIX_RELEASE $release_file]]} {
      return
    }
    set channel [open $log]
    set text [read $channel]
    close $channel
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text - pin] || $pin in $pins} {
      utl::error FLW 259 "the router's pass after the grid patch failed, see $log"
    }
    utl::warn FLW 264 "pass $n.$try ended on DRT-1231 at $pin: its net is routed anew in the next"
    lappend pins $pin
  }
  utl::error FLW 265 "the router's pass after the grid patch still ends on DRT-1231 after four tries"
}

grid_pass $patched {} 1

# clock pin slews at the typical corner, a pin over the limit routed anew
for {set round 1} {$round <= 3} {incr round} {
  file delete $over_file
  file delete $moved
  if {[grid_session route_fix_clock $stage_dir/grid_fix_clock$round.log \
        [list ROUTE_FIX_OUT $::env(GRID_FIX_OUT) ROUTE_FIX_OVER $over_file ROUTE_FIX_MOVED $moved]]} {
    utl::error FLW 260 "the clock slew check after the grid patch failed, see $stage_dir/grid_fix_clock$round.log"
  }
  set channel [open $over_file]
  set pins [split [string trim [read $channel]] \n]
  close $channel
  if {$pins eq ""} break
  if {$round == 3} {
    utl::error FLW 261 "[llength $pins] register clock pins are still over the slew limit after two more passes"
  }
  utl::warn FLW 262 "[llength $pins] register clock pins over the slew limit after the grid patch: their nets are routed anew"
  grid_pass $moved $pins [expr {$round + 1}]
}
file delete $moved
utl::info FLW 263 "grid repair done: [llength $stubs] rail stretches mended"
