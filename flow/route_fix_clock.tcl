# Register clock pins over sign-off's slew limit at the typical corner on
# the router's repaired database (flow/route_fix.tcl runs it), and the
# move of their nets' drivers.
#
# On the rebuild, the pins over the limit hung on a leaf whose buffer stood
# at one end of its loads: the clock ECO (flow/eco_clock.tcl) had given the
# leaf's far pins a buffer of their own at the far end, and the leaf's
# driver stayed where the tree builder had put it, 35 um from the centre of
# what it drives (clknet_1_1__leaf__086501_: driver at (33.3, 163.9) um,
# loads from (5.3, 201.7) to (20.7, 160.9) um). The leaf's far pin then
# read 56.2 ps as first routed and 68.0 ps once the router's repair had
# routed it again (runs/eco.rst): a resistive wire, with 8 ps of slew at the
# driver's output. Routing the same net again from the same guides cannot
# give a margin. So a buffer or inverter that drives such a pin is moved to
# the centre of its clock sinks' bounding box (which halves the longest way
# from driver to sink), legalized with every other cell locked, and its two nets
# get guides from an incremental global route; the pass that follows routes
# both anew. A driver of another kind, or one already within 5 um of that
# centre, keeps its place and only the pin's net is routed anew.
#
# ROUTE_FIX_OUT: the repaired database read; ROUTE_FIX_OVER: pins to
# release, one a line, as the database names them; ROUTE_FIX_MOVED: the
# database written for the next pass (written whenever a pin is over).

source flow/settings.tcl
source flow/eco_hold.tcl
source flow/clock_slew.tcl
read_db $::env(ROUTE_FIX_OUT)
set block [ord::get_db_block]
read_typical_timing $::env(ROUTE_FIX_OUT) $stage_dir/route_fix_typical.spef
set over [clock_pin_slews $clock_slew_limit]
set worst [lindex [clock_pin_slews 0.0] 0]
utl::info FLW 214 [format "worst register clock pin slew at the typical corner after the repair: %.1f ps at %s; %d over %.0f ps" \
  [lindex $worst 0] [lindex $worst 1] [llength $over] $clock_slew_limit]
set channel [open $::env(ROUTE_FIX_OVER) w]
if {![llength $over]} {
  close $channel
} else {
  proc db_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  # minimum distance (um) between a driver and its loads' centre for a move
  set move_distance 5.0
  set by_net [dict create]
  foreach entry $over {
    lassign $entry slew name net
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    utl::info FLW 209 [format "%.1f ps at %s (net %s)" $slew $name $net]
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }

  global_route -start_incremental
  set movers {}
  set release {}
  dict for {name iterms} $by_net {
    set net [$block findNet $name]
    set driver NULL
    set xs {}
    set ys {}
    set repeaters 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver $iterm
        continue
      }
      # The centre is that of the clock sinks, without the inputs of clock
      # buffers on the net, which take a long wire at little cost. On the
      # rebuild of the 143.424 um outline a register file's two clock pins
      # (25 fF each) shared a net with the input of a clock buffer 28 um
      # away, and the middle of all three left both heavy pins at the end
      # of 14 um of thin wire (65 ps).
      set cell [lindex [get_lib_cells -quiet */[[[$iterm getInst] getMaster] getName]] 0]
      if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
        incr repeaters
        continue
      }
      lassign [centre [$iterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    if {![llength $xs]} { utl::error FLW 222 "$name drives clock buffers only" }
    set kind ""
    if {$driver ne "NULL"} {
      set cell [lindex [get_lib_cells */[[[$driver getInst] getMaster] getName]] 0]
      if {$cell eq ""} { utl::error FLW 221 "no library cell for [[$driver getInst] getName]" }
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} { set kind buffer }
    }
    if {$kind eq ""} {
      foreach iterm $iterms { lappend release [db_pin_name $iterm] }
      utl::info FLW 215 "$name: its driver is no buffer; the net is routed anew where it stands"
      continue
    }
    set inst [$driver getInst]
    set cx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set cy [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [centre [$inst getBBox]] ix iy
    set distance [ord::dbu_to_microns [expr {abs($cx - $ix) + abs($cy - $iy)}]]
    if {$distance <= $move_distance} {
      foreach iterm $iterms { lappend release [db_pin_name $iterm] }
      utl::info FLW 216 [format "%s: driver %s within %.1f um of its loads' centre; the net is routed anew" \
        $name [$inst getName] $distance]
      continue
    }
    set box [$inst getBBox]
    $inst setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    lappend movers $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} { lappend release [db_pin_name $iterm] }
    }
    utl::info FLW 217 [format "%s: driver %s moved %.1f um, to the centre (%.1f, %.1f) um of its %d sinks (%d buffer inputs left out)" \
      $name [$inst getName] $distance [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [llength $xs] $repeaters]
  }

  if {[llength $movers]} {
    # legalization of the moved drivers alone
    set locked {}
    foreach inst [$block getInsts] {
      if {$inst ni $movers && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    check_placement -verbose
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
    foreach inst $movers {
      lassign [centre [$inst getBBox]] x y
      utl::info FLW 218 [format "%s legalized at (%.1f, %.1f) um" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    global_connect
  }
  global_route -end_incremental -congestion_report_file $report_dir/congestion_route_fix_clock.rpt
  foreach pin $release {
    set slash [string last / $pin]
    set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {![llength [$net getGuides]]} {
      utl::error FLW 219 "net [$net getName] of $pin has no guides after the incremental global route"
    }
    puts $channel $pin
  }
  close $channel
  write_db $::env(ROUTE_FIX_MOVED)
  utl::info FLW 220 "[llength $movers] clock drivers moved; nets of [llength $release] pins to route anew in $::env(ROUTE_FIX_MOVED)"
}
