# Clock insertion at the slow corner on the router's repaired database
# (flow/route_fix.tcl runs it after the slew round), and the move of a
# clock buffer that hangs at the far end of a long input wire.
#
# On the chain from the tree without its non-default rule, the latest sinks
# of clk after the router's repair were four registers of u_recon's delay
# line (u_recon.level_delay[190] at 350.1 ps, nominal, over the
# specification's 350 ps; runs/eco.rst). The tree builder had hung them on
# a leaf whose other loads stand 90 to 130 um north of them; the clock ECO
# (flow/eco_clock.tcl) gave them a buffer of their own beside them
# (eco_clkslew_022099 at (111.8, 54.8) um), so that the leaf's driver at
# (113.0, 143.1) um reached that buffer over 88 um of wire: 26.7 ps between
# the driver's output and the buffer's input, of the sink's 350.1 ps. A
# wire's delay grows with the square of its length, so the buffer moves to
# the middle of the way from the driver to its loads' centre, where each
# half of the way costs about a quarter of the whole.
#
# A buffer moves when it lies on the way to a sink later than the target,
# stands more than move_length um (Manhattan) from the driver of its input
# net, and takes more than move_wire_delay ps from that driver's output to
# its own input, and when every sink below it is later than the target
# less move_band ps, so that the move speeds up a late branch and not a
# trunk that early sinks share (the rule keeps the root buffer of clk,
# 102 um from the port's buffer, in its place). Each buffer moves once in
# the stage (the names are kept in
# ROUTE_FIX_MOVED_NAMES); a sink that stays late is reported and left to
# the clock check (scripts/check_clock_tree.tcl), which judges the final
# database. The moved buffers are legalized with every other cell locked,
# and their nets get guides from an incremental global route; the pass
# that follows takes their wires off and routes them anew.
#
# Delay buffers come out first. The latency ECO (flow/eco_latency.tcl)
# trims clk alone, and the leaf balancing of the tree stage brings aclk's
# 89 sinks up to clk's latest group through a chain of delay buffers; on
# the chain of the repaired RTL, clk's latest group came out later at the
# tree stage than before, and aclk read 344.8 to 352.7 ps after the
# router's repair, over the specification's 350 ps, with clk at 348.4 ps
# (runs/rtl_repair.rst). So each clock's delay buffers (clkdly_*) above
# sinks later than the target come out here as in the latency ECO
# (plan_latency_trim in flow/clock_latency.tcl: latest sink first, none
# below the skew floor), each input net is routed anew from new guides,
# and a buffer is looked for to move only above sinks that the plan leaves
# over the target.
#
# ROUTE_FIX_OUT: the repaired database read; ROUTE_FIX_OVER: pins to
# release, one a line; ROUTE_FIX_MOVED: the database written for the next
# pass (written whenever a buffer moves); ROUTE_FIX_MOVED_NAMES: the
# buffers moved in earlier rounds, one a line (read and extended).

source flow/settings.tcl
source flow/checks.tcl
source flow/eco_hold.tcl
source flow/clock_latency.tcl

# target (ps, nominal at SS) and the move's thresholds
set insertion_target $clock_insertion_target
set move_length 40.0
set move_wire_delay 15.0
set move_band 15.0

read_db $::env(ROUTE_FIX_OUT)
set block [ord::get_db_block]
read_corner_timing ss $::env(ROUTE_FIX_OUT) $stage_dir/route_fix_slow.spef

set moved_before {}
if {[file exists $::env(ROUTE_FIX_MOVED_NAMES)]} {
  set channel [open $::env(ROUTE_FIX_MOVED_NAMES)]
  set moved_before [split [string trim [read $channel]] \n]
  close $channel
}

proc centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# output pin of a tree instance (the one with a net)
proc tree_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return $iterm }
  }
  utl::error FLW 230 "tree cell [$inst getName] has no output net"
}

