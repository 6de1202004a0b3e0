# Clock ECO of the routed ispr block: register clock pins over the typical
# slew target get a clock buffer of their own
#
# The tree builder's leaf clusters of a few gated clocks reach up to 140 um
# (net17262: 20 sinks from y = 83 to 150 um on one buffer), and the far pins
# of such a net see up to 134 ps at the typical corner, against 60 ps
# (runs/eco.rst). The nets that change lose their wires and get guides, and
# eco_route.tcl routes them.

source flow/settings.tcl
source flow/checks.tcl
source flow/clock_slew.tcl
source flow/eco_hold.tcl
read_db $::env(ECO_IN)
set block [ord::get_db_block]
read_typical_timing $::env(ECO_IN) $stage_dir/eco_clock.spef

# pins within 20 um of each other share a buffer
set group_distance 20.0

set over [clock_pin_slews $clock_slew_target]
utl::info FLW 134 [format "%d register clock pins over %.0f ps at the typical corner, worst %s" \
  [llength $over] $clock_slew_target [expr {[llength $over] ? [lindex $over 0] : "none"}]]
set by_net [dict create]
foreach entry $over {
  lassign $entry slew pin net
  dict lappend by_net $net $pin
}

# centre of a pin, in um
proc pin_centre {name} {
  set box [[sta::sta_to_db_pin [get_pins $name]] getBBox]
  return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
    [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# single-linkage groups of pins within distance (Manhattan, um)
proc pin_groups {pins distance} {
  set groups {}
  foreach pin $pins {
    lassign [pin_centre $pin] x y
    set joined {}
    set rest {}
    foreach group $groups {
      set near 0
      foreach member $group {
        lassign $member - mx my
        if {abs($mx - $x) + abs($my - $y) <= $distance} { set near 1; break }
      }
      if {$near} { lappend joined {*}$group } else { lappend rest $group }
    }
    lappend joined [list $pin $x $y]
    set groups [concat $rest [list $joined]]
  }
  return $groups
}

set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] 1
}
global_route -start_incremental
# sets up the placer's grid before any cell is added (runs/rebuild.rst)
check_placement

# The register clock pins of each such net are grouped, and every group but
# the one nearest the net's driver, if that lies within the grouping
# distance of it, gets a buffer at its centre; a net whose
# pins form one group gives its pins over the target a buffer. Splitting
# off the pins over the target alone was not enough: rerouted, the rest of
# a 100 um leaf (clknet_leaf_7_u_fdst.u_core.gated_clk) rose to 118 ps,
# and the pins left on a driver 30 um away to 63 ps, since the router put
# the rerouted leaves on M3 more than the route stage had.
set register_clock_pins [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
proc driver_centre {net} {
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == output"] {
    return [pin_centre [get_full_name $pin]]
  }
  utl::error FLW 142 "clock net $net has no driver"
}

# Drivers that are themselves too slow. A clock buffer whose own output
# is over the target when the slews are read drives more than it can, and
# splitting its far loads off does not help: on the rebuild of the
# 143.424 um outline a BUFx12f drove the clock pins of two register files
# (25 fF each) and a split-off buffer at 64 ps (runs/outline.rst). Such a
# driver takes the next larger clock buffer, and the legalization below
# may move it.
set upsized {}
set upsized_nets {}
set larger_buffer [string map {BUFx12f BUFx24} $clock_root_buffer]
dict for {net over_pins} $by_net {
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == output"] {
    set slew [get_property $pin slew_max]
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {$slew <= $clock_slew_target || [[$inst getMaster] getName] ne $clock_root_buffer} continue
    replace_cell [get_cells -of_objects $pin] $larger_buffer
    lappend upsized [$inst getName]
    lappend upsized_nets [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    utl::info FLW 144 [format "%s: %.1f ps at its output, drives %s now" [$inst getName] $slew $larger_buffer]
  }
}

