# Holds the placed ispr and the flow settings to the floorplan and scan targets

source flow/settings.tcl
source flow/pin_order.tcl

# targets of the specification, kept apart from the flow settings on purpose
set target_utilization 0.56
set target_aspect 1.5
set target_top_layer M7
set target_supply_layer M8
set target_stack 85.0
set target_sides {fin_ west fout_ east res_ south}
set target_orientation {u_src MY u_dly_src MY u_dly_pred MY u_ref R0}

set failures {}
proc verdict {ok item detail} {
  global failures
  puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $item $detail]
  if {!$ok} { lappend failures $item }
}
proc um {value} { global dbu; return [expr {$value / double($dbu)}] }
proc box_um {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }

# flow settings
verdict [expr {abs($utilization - $target_utilization) < 1e-6}] settings/utilization "flow $utilization"
verdict [expr {abs($aspect_ratio - $target_aspect) < 1e-6}] settings/aspect "flow $aspect_ratio"
verdict [expr {$max_routing_layer eq $target_top_layer}] settings/top_layer "flow $max_routing_layer"
verdict [expr {$top_supply_layer eq $target_supply_layer}] settings/supply_layer "flow $top_supply_layer"
verdict [expr {$macro_halo > 0}] settings/keepout "halo $macro_halo um"

# utilization at the floorplan: cells after the scan swap, taps and macros
# over the core, before any buffer of placement comes in
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $stage_dir/scan.odb
set floorplan_block [[$floorplan_db getChip] getBlock]
set dbu [[$floorplan_db getTech] getDbUnitsPerMicron]
set used 0.0
foreach inst [$floorplan_block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
lassign [box_um [$floorplan_block getCoreArea]] x0 y0 x1 y1
set core_area [expr {($x1 - $x0) * ($y1 - $y0)}]
set fraction [expr {$used / $core_area}]
verdict [expr {abs($fraction - $target_utilization) <= 0.005}] floorplan/utilization \
  [format "%.2f%% of %.1f um2" [expr {100 * $fraction}] $core_area]

# everything below looks at the placed design
read_db $stage_dir/placed.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
set die_aspect [expr {($die_y1 - $die_y0) / ($die_x1 - $die_x0)}]
set core_aspect [expr {($core_y1 - $core_y0) / ($core_x1 - $core_x0)}]
verdict [expr {abs($die_aspect - $target_aspect) <= 0.01 * $target_aspect}] die/aspect \
  [format "die %.3f x %.3f um, height/width %.4f" [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_aspect]
verdict [expr {abs($core_aspect - $target_aspect) <= 0.01 * $target_aspect}] core/aspect [format "%.4f" $core_aspect]

# macros: orientation, edge, stack height and keep-out
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
verdict [expr {[llength $macros] == 7}] macros/count "[llength $macros] macros"
set stacks {west {} east {}}
foreach inst $macros {
  set name [$inst getName]
  regexp {^(u_[a-z_0-9]+)} $name -> wrapper
  set wanted ""
  foreach {prefix orientation} $target_orientation {
    if {[string match $prefix* $wrapper]} { set wanted $orientation; break }
  }
  verdict [expr {[$inst getOrient] eq $wanted}] orient/$wrapper "[$inst getOrient], wanted $wanted"
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  set side [expr {$wanted eq "MY" ? "west" : "east"}]
  set flush [expr {$side eq "west" ? abs($x0 - $core_x0) < 0.06 : abs($core_x1 - $x1) < 0.06}]
  verdict $flush edge/$wrapper "$side edge of the core, x $x0 to $x1"
  dict lappend stacks $side [list $y0 $y1]
}

# Macros closer than two halos form one stack, because no row fits between them.
dict for {side spans} $stacks {
  set tallest 0.0
  set bottom ""
  foreach span [lsort -real -index 0 $spans] {
    lassign $span y0 y1
    if {$bottom eq "" || $y0 - $top > 2 * $macro_halo} { set bottom $y0 }
    set top $y1
    set tallest [expr {max($tallest, $top - $bottom)}]
  }
  verdict [expr {$tallest <= $target_stack}] stack/$side [format "tallest stack %.2f um" $tallest]
}

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  lassign [box_um [$inst getBBox]] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_um [$macro getBBox]] m0 n0 m1 n1
    if {$x1 > $m0 - $macro_halo + 1e-3 && $x0 < $m1 + $macro_halo - 1e-3 &&
        $y1 > $n0 - $macro_halo + 1e-3 && $y0 < $n1 + $macro_halo - 1e-3} {
      incr intruders
      if {$intruders <= 5} { puts "      [$inst getName] lies in the keep-out of [$macro getName]" }
    }
  }
}
verdict [expr {$intruders == 0}] macros/keepout "$intruders cells within $macro_halo um of a macro"

