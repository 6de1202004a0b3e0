# Timing ECO of the routed ispr block in one mode (ECO_MODE), on extracted parasitics

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
set mode $::env(ECO_MODE)
source flow/eco_hold.tcl
read_db $::env(ECO_IN)
read_timing_corners $mode

# Each corner's timer gets the extracted values only through a SPEF, as in
# the final stage, whose figures then equal sign-off's. The extraction runs
# apart, so that the wires written at the end are the router's
# (extract_apart in flow/eco_hold.tcl).
extract_apart $::env(ECO_IN) $stage_dir/eco_$mode.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/eco_$mode.spef
}
# The SDC once more with the tree taken as built, now that the clock
# arrivals come from the SPEF. Placement estimates in between (as
# read_timing_corners gives them when asked) left the resizer's parasitics
# state inconsistent, and hold repair stopped on EST-0104.
reread_constraints $mode

# The resizer works from the extracted values from the start, as
# repair_timing would set it on a routed block.
est::set_parasitics_src detailed_routing
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment

# Margins of the repair. The flat top reads hold inside the block 4 to 6 ps
# worse than the block alone, so hold keeps 5 ps; setup keeps 2 ps against
# the difference between this extraction and sign-off's. The goals that
# stop the ECO are zero slack and no slew or load violation.
set eco_setup_margin 2
set eco_hold_margin 5
set max_delay_cells 12
set slvt_limit 28.0
set block [ord::get_db_block]

proc violations {delay margin} {
  return [find_timing_paths -path_delay $delay -slack_max $margin \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
}

proc worst {delay} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}

proc drv_count {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}

proc summary {when} {
  global mode
  utl::info FLW 100 [format "%s, %s mode: setup %.1f ps, hold %.1f ps, %d slew or load violations" \
    $when $mode [worst max] [worst min] [drv_count]]
}

# Each cell that drives the data part of a path, launch register included.
# The points of a path begin with its clock tree, whose buffers must keep
# their threshold voltage, so they are skipped up to the startpoint. The
# timer names a register's output pin as the startpoint, so that point is
# itself a driver and counts (it was skipped until the final stage's hold
# swaps showed it, runs/eco.rst).
proc path_cells {path} {
  set cells {}
  set start [get_full_name [get_property $path startpoint]]
  set data 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {!$data} {
      set data [expr {[get_full_name $pin] eq $start}]
      if {!$data} continue
    }
    if {[get_property $pin direction] ne "output"} continue
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell ne ""} { lappend cells [get_full_name $cell] }
  }
  return $cells
}

# The same cell at the other threshold voltage, or nothing. RVT stays out,
# being the flow's dont_use.
proc vt_twin {name to} {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem vt] || $vt eq $to} { return "" }
  if {[[ord::get_db] findMaster $stem$to] eq "NULL" || [get_lib_cells -quiet */$stem$to] eq ""} { return "" }
  return $stem$to
}

proc logic_cells {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set type [[$inst getMaster] getType]
    if {$type ne "CORE" && ![string match "CORE_*" $type]} continue
    if {$type in {CORE_SPACER CORE_WELLTAP}} continue
    incr cells
    if {[string match "*_ASAP7_75t_SL" [[$inst getMaster] getName]]} { incr slvt }
  }
  return [list $cells $slvt]
}

# Pins over their slew or load limit, in the form get_pins takes
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set names {}
  foreach name [regexp -all -inline -line {^\S+(?=\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\))} $text] {
    lappend names [string map {[ \\[ ] \\]} $name]
  }
  return $names
}

summary "before the ECO"
report_corners $mode eco_${mode}_before

set before_cells [dict create]
foreach inst [$block getInsts] {
  dict set before_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set before_nets [dict create]
foreach net [$block getNets] {
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  dict set before_nets [$net getName] [lsort $pins]
}

global_route -start_incremental

# tie cells
# A tie cell that drives many pins is slow, and repair_design leaves
# constant nets alone, so such nets get a tie cell for each load.
set ties {}
foreach name [slew_violators] {
  foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects [get_pins -quiet $name]] -filter "direction == output"] {
    set cell [get_property [get_cells -of_objects $driver] ref_name]
    if {[string match TIE* $cell] && [lsearch -exact $ties $cell/[get_property $driver lib_pin_name]] < 0} {
      lappend ties $cell/[get_property $driver lib_pin_name]
    }
  }
}

