# Clock tree helpers of the ispr flow: SRAM clock pins, root delay, latency report

# The clock pins of every macro, each taken off its net
proc detach_macro_clocks {} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ne "CLOCK" && ![regexp {clk} [[$iterm getMTerm] getName]]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      lappend detached [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
  utl::info FLW 70 "[llength $detached] macro clock pins taken off the tree"
  return $detached
}

# The port at the top of a clock net, through buffers only; empty where a
# clock gate or any other cell stands in the way
proc buffered_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} { return "" }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return "" }
  }
  return ""
}

# Each macro gets a leaf buffer of its own beside its clock pins, driven
# from the net above the nearest register leaf of its clock. Hung on a leaf
# net directly, the pins at the macro edge saw slews above 1 ns.
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]] && ![$master isBlock]} { return 1 }
  }
  return 0
}

proc attach_macro_clocks {detached buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![drives_registers $net]} continue
    set root [buffered_root $net]
    if {$root eq ""} continue
    lassign [$inst getLocation] x y
    dict lappend leaves $root [list $x $y [[$inst findITerm A] getNet]]
  }

  set macros [dict create]
  foreach item $detached {
    lassign $item iterm net_name
    dict lappend macros [list [[$iterm getInst] getName] $net_name] $iterm
  }
  set index 0
  dict for {key iterms} $macros {
    lassign $key macro net_name
    set root [buffered_root [$block findNet $net_name]]
    if {$root eq "" || ![dict exists $leaves $root]} {
      utl::error FLW 71 "no leaf of the $net_name tree for $macro"
    }
    lassign [[lindex $iterms 0] getAvgXY] ok px py
    set best ""
    set best_distance 0
    foreach leaf [dict get $leaves $root] {
      lassign $leaf x y net
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms { $iterm connect $net }
    $buffer setLocation [expr {int($px)}] [expr {int($py)}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  utl::info FLW 72 "[llength $detached] macro clock pins on $index leaf buffers of their own"
}

# Clock tree as odb nets: the net driving each net of the tree, walked
# down from the ports through buffers, inverters and clock gates
proc clock_tree_nets {ports} {
  set block [ord::get_db_block]
  set parents [dict create]
  set queue {}
  foreach port $ports {
    set net [[$block findBTerm $port] getNet]
    dict set parents [$net getName] ""
    lappend queue $net
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {![regexp {^(BUF|INV|ICG|CKINV|HB)} [[$inst getMaster] getName]]} continue
      set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
      set child [[$inst findITerm $output] getNet]
      if {$child eq "NULL" || [dict exists $parents [$child getName]]} continue
      dict set parents [$child getName] [$net getName]
      lappend queue $child
    }
  }
  return $parents
}

# Slow-corner arrival of every register and macro clock pin of the clocks,
# grouped by the net that drives it: {net {arrival ...}}
proc sink_arrivals {clocks} {
  set groups [dict create]
  foreach clock $clocks {
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
      set cell [get_cells -of_objects $pin]
      if {[string match ICG* [get_property $cell ref_name]]} continue
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} continue
      dict lappend groups [[sta::sta_to_db_net [get_nets -of_objects $pin]] getName] $arrival
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {![regexp {clk} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      if {[buffered_root [$iterm getNet]] ni $clocks} continue
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival eq "INF"} continue
      dict lappend groups [[$iterm getNet] getName] $arrival
    }
  }
  return $groups
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# The load pins of a clock net as timing pins; with sinks_only, just the
# register and macro clock pins, leaving out buffers and clock gates
proc clock_loads {net sinks_only} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {$sinks_only && [regexp {^(BUF|INV|ICG|CKINV|HB)} [$master getName]]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[llength $pin] != 1} { utl::error FLW 83 "no single pin for [[$iterm getInst] getName]" }
    lappend loads $pin
  }
  return $loads
}