# pins: side by name, one layer, identical feeder offsets west and east
set placed_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set placed_pins $name [list [[$box getTechLayer] getName] {*}[box_um $box]]
    }
  }
}
set wrong_side {}
set wrong_layer {}
set top_level [[$tech findLayer $target_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![dict exists $placed_pins $name]} { lappend wrong_side $name; continue }
  lassign [dict get $placed_pins $name] layer x0 y0 x1 y1
  if {[$bterm getSigType] in {POWER GROUND}} {
    if {$layer ne $target_supply_layer} { lappend wrong_layer $name }
    continue
  }
  if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} { lappend wrong_layer $name }
  set side north
  foreach {prefix edge} $target_sides {
    if {[string match $prefix* $name]} { set side $edge; break }
  }
  set on_side [dict create \
    west [expr {abs($x0 - $die_x0) < 1e-3}] east [expr {abs($x1 - $die_x1) < 1e-3}] \
    south [expr {abs($y0 - $die_y0) < 1e-3}] north [expr {abs($y1 - $die_y1) < 1e-3}]]
  if {![dict get $on_side $side]} { lappend wrong_side $name }
}
verdict [expr {[llength $wrong_side] == 0}] pins/sides "[llength $wrong_side] off their edge [lrange $wrong_side 0 5]"
verdict [expr {[llength $wrong_layer] == 0}] pins/layers "[llength $wrong_layer] on a wrong layer [lrange $wrong_layer 0 5]"

set mismatched {}
set pairs 0
foreach section [read_pin_order $pin_file] {
  lassign $section edge layer pitch start pins
  if {$edge ne "west"} continue
  foreach west $pins {
    set east [regsub {^fin_} $west fout_]
    incr pairs
    if {![dict exists $placed_pins $west] || ![dict exists $placed_pins $east]} {
      lappend mismatched $west
      continue
    }
    lassign [dict get $placed_pins $west] west_layer - west_y0 - west_y1
    lassign [dict get $placed_pins $east] east_layer - east_y0 - east_y1
    if {$west_layer ne $east_layer || abs($west_y0 - $east_y0) > 1e-4 || abs($west_y1 - $east_y1) > 1e-4} {
      lappend mismatched $west
    }
  }
}
verdict [expr {$pairs == 98 && [llength $mismatched] == 0}] pins/feeder_offsets \
  "$pairs pairs, [llength $mismatched] apart [lrange $mismatched 0 5]"

# routing layers
set max_level [$block getMaxRoutingLayer]
verdict [expr {$max_level == $top_level}] route/top_layer "database keeps routing level $max_level"
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != 10} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getRoutingLevel] > $top_level} { incr high_wires; break }
  }
}
verdict [expr {$high_wires == 0}] route/signal_layers "$high_wires signal nets above $target_top_layer"

# scan: every flop has become its scan twin, apart from the reset
# synchronizers, and every SE pin of a flop or clock gate hangs on scan_en
# (through the buffer tree that placement builds)
proc driven_by_port {net port} {
  global traced
  set start $net
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[info exists traced($net)]} { return $traced($net) }
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} { set traced($start) 1; return 1 }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
  }
  set traced($start) 0
  return 0
}
set scan_flops 0
set plain {}
set loose {}
set synchronizers {}
set gates 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^SDF[HL]x} $master] || [regexp {^ICG} $master]} {
    if {[regexp {^ICG} $master]} { incr gates } else { incr scan_flops }
    if {![driven_by_port [[$inst findITerm SE] getNet] scan_en]} { lappend loose [$inst getName] }
  } elseif {[regexp {^DFFASR} $master]} {
    lappend synchronizers [$inst getName]
  } elseif {[regexp {^(DFF|DLL|DHL)} $master]} {
    lappend plain [$inst getName]
  }
}
verdict [expr {[llength $plain] == 0}] scan/flops "$scan_flops scan flops, [llength $plain] plain [lrange $plain 0 5]"
verdict [expr {[llength $loose] == 0}] scan/enable "$gates clock gates, [llength $loose] SE pins off scan_en [lrange $loose 0 5]"
verdict [expr {[llength $synchronizers] <= 4}] scan/synchronizers "[llength $synchronizers] reset synchronizer flops without a scan twin"

if {[llength $failures]} {
  utl::error FLW 40 "floorplan check failed: $failures"
}
puts "floorplan check passed"