# check_placement sets up the placer's grid, without which the placement
# of the first new tie cell stopped the session (SIGFPE in dpl), and so did
# the first removal delay cell after the slew repair on the rebuild
# (dpl::Opendp::pointOffMacro under insert_buffer). It passes only while no
# cell has been added, so it runs here, before any repair.
check_placement
foreach port $ties {
  repair_tie_fanout -separation 0 [lindex [get_lib_pins */$port] 0]
}
if {[llength $ties]} { summary "after the tie cells" }

# threshold-voltage swaps for setup
# L cells on failing paths become SL while the SLVT share allows. The
# swaps keep size and pin shapes, so no wire is touched.
lassign [logic_cells] cell_count slvt_count
set slvt_room [expr {int(ceil($cell_count * $slvt_limit / 100.0)) - 1 - $slvt_count}]
set swapped [dict create]
set setup_swaps 0
while {$slvt_room > 0} {
  # the paths go stale with the first swap, so their cells are listed first
  set candidates {}
  foreach path [violations max $eco_setup_margin] {
    lappend candidates {*}[path_cells $path]
  }
  if {![llength $candidates]} break
  set progress 0
  foreach name $candidates {
    if {$slvt_room == 0} break
    set twin [vt_twin $name SL]
    if {$twin eq "" || [dict exists $swapped $name]} continue
    replace_cell $name $twin
    dict set swapped $name SL
    incr slvt_room -1
    incr setup_swaps
    incr progress
  }
  if {!$progress} break
}

# threshold-voltage swaps for hold
# SL cells on paths short of hold go back to L where the worst setup slack
# stays above the margin (or where it was), and are swapped back otherwise.
# The slack property of the cell's own pins is not brought up to date by
# the swap, and judging by it let setup fall to -392 ps.
set hold_swaps 0
set tried [dict create]
set setup_floor [expr {min($eco_setup_margin, [worst max])}]
while 1 {
  set candidates {}
  foreach path [violations min $eco_hold_margin] {
    lappend candidates {*}[path_cells $path]
  }
  set progress 0
  foreach name $candidates {
    if {[dict exists $tried $name]} continue
    dict set tried $name 1
    set twin [vt_twin $name L]
    if {$twin eq ""} continue
    set original [get_property [get_cells $name] ref_name]
    replace_cell $name $twin
    if {[worst max] < $setup_floor} {
      replace_cell $name $original
      continue
    }
    dict set swapped $name L
    incr hold_swaps
    incr progress
  }
  if {!$progress} break
}
utl::info FLW 101 "$setup_swaps cells swapped to SLVT for setup, $hold_swaps to LVT for hold"
set channel [open $report_dir/eco_${mode}_swaps.txt w]
dict for {name vt} $swapped {
  puts $channel "$name [get_property [get_cells $name] ref_name]"
}
close $channel
summary "after the swaps"

# sizing
if {[worst max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -skip_buffering \
    -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
  summary "after sizing"
}

# slew and load repair
# repair_design works from placement estimates here. With the extracted
# values as source it builds its trees from global routes, and those of the
# route stage do not reach every pin of a net (RSZ-0074). The estimates read
# the scan enable pins under their limit where the extraction has them up to
# 10% over it, so the repair aims 20% below the limits.
set eco_slew_margin 20
if {[drv_count]} {
  est::set_parasitics_src placement
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  est::set_parasitics_src detailed_routing
  summary "after slew repair"
}

# split trees of thin wire
# The estimates read a long tree of thin wire under its limit where the
# extraction has it well over (a BUFx24 driving 87 pins spread over 10 x 30 um
# gave 327 ps at the far pins, from 21 ps at its output), and slow at its far
# pins (122.8 ps of wire delay behind a BUFx24 of 83 pins). Such a net is
# split by position: each half of its loads, along the longer side of their
# spread, gets a buffer of its own at the centre of that half.
set split_buffer BUFx12f_ASAP7_75t_L
set split_count 0
proc split_net {net_name} {
  global split_buffer split_count
  set loads [get_pins -of_objects [get_nets $net_name] -filter "direction == input"]
  set points {}
  foreach pin $loads {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    lappend points [list [get_full_name $pin] [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set points [lsort -real -index [expr {$wide ? 1 : 2}] $points]
  set half [expr {[llength $points] / 2}]
  foreach group [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
    set x [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 1}]] / [llength $group]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $group {lindex $point 2}]] / [llength $group]}]
    set buffer eco_split_$split_count
    insert_buffer -buffer_cell $split_buffer -load_pins [get_pins [lmap point $group {string map {[ \\[ ] \\]} [lindex $point 0]}]] \
      -location [list $x $y] -buffer_name $buffer -net_name $buffer
    incr split_count
  }
}

# nets of eight loads or more that the extraction still reads over their limit
set split_nets {}
foreach name [slew_violators] {
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || [get_full_name $net] in $split_nets} continue
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] < 8} continue
  lappend split_nets [get_full_name $net]
}