# The driver of a clock net and the centre of the given load pins, in um
proc net_span {net loads} {
  set x1 0.0
  set y1 0.0
  foreach pin $loads {
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x1 [expr {$x1 + ([$box xMin] + [$box xMax]) / 2.0}]
    set y1 [expr {$y1 + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x1 [expr {$x1 / [llength $loads]}]
  set y1 [expr {$y1 / [llength $loads]}]
  set x0 $x1
  set y0 $y1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set x0 [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y0 [expr {([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [lmap value [list $x0 $y0 $x1 $y1] { expr {$value / double($dbu)} }]
}

# Delay buffers that bring the mean arrival of the sinks on every net of
# the trees up to the latest such group. Each group asks for a whole number
# of buffer delays, and each net of the tree takes what all the groups below
# it ask for at least, less what its parent took, so that shared delay sits
# as high in the tree as it can. The sinks on a net that also drives clock
# gates or buffers form a branch of their own, behind buffers that serve
# them alone.
proc balance_leaves {ports clocks buffer_name step {rounding round}} {
  set block [ord::get_db_block]
  set parents [clock_tree_nets $ports]
  set groups [sink_arrivals $clocks]
  set target -1e9
  set first 1e9
  dict for {net arrivals} $groups {
    set target [expr {max($target, [mean $arrivals])}]
    set first [expr {min($first, [tcl::mathfunc::min {*}$arrivals])}]
  }
  utl::info FLW 77 [format "%d sink groups, arrivals from %.1f ps, latest group mean %.1f ps" \
    [dict size $groups] $first $target]

  # buffers asked for by each group and each net above it
  set need [dict create]
  set direct [dict create]
  dict for {net arrivals} $groups {
    if {![dict exists $parents $net]} { utl::error FLW 84 "sinks on $net, which is outside the clock trees" }
    set count [expr {int([tcl::mathfunc::$rounding [expr {($target - [mean $arrivals]) / $step}]])}]
    dict set direct $net $count
    set up $net
    while {$up ne ""} {
      if {![dict exists $need $up] || [dict get $need $up] > $count} { dict set need $up $count }
      set up [dict get $parents $up]
    }
  }

  set added 0
  set insertions {}
  dict for {net count} $need {
    set parent [dict get $parents $net]
    set above [expr {$parent eq "" ? 0 : [dict get $need $parent]}]
    lappend insertions [list $net 0 [expr {$count - $above}]]
  }
  dict for {net count} $direct {
    lappend insertions [list $net 1 [expr {$count - [dict get $need $net]}]]
  }
  foreach insertion $insertions {
    lassign $insertion net sinks_only count
    if {$count <= 0} continue
    set loads [clock_loads [$block findNet $net] $sinks_only]
    if {[llength $loads] == 0} continue
    # A chain placed at one spot was spread out by legalization, which
    # added up to 100 ps to its leaves. The buffers stand at even steps on
    # the line from the driver to the loads' centre instead.
    lassign [net_span [$block findNet $net] $loads] x0 y0 x1 y1
    for {set index 0} {$index < $count} {incr index} {
      set share [expr {double($index + 1) / ($count + 1)}]
      set location [list [expr {$x0 + ($x1 - $x0) * $share}] [expr {$y0 + ($y1 - $y0) * $share}]]
      insert_buffer -buffer_cell $buffer_name -load_pins $loads -buffer_name clkdly_$added -location $location
      incr added
    }
  }
  utl::info FLW 78 "$added delay buffers in the clock trees"
  return $added
}

# Register and macro clock latency of each clock at the slow corner, and
# the tree's spread over both clocks
proc report_clock_latencies {clocks file} {
  set channel [open $file w]
  set all {}
  foreach clock $clocks {
    set values {}
    dict for {net arrivals} [sink_arrivals $clock] { lappend values {*}$arrivals }
    lappend all {*}$values
    set line [format "%-6s %6d sinks, slow latency %7.1f min %7.1f mean %7.1f max ps" $clock \
      [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] [tcl::mathfunc::max {*}$values]]
    puts $channel $line
    utl::info FLW 79 $line
  }
  set line [format "both clocks: skew %.1f ps" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  puts $channel $line
  utl::info FLW 80 $line
  close $channel
}

# Stronger clock gates. The RTL names the smallest RVT gate, which took
# 320 ps into the wire to its branch's first buffer.
proc size_clock_gates {large small threshold} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    set name [expr {$loads >= $threshold ? $large : $small}]
    $inst swapMaster [$db findMaster $name]
    dict incr counts $name
  }
  dict for {name count} $counts { utl::info FLW 81 "$count clock gates now $name" }
}

# A strong buffer at each clock pin, so that the tree starts at the edge
proc buffer_clock_port {port master} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  }
  lassign [$bterm getFirstPinLocation] ok x y
  set dbu [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $master -load_pins $loads -buffer_name ${port}_port_buffer \
    -net_name ${port}_root -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# A clock gate behind another one takes its clock from the upper gate's
# clock and the AND of both enables. Two gates in series put 520 ps of tree
# under the deepest registers. The gated clock is the same in every cycle,
# because both latches take their enable in the low phase of the same clock.
proc flatten_clock_gates {and_name} {
  set block [ord::get_db_block]
  set and_master [[ord::get_db] findMaster $and_name]
  set count 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match ICG* [[$inst getMaster] getName]]} continue
      set clock_net [[$inst findITerm CLK] getNet]
      set upper ""
      foreach iterm [$clock_net getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
          set upper [$iterm getInst]
        }
      }
      if {$upper eq ""} continue
      set gate [odb::dbInst_create $block $and_master clock_enable_and_$count]
      set enable [odb::dbNet_create $block clock_enable_$count]
      [$gate findITerm A] connect [[$upper findITerm ENA] getNet]
      [$gate findITerm B] connect [[$inst findITerm ENA] getNet]
      [$inst findITerm ENA] disconnect
      [$inst findITerm ENA] connect $enable
      [$gate findITerm Y] connect $enable
      [$inst findITerm CLK] disconnect
      [$inst findITerm CLK] connect [[$upper findITerm CLK] getNet]
      $gate setLocation {*}[$inst getLocation]
      $gate setPlacementStatus PLACED
      incr count
      set changed 1
    }
  }
  utl::info FLW 82 "$count clock gates taken from behind another gate"
}

# A clock gate with more than max_sinks registers, or whose registers
# spread further than max_extent (um) in x or y, becomes several copies,
# each serving the registers of one patch of the die. Under one gate the
# 2,174 registers of reconstruction took a subtree of their own that set
# the latest leaf of the whole tree. The registers are halved at the median
# of the longer side of their box until each part is within both limits;
# a part of fewer than min_sinks is not halved for its extent. The copies
# share the gate's clock, enable and test enable, so the gated clock is the
# same, and each gate, the original too, stands at the centre of its part.
# Cut into columns by count alone, the parts were strips of the block's
# full height (u_fdst: 387 registers over 207 um in y, behind a gate at
# their middle), and on the 143.424 um outline the tree stage's latest
# leaves lay at the ends of such a strip, 32 ps later than on 1.0.
proc split_sink_group {loads max_sinks max_extent min_sinks} {
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / 1000.0}]
  set height [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  set count [llength $loads]
  if {$count <= $max_sinks && ($count < $min_sinks || max($width, $height) <= $max_extent)} {
    return [list $loads]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {$count / 2}]
  return [concat [split_sink_group [lrange $sorted 0 [expr {$half - 1}]] $max_sinks $max_extent $min_sinks] \
            [split_sink_group [lrange $sorted $half end] $max_sinks $max_extent $min_sinks]]
}

proc split_clock_gates {max_sinks max_extent min_sinks} {
  set block [ord::get_db_block]
  set split 0
  set added 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set loads {}
    foreach iterm [$gated getITerms] {
      if {![$iterm isOutputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {[llength $loads] == 0} continue
    set groups [split_sink_group $loads $max_sinks $max_extent $min_sinks]
    set index 0
    foreach group $groups {
      if {$index == 0} {
        # the first part keeps the original gate
        set gate $inst
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy[expr {$index - 1}]]
        set net [odb::dbNet_create $block [$gated getName]_copy[expr {$index - 1}]]
        $net setSigType CLOCK
        foreach pin {CLK ENA SE} {
          [$gate findITerm $pin] connect [[$inst findITerm $pin] getNet]
        }
        [$gate findITerm GCLK] connect $net
      }
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load x y iterm
        if {$index > 0} {
          $iterm disconnect
          $iterm connect $net
        }
        incr sum_x $x
        incr sum_y $y
      }
      if {[llength $groups] > 1} {
        $gate setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $gate setPlacementStatus PLACED
      }
      incr index
    }
    if {[llength $groups] > 1} {
      incr split
      incr added [expr {[llength $groups] - 1}]
    }
  }
  global_connect
  utl::info FLW 85 "$split clock gates above $max_sinks registers or $max_extent um split into $added more copies"
}
