# Holds the placed ispr and the flow settings to the floorplan and scan targets

source flow/settings.tcl
source flow/pin_order.tcl

# targets of the specification, kept apart from the flow settings on purpose
set target_utilization 0.56
set target_aspect 1.5
set target_top_layer M7
set target_supply_layer M8
set target_stack 85.0
set target_die_area 30938
set target_vertical_layers {M1 M3 M5 M7}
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
# The outline is fixed, so the check only bars a start above the target.
verdict [expr {$fraction <= $target_utilization + 0.005}] floorplan/utilization \
  [format "%.2f%% of %.1f um2, target %.0f%%" [expr {100 * $fraction}] $core_area [expr {100 * $target_utilization}]]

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
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
verdict [expr {$die_area <= $target_die_area}] die/area [format "%.1f um2, at most %d" $die_area $target_die_area]

# Grid: copies of the block abut in a row, so the width must be a whole
# number of placement sites and of the track pitch of every vertical signal
# layer, and the height a whole number of rows; then every copy lands on the
# same site and track grid. The site and row come from the database's rows,
# the pitches from its track grids.
proc whole_multiple {length pitch} {
  global dbu
  set units [expr {round($length * $dbu)}]
  set step [expr {round($pitch * $dbu)}]
  return [expr {$step > 0 && $units % $step == 0}]
}
set die_width_um [expr {$die_x1 - $die_x0}]
set die_height_um [expr {$die_y1 - $die_y0}]
set first_row [lindex [$block getRows] 0]
if {$first_row eq ""} {
  verdict 0 grid/site "the database has no row"
} else {
  set row_site [$first_row getSite]
  set site_um [um [$row_site getWidth]]
  set row_um [um [$row_site getHeight]]
  verdict [whole_multiple $die_width_um $site_um] grid/site_width \
    [format "width %.3f um is %.3f sites of %.3f um" $die_width_um [expr {$die_width_um / $site_um}] $site_um]
  verdict [whole_multiple $die_height_um $row_um] grid/row_height \
    [format "height %.3f um is %.3f rows of %.3f um" $die_height_um [expr {$die_height_um / $row_um}] $row_um]
}
foreach layer_name $target_vertical_layers {
  set layer [$tech findLayer $layer_name]
  set grid [expr {$layer eq "NULL" ? "NULL" : [$block findTrackGrid $layer]}]
  if {$grid eq "NULL" || [$grid getNumGridPatternsX] == 0} {
    verdict 0 grid/$layer_name "no vertical track grid on $layer_name"
    continue
  }
  set pitches {}
  for {set pattern 0} {$pattern < [$grid getNumGridPatternsX]} {incr pattern} {
    lappend pitches [um [lindex [$grid getGridPatternX $pattern] 2]]
  }
  set whole 1
  foreach pitch [lsort -unique -real $pitches] {
    if {![whole_multiple $die_width_um $pitch]} { set whole 0 }
  }
  verdict $whole grid/$layer_name [format "width %.3f um over the %s pitch %s um: %.3f tracks" \
    $die_width_um $layer_name [join [lsort -unique -real $pitches] /] [expr {$die_width_um / [lindex $pitches 0]}]]
}

# ports: each on a net of its own, so that no two ports share a driver
set shared {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set ports [lmap bterm [$net getBTerms] { $bterm getName }]
  if {[llength $ports] > 1} { lappend shared "[$net getName]: [join $ports {, }]" }
}
verdict [expr {[llength $shared] == 0}] ports/own_net "[llength $shared] nets carry more than one port [lrange $shared 0 3]"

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

# Scan chains. Each one is walked back from scan_out[i] over SI and QN to
# scan_in[i]. Buffers may stand between a port and its end flop, and on a
# hop between two flops, where placement's repair buffers a hop too long
# for the flop's QN to drive within the slew limit (a buffer passes the
# scan data unchanged; the scan shift simulation shifts through it). Any
# other cell on a hop ends the walk as a fault. The buffered hops are
# counted in each chain's line.
set target_chains 8
set chain_report $report_dir/scan_chains.txt

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

# What drives a net, seen through buffers: {port name buffers},
# {flop inst buffers}, {cell inst buffers} or {none "" buffers}
proc scan_source {net} {
  set buffers 0
  for {set depth 0} {$depth < 16} {incr depth} {
    if {$net eq "NULL"} { return [list none "" $buffers] }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName] $buffers] }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return [list none "" $buffers] }
    set inst [$driver getInst]
    if {[is_scan_flop $inst] && [[$driver getMTerm] getName] eq "QN"} { return [list flop $inst $buffers] }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} { return [list cell $inst $buffers] }
    incr buffers
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $buffers]
}

# The clock port behind a CLK pin, through buffers, inverters and clock gates
proc clock_port {iterm} {
  global clock_ports
  set net [$iterm getNet]
  set start $net
  if {[info exists clock_ports($start)]} { return $clock_ports($start) }
  set port ""
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[info exists clock_ports($net)]} { set port $clock_ports($net); break }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { set port [$bterm getName] }
    }
    if {$port ne ""} break
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_ports($start) $port
  return $port
}

proc is_synchronizer {inst} {
  return [expr {[regexp {^u_rst_(clk|aclk)[./]} [$inst getName]] || [regexp {^DFFASR} [[$inst getMaster] getName]]}]
}