set movers {}
set late {}
set trims {}
foreach port {clk aclk} {
  lassign [tree_spread $port] high low skew
  utl::info FLW 231 [format "%s at the slow corner after the repair: insertion %.1f ps, earliest sink %.1f ps, skew %.1f ps" \
    $port $high $low $skew]
  # the plan walks the tree again and leaves each sink's latency as
  # predicted with its delay buffers out
  lassign [plan_latency_trim $port $insertion_target $clock_skew_target] removed - floor
  set sinks [array names sink_latency]
  if {[llength $removed]} {
    set values [lmap pin $sinks {set sink_latency($pin)}]
    utl::info FLW 242 [format "%s: %d delay buffers to take out (%s); predicted insertion %.1f ps, earliest sink %.1f ps, floor %.1f ps" \
      $port [llength $removed] [join $removed " "] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values] $floor]
    lappend trims {*}$removed
  }
  foreach pin $sinks {
    if {$sink_latency($pin) <= $insertion_target} continue
    set found ""
    foreach name [lreverse $sink_chain($pin)] {
      if {$name in $trims} continue
      set inst [$block findInst $name]
      if {![regexp {^BUF} [[$inst getMaster] getName]]} continue
      set input [$inst findITerm A]
      if {$input eq "NULL"} continue
      set driver NULL
      foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
      }
      if {$driver eq "NULL"} continue
      lassign [centre [$inst getBBox]] ix iy
      lassign [centre [[$driver getInst] getBBox]] dx dy
      set length [ord::dbu_to_microns [expr {abs($ix - $dx) + abs($iy - $dy)}]]
      set drive_pin "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
      set wire [expr {[rise_arrival $tree_input($name)] - [rise_arrival $drive_pin]}]
      set earliest [tcl::mathfunc::min {*}[lmap sink $tree_sinks($name) {set sink_latency($sink)}]]
      if {$length > $move_length && $wire > $move_wire_delay && $earliest > $insertion_target - $move_band} {
        set found [list $inst $driver $length $wire]
        break
      }
    }
    if {$found eq ""} {
      lappend late [list $sink_latency($pin) $pin "no buffer on a long input wire above it"]
      continue
    }
    lassign $found inst driver length wire
    if {[$inst getName] in $moved_before} {
      lappend late [list $sink_latency($pin) $pin "[$inst getName] moved in an earlier round"]
      continue
    }
    if {[dict exists $movers [$inst getName]]} continue
    dict set movers [$inst getName] [list $inst $driver $length $wire $pin $sink_latency($pin)]
  }
}
foreach entry [lrange [lsort -real -decreasing -index 0 $late] 0 9] {
  utl::warn FLW 232 [format "%s stays at %.1f ps: %s" [lindex $entry 1] [lindex $entry 0] [lindex $entry 2]]
}

set channel [open $::env(ROUTE_FIX_OVER) w]
if {![dict size $movers] && ![llength $trims]} {
  close $channel
  utl::info FLW 233 "no clock buffer to move or take out for insertion"
} else {
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
  set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
  global_route -start_incremental
  set release {}
  set insts {}
  # the delay buffers out; a net that a later removal destroyed is gone
  set touched {}
  foreach name $trims {
    lappend touched [[remove_tree_buffer $name] getName]
  }
  set trimmed_nets {}
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} { lappend trimmed_nets $net }
  }
  dict for {name entry} $movers {
    lassign $entry inst driver length wire pin latency
    # centre of the buffer's loads' bounding box
    set xs {}
    set ys {}
    foreach iterm [[[tree_output $inst] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lassign [centre [$iterm getBBox]] x y
      lappend xs $x
      lappend ys $y
    }
    set lx [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set ly [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [centre [[$driver getInst] getBBox]] dx dy
    set cx [expr {($dx + $lx) / 2}]
    set cy [expr {($dy + $ly) / 2}]
    set box [$inst getBBox]
    $inst setLocation [expr {$cx - ([$box xMax] - [$box xMin]) / 2}] [expr {$cy - ([$box yMax] - [$box yMin]) / 2}]
    $inst setPlacementStatus PLACED
    lappend insts $inst
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend release "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
    utl::info FLW 234 [format "%s (above %s at %.1f ps): %.1f um and %.1f ps of wire from %s; moved to (%.1f, %.1f) um, halfway to the centre of its %d loads" \
      $name $pin $latency $length $wire [[$driver getInst] getName] [ord::dbu_to_microns $cx] [ord::dbu_to_microns $cy] [llength $xs]]
  }

  # legalization of the moved buffers alone
  if {[llength $insts]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {$inst ni $insts && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement
    foreach inst $locked {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  foreach inst $insts {
    lassign [centre [$inst getBBox]] x y
    utl::info FLW 235 [format "%s legalized at (%.1f, %.1f) um" [$inst getName] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  global_connect
  global_route -end_incremental -congestion_report_file $report_dir/congestion_route_fix_latency.rpt
  # each input net of a buffer taken out is named by one of its pins
  foreach net $trimmed_nets {
    set iterm [lindex [$net getITerms] 0]
    if {$iterm eq ""} { utl::error FLW 243 "net [$net getName] has no pin after the delay buffers came out" }
    lappend release "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach pin $release {
    set slash [string last / $pin]
    set net [[[$block findInst [string range $pin 0 [expr {$slash - 1}]]] findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {![llength [$net getGuides]]} {
      utl::error FLW 236 "net [$net getName] of $pin has no guides after the incremental global route"
    }
    puts $channel $pin
  }
  close $channel
  set channel [open $::env(ROUTE_FIX_MOVED_NAMES) a]
  foreach inst $insts { puts $channel [$inst getName] }
  close $channel
  write_db $::env(ROUTE_FIX_MOVED)
  utl::info FLW 237 "[llength $insts] clock buffers moved and [llength $trims] delay buffers taken out for insertion; nets of [llength $release] pins to route anew in $::env(ROUTE_FIX_MOVED)"
}