set added 0
set touched [dict create]
foreach name $upsized_nets {
  dict set touched $name 1
}
dict for {net over_pins} $by_net {
  dict set touched $net 1
  set sinks {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {[dict exists $register_clock_pins $name]} { lappend sinks $name }
  }
  set groups [pin_groups $sinks $group_distance]
  lassign [driver_centre $net] dx dy
  set single_near 0
  if {[llength $groups] == 1} {
    foreach member [lindex $groups 0] {
      lassign $member - x y
      if {abs($x - $dx) + abs($y - $dy) <= $group_distance} { set single_near 1 }
    }
  }
  if {!$single_near} {
    set nearest -1
    set best 1e9
    set index 0
    foreach group $groups {
      foreach member $group {
        lassign $member - x y
        set distance [expr {abs($x - $dx) + abs($y - $dy)}]
        if {$distance < $best} { set best $distance; set nearest $index }
      }
      incr index
    }
    # a driver far from every group (clknet_2_1_0__086596_: 30 um and more)
    # drives buffers only
    if {$best <= $group_distance} {
      set groups [lreplace $groups $nearest $nearest]
    }
  } else {
    set groups [pin_groups $over_pins $group_distance]
  }
  # Other loads of the net beside a pin of the group go with it: a
  # register file's write clock pin, which no register check names, stands
  # 0.1 um from its read clock pin and weighs 25 fF, and left on the driver
  # it kept that net at 70 ps on the rebuild of the 143.424 um outline.
  set others {}
  foreach pin [get_pins -of_objects [get_nets $net] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {![dict exists $register_clock_pins $name]} { lappend others [list $name {*}[pin_centre $name]] }
  }
  foreach group $groups {
    set loads {}
    set sx 0.0
    set sy 0.0
    foreach member $group {
      lassign $member pin x y
      lappend loads [get_pins $pin]
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $group]
    foreach other $others {
      lassign $other name ox oy
      foreach member $group {
        lassign $member - x y
        if {abs($ox - $x) + abs($oy - $y) <= 2.0} {
          lappend loads [get_pins $name]
          break
        }
      }
    }
    set name eco_clkslew_$added
    set inserted [insert_buffer -buffer_cell $clock_root_buffer -load_pins $loads \
      -location [list [expr {$sx / $n}] [expr {$sy / $n}]] -buffer_name $name -net_name $name]
    # insert_buffer appends a number to both names
    set buffer [sta::sta_to_db_inst $inserted]
    if {$buffer eq "NULL"} { utl::error FLW 136 "buffer $name not found after insert_buffer" }
    foreach iterm [$buffer getITerms] {
      set bnet [$iterm getNet]
      if {$bnet ne "NULL" && ![$bnet isSpecial]} { dict set touched [$bnet getName] 1 }
    }
    utl::info FLW 135 [format "%s: %d clock pins of %s, at (%.1f, %.1f) um" [$buffer getName] $n $net [expr {$sx / $n}] [expr {$sy / $n}]]
    incr added
  }
}

# Clock nets that the router took far round: in routed.odb six root nets
# of the transpose banks' gated clocks (clknet_0__086470_ and others, 3
# pins each, 55 to 58 um of half perimeter) carry 142 to 231 um of wire,
# on a global route that skirts the west column with the double spacing of
# their non-default rule; the one of _086470_ alone adds 53 ps at SS to
# half of its sinks (runs/eco.rst). Such a net keeps its pins and is routed
# again without the rule: a net is taken when its wire is longer than
# twice the half perimeter of its pins and 20 um.
proc wire_length {net} {
  set length 0
  foreach shape [wire_shapes [$net getWire]] {
    if {[lindex $shape 0] ne "box"} continue
    lassign $shape - layer x0 y0 x1 y1
    incr length [expr {max($x1 - $x0, $y1 - $y0)}]
  }
  return [ord::dbu_to_microns $length]
}
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [ord::dbu_to_microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}
set detours 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[llength [$net getITerms]] < 2} continue
  set length [wire_length $net]
  set span [half_perimeter $net]
  if {$length <= 2 * $span + 20} continue
  utl::info FLW 143 [format "%s: %.1f um of wire for %.1f um of half perimeter, routed again without its non-default rule" \
    [$net getName] $length $span]
  $net setNonDefaultRule NULL
  dict set touched [$net getName] 1
  incr detours
}

# legalization of the new buffers alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getName] in $upsized} continue
  if {[dict exists $before_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
if {$added || [llength $upsized]} {
  detailed_placement
}
check_placement -verbose
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# the changed nets lose their wires and get guides
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { utl::error FLW 139 "net $name not found" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_clock.rpt
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {![llength [$net getGuides]]} {
    utl::error FLW 137 "net $name has neither wires nor guides after the global routing"
  }
}
utl::info FLW 138 "$added clock buffers added, [llength $upsized] upsized, $detours clock nets taken off their detour; [dict size $touched] nets to route again"
write_db $::env(ECO_OUT)