set chain_flops {}
set chain_lengths {}
set complete 0
set mixed {}
set synchronized {}
for {set index 0} {$index < $target_chains} {incr index} {
  set flops {}
  set problem ""
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} {
    set problem "no port scan_out\[$index\]"
    set source {none "" 0}
  } else {
    set source [scan_source [$out_port getNet]]
  }

  # walk back flop by flop, every hop from QN to SI, through buffers only
  set seen {}
  set buffered {}
  while {$problem eq "" && [lindex $source 0] eq "flop"} {
    lassign $source kind inst buffers
    if {[dict exists $seen $inst]} { set problem "loops at [$inst getName]"; break }
    if {[llength $flops] && $buffers > 0} {
      lappend buffered "[$inst getName] ($buffers)"
    }
    dict set seen $inst 1
    set flops [linsert $flops 0 $inst]
    set source [scan_source [[$inst findITerm SI] getNet]]
  }
  if {$problem eq ""} {
    lassign $source kind what buffers
    switch $kind {
      port {
        if {$what ne "scan_in\[$index\]"} { set problem "starts at port $what" }
      }
      cell {
        if {[is_synchronizer $what]} { lappend synchronized "$index:[$what getName]" }
        set end [expr {[llength $flops] ? "starts" : "ends"}]
        set problem "$end at [$what getName] ([[$what getMaster] getName])"
      }
      default { set problem "starts at an undriven net" }
    }
  }
  if {$problem eq "" && [llength $flops] == 0} { set problem "holds no flop" }

  set clocks [lsort -unique [lmap flop $flops {clock_port [$flop findITerm CLK]}]]
  if {[llength $clocks] != 1 || [lindex $clocks 0] eq ""} { lappend mixed "$index:{$clocks}" }
  foreach flop $flops {
    if {[is_synchronizer $flop]} { lappend synchronized "$index:[$flop getName]" }
  }

  if {$problem eq ""} { incr complete }
  dict set chain_flops $index $flops
  lappend chain_lengths [llength $flops]
  verdict [expr {$problem eq ""}] chain/$index \
    "[llength $flops] flops of [expr {[llength $clocks] ? [join $clocks /] : "no clock"}], scan_in\[$index\] to scan_out\[$index\], [llength $buffered] buffered hops [lrange $buffered 0 1] $problem"
}
verdict [expr {$complete == $target_chains}] chains/count "$complete of $target_chains chains complete"
verdict [expr {[llength [lsearch -all -exact -integer $chain_lengths 0]] == 0}] chains/lengths \
  "[join $chain_lengths { }], [::tcl::mathfunc::min {*}$chain_lengths] to [::tcl::mathfunc::max {*}$chain_lengths]"

# every scan flop on exactly one chain
set visits {}
dict for {index flops} $chain_flops {
  foreach flop $flops { dict incr visits $flop }
}
set unchained {}
set repeated {}
foreach inst [$block getInsts] {
  if {![is_scan_flop $inst]} continue
  set count [expr {[dict exists $visits $inst] ? [dict get $visits $inst] : 0}]
  if {$count == 0} { lappend unchained [$inst getName] }
  if {$count > 1} { lappend repeated [$inst getName] }
}
verdict [expr {[llength $unchained] == 0 && [llength $repeated] == 0}] chains/coverage \
  "$scan_flops scan flops, [llength $unchained] on no chain [lrange $unchained 0 2], [llength $repeated] on two [lrange $repeated 0 2]"
verdict [expr {[llength $mixed] == 0}] chains/clocks "[llength $mixed] chains without a single clock port [lrange $mixed 0 3]"
verdict [expr {[llength $synchronized] == 0}] chains/synchronizers \
  "[llength $synchronized] chains hold or end on a reset synchronizer [lrange $synchronized 0 3]"

# The stitcher's report must list the same flops in the same order, with the
# clock port that we trace.
set listed {}
set report_problem ""
if {![file exists $chain_report]} {
  set report_problem "missing"
} else {
  set channel [open $chain_report]
  while {[gets $channel line] >= 0} {
    if {[regexp {^chain\s+(\d+)\s+(\d+)\s+(\S+)\s+(\S+)\s*$} $line -> index position name clock]} {
      dict lappend listed $index [list $position $name $clock]
    }
  }
  close $channel
  dict for {index flops} $chain_flops {
    set entries [expr {[dict exists $listed $index] ? [lsort -integer -index 0 [dict get $listed $index]] : {}}]
    if {[llength $entries] != [llength $flops]} {
      set report_problem "chain $index lists [llength $entries] flops, [llength $flops] walked"
      break
    }
    foreach entry $entries flop $flops {
      lassign $entry position name clock
      if {$name ne [$flop getName] || $clock ne [clock_port [$flop findITerm CLK]]} {
        set report_problem "chain $index position $position lists $name $clock, walked [$flop getName]"
        break
      }
    }
    if {$report_problem ne ""} break
  }
}
verdict [expr {$report_problem eq ""}] chains/report "$chain_report $report_problem"

if {[llength $failures]} {
  utl::error FLW 40 "floorplan check failed: $failures"
}
puts "floorplan check passed"
