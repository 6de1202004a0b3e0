# Clock insertion and skew of clk at the slow corner, and the delay buffers
# that can come out of branches that routing made late
#
# The specification holds clk to 350 ps of insertion and 80 ps of skew at
# SS and FF (scripts/check_clock_tree.tcl judges the final database). The
# tree builder balances its branches on estimated wires and fills the early
# ones with delay buffers (clkdly_*); after routing, the gated branches of
# the transpose banks came out up to 387 ps at SS, 98 ps after the earliest
# sink, with 41 to 56 ps of such buffers still on their way (runs/eco.rst).

# Limits of the specification (ps) and the stage's targets under them. The
# skew target keeps 5 ps of margin: with 70 ps, the floor of 270 ps kept in
# a delay buffer above 754 sinks (clkdly_9517872, 14.3 ps, which would have
# brought its earliest sink to 269.1 ps), and a group of the banks whose
# root net the router takes round the west column stayed at a predicted
# 352.2 ps (runs/eco.rst).
set clock_insertion_limit 350.0
set clock_skew_limit 80.0
set clock_insertion_target 340.0
set clock_skew_target 75.0

# One corner (ss, tt or ff) with the functional SDC, the tree taken as
# built, and the extracted values of the database file (extract_apart in
# flow/eco_hold.tcl), without derates: the latencies are nominal, as the
# clock check reads them.
proc read_corner_timing {corner database spef} {
  global slow_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [string map [list _SS_ _[string toupper $corner]_] $slow_libs] {
    if {![file exists $lib]} { utl::error FLW 150 "no $corner library $lib" }
    read_liberty $lib
  }
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc constraints/ispr_func.sdc
  set log [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-.*$} $log first]} {
    utl::error FLW 151 "constraints/ispr_func.sdc at the $corner corner: $first"
  }
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  extract_apart $database $spef
  read_spef $spef
  unset_timing_derate
  # arrivals are searched on demand: a slack query starts the search
  sta::worst_slack_cmd max
}

# rising arrival at a pin (ps)
proc rise_arrival {pin} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || $path eq ""} { utl::error FLW 152 "no arrival at $pin" }
  return [expr {[$path arrival] * 1e12}]
}

# The tree of a clock port, walked through every cell that has an output
# on a further net of it (buffers, inverters, clock gates). Fills the
# arrays tree_parent (instance -> instance that drives its input, or ""),
# tree_sinks (instance -> sink pins below it) and sink_latency (pin ->
# rising arrival, ps), and returns the sink pins.
proc walk_clock_tree {port} {
  global tree_parent tree_input tree_sinks sink_latency sink_chain
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { utl::error FLW 153 "clock port $port has no net" }
  array unset tree_parent
  array unset tree_input
  array unset tree_sinks
  array unset sink_latency
  array unset sink_chain
  set sinks {}
  set queue [list [list [$bterm getNet] {}]]
  set seen [dict create]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net chain
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set outputs {}
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs $other }
      }
      set pin [$inst getName]/[[$iterm getMTerm] getName]
      set cell [[$inst getMaster] getName]
      if {[llength $outputs] == 1 && [regexp {^(BUF|INV|ICG|CKINV|HB)} $cell]} {
        set name [$inst getName]
        set tree_parent($name) [lindex $chain end]
        set tree_input($name) $pin
        lappend queue [list [[lindex $outputs 0] getNet] [concat $chain [list $name]]]
      } else {
        lappend sinks $pin
        set sink_chain($pin) $chain
        set sink_latency($pin) [rise_arrival $pin]
        foreach name $chain { lappend tree_sinks($name) $pin }
      }
    }
  }
  return $sinks
}

# The delay buffers to take out so that no sink of the port's tree is later
# than target (ps) and none earlier than target less skew (ps), or than the
# earliest sink now if that is earlier: a delay buffer comes out when its
# input net drives it alone, and each of its sinks stays at or after that
# floor once the buffer's cell delay is taken off. The latest sink is taken
# first, and its delay buffers from the sink up. Returns {removed late
# floor}: the buffers, the sinks left over target and the floor.
proc plan_latency_trim {port target skew} {
  global tree_parent tree_input tree_sinks sink_latency sink_chain
  set sinks [walk_clock_tree $port]
  set floor [expr {$target - $skew}]
  foreach pin $sinks { set floor [expr {min($floor, $sink_latency($pin))}] }
  set block [ord::get_db_block]
  set removed {}
  set late {}
  set settled [dict create]
  while {1} {
    set worst ""
    foreach pin $sinks {
      if {[dict exists $settled $pin]} continue
      if {$sink_latency($pin) > $target && ($worst eq "" || $sink_latency($pin) > $sink_latency($worst))} { set worst $pin }
    }
    if {$worst eq ""} break
    set done 0
    foreach name [lreverse $sink_chain($worst)] {
      if {![string match clkdly_* $name] || $name in $removed} continue
      set inst [$block findInst $name]
      set input [$inst findITerm A]
      if {$input eq "NULL" || [llength [[$input getNet] getITerms]] != 2} continue
      set delay [expr {[rise_arrival $name/Y] - [rise_arrival $tree_input($name)]}]
      set low 1e9
      foreach pin $tree_sinks($name) { set low [expr {min($low, $sink_latency($pin))}] }
      if {$low - $delay < $floor} continue
      foreach pin $tree_sinks($name) { set sink_latency($pin) [expr {$sink_latency($pin) - $delay}] }
      lappend removed $name
      set done 1
      break
    }
    if {!$done} {
      dict set settled $worst 1
      lappend late [list $sink_latency($worst) $worst]
    }
  }
  return [list $removed $late $floor]
}

# Takes a buffer out of the database: its loads move to its input net,
# whose wire and non-default rule go, and its output net goes. Returns the
# input net.
proc remove_tree_buffer {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 154 "buffer $name not found" }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $in_net
  }
  if {[llength [$out_net getBTerms]]} { utl::error FLW 155 "buffer $name drives a port" }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  if {[$in_net getWire] ne "NULL"} { odb::dbWire_destroy [$in_net getWire] }
  # The input net is routed again without the tree's non-default rule: a
  # clock gate's output net (_086511_) kept its double width and shorted to
  # VSS on M4 beside the gate's pin in each of three routing passes.
  $in_net setNonDefaultRule NULL
  return $in_net
}

# insertion, earliest sink and skew of a port's tree (ps)
proc tree_spread {port} {
  global sink_latency
  set sinks [walk_clock_tree $port]
  set values [lmap pin $sinks {set sink_latency($pin)}]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [list $high $low [expr {$high - $low}]]
}