# nets of 32 loads or more on paths within 10 ps of setup, which the
# ECO's routing can take (5.4 ps on the repaired RTL's chain)
foreach path [violations max 10] {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq "" || [get_full_name $net] in $split_nets} continue
    if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} continue
    if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] < 32} continue
    lappend split_nets [get_full_name $net]
  }
}
foreach net_name $split_nets {
  split_net $net_name
}
if {$split_count} {
  utl::info FLW 116 "[llength $split_nets] nets split by position with $split_count buffers: $split_nets"
  summary "after the splits"
}

# buffering for setup
if {[worst max] < $eco_setup_margin} {
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 \
    -skip_buffer_removal -skip_vt_swap -skip_crit_vt_swap
  summary "after buffering for setup"
}

# delay cells for removal
# The resizer does not buffer a path from an input port, so asynchronous
# pins that a port reaches too early (the reset pins of the synchronizers in
# shift mode) get a chain of delay cells ahead of them, beside the first of
# their flops, until removal holds at both corners with the margin.
set delay_cells 0
set groups [dict create]
foreach path [violations min $removal_margin] {
  set pin [get_property $path endpoint]
  if {[get_property $pin lib_pin_name] ni {RESETN SETN}} continue
  if {![get_property [get_property $path startpoint] is_port]} continue
  dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
}
dict for {net names} $groups {
  set pins [get_pins $names]
  set added 0
  while 1 {
    set slack 1e9
    foreach path [find_timing_paths -path_delay min -to $pins -group_path_count 100] {
      set slack [expr {min($slack, [get_property $path slack])}]
    }
    if {$slack >= $removal_margin} break
    if {$added == $max_delay_cells} {
      utl::error FLW 102 [format "removal slack %.1f ps at %s after %d delay cells" $slack $net $added]
    }
    set flop [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
    lassign [$flop getLocation] x y
    set name eco_removal_delay_$delay_cells
    insert_buffer -buffer_cell $removal_delay_cell -load_pins $pins \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name $name -net_name $name
    incr added
    incr delay_cells
  }
  utl::info FLW 103 [format "%s: removal slack %.1f ps after %d delay cells" $net $slack $added]
}

# hold buffers
if {[worst min] < $eco_hold_margin} {
  repair_timing -hold -hold_margin $eco_hold_margin -setup_margin 0 -verbose
  summary "after hold repair"
}

lassign [logic_cells] cell_count slvt_count
set share [expr {100.0 * $slvt_count / $cell_count}]
if {$share >= $slvt_limit} {
  utl::error FLW 104 [format "SLVT at %.1f%% of %d logic cells after the ECO" $share $cell_count]
}
if {[worst max] < 0 || [worst min] < 0 || [drv_count]} {
  summary "ECO failed"
  utl::error FLW 105 "the repair leaves violations in $mode mode"
}

# legalization
# Cells that kept their place and size are locked while the new and the
# resized ones are legalized. A swapped cell counts as kept.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {} stem
  return $stem
}
set locked {}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before_cells $name]} {
    lassign [dict get $before_cells $name] location master
    if {$location eq [$inst getLocation] && [footprint $master] eq [footprint [[$inst getMaster] getName]]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
      continue
    }
  }
  lappend changed $inst
}
if {[llength $changed]} {
  detailed_placement
  check_placement -verbose
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set touched [dict create]
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}

# Nets whose pins changed lose their wires, and so do the nets that the
# input's router left in violation.
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set pins {}
  foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
  if {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [lsort $pins]} {
    dict set touched $name $net
  }
}
set drc_nets 0
if {[info exists ::env(ECO_DRC)] && [file exists $::env(ECO_DRC)]} {
  set channel [open $::env(ECO_DRC)]
  foreach {all name} [regexp -all -inline {net:(\S+)} [read $channel]] {
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 106 "$::env(ECO_DRC) names net $name, which the database lacks" }
    if {![$net isSpecial] && ![dict exists $touched $name]} {
      dict set touched $name $net
      incr drc_nets
    }
  }
  close $channel
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_connect

# New guides come only for the nets that changed. Each of them must have
# one, or the ECO's detailed routing would leave it open.
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco_$mode.rpt
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
    utl::error FLW 107 "net $name has neither wires nor guides after the global routing"
  }
}
utl::info FLW 108 "[llength $changed] cells new, moved or resized; [dict size $touched] nets to route again ($drc_nets named by the router's violations)"
summary "after the ECO"
report_corners $mode eco_${mode}_after
write_db $::env(ECO_OUT)
