# Floorplan of ispr_pair: die, abutted blocks, pins, rows, taps, port buffers and clock buffers

source flow/pair/settings.tcl
source flow/pair/checks.tcl
read_lef $tech_lef
read_lef $cell_lef
read_lef $block_lef
source $platform_dir/liberty_suppressions.tcl
foreach lib [concat [corner_libs SS] [dict get $block_libs SS]] {
  read_liberty $lib
}
read_verilog $pair_netlist
link_design ispr_pair
set block [ord::get_db_block]
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# die around the two blocks
set master [[ord::get_db] findMaster $block_master]
set block_width [expr {[$master getWidth] / double($dbu)}]
set block_height [expr {[$master getHeight] / double($dbu)}]
set die_width [expr {$block_origin_x + 2 * $block_width + $margin_east}]
set die_height [expr {$block_origin_y + $block_height + $margin_north}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$die_width - $core_margin_x}] [expr {$die_height - $core_margin_y}]]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "block %.3f x %.3f um, die %.3f x %.3f um" $block_width $block_height $die_width $die_height]

# u_ispr0 west, u_ispr1 east, sharing one edge. The block is a whole number
# of sites and of the vertical layers' track pitches wide, so both blocks
# land on the same grid and the macro placer keeps them abutted.
foreach {layer pitch} {M1 0.036 M3 0.036 M5 0.048 M7 0.064} {
  if {[$master getWidth] % round($pitch * $dbu) != 0} {
    utl::error FLW 106 [format "block width %.3f um is no whole number of %s tracks (%.3f um)" $block_width $layer $pitch]
  }
}
set east_x [expr {$block_origin_x + $block_width}]
foreach name {u_ispr0 u_ispr1} x [list $block_origin_x $east_x] {
  place_macro -macro_name $name -location [list $x $block_origin_y] -orientation R0
  set inst [$block findInst $name]
  lassign [$inst getLocation] placed_x placed_y
  if {$placed_x != round($x * $dbu) || $placed_y != round($block_origin_y * $dbu)} {
    utl::error FLW 107 [format "place_macro put %s at (%.3f, %.3f), not (%.3f, %.3f)" $name \
      [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] $x $block_origin_y]
  }
  $inst setPlacementStatus FIRM
}
check_macros

# The feeder link must meet at the shared edge: every fout pin of u_ispr0
# lies on a fin pin of u_ispr1.
check_abutment [$block findInst u_ispr0] [$block findInst u_ispr1]

# Pins. Each pair port goes on the die edge facing the block pins that it
# feeds, at their mean offset along that edge, on their layer.
proc snap {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}
set track_offset {M4 0.012 M5 0.012}
set track_pitch {M4 0.048 M5 0.048}
set used {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set targets {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $block_master} { lappend targets $iterm }
  }
  if {![llength $targets]} { utl::error FLW 101 "port $name reaches no block pin" }
  set along 0.0
  foreach iterm $targets {
    lassign [block_pin_side $iterm] edge layer position
    set along [expr {$along + $position / [llength $targets]}]
  }
  set routing [$tech findLayer $layer]
  set width [expr {[$routing getWidth] / double($dbu)}]
  set along [snap $along [dict get $track_offset $layer] [dict get $track_pitch $layer]]
  switch $edge {
    west { set location [list 0 $along]; set size [list 0.192 $width] }
    east { set location [list $die_width $along]; set size [list 0.192 $width] }
    south { set location [list $along 0]; set size [list $width 0.192] }
    north { set location [list $along $die_height]; set size [list $width 0.192] }
  }
  set key [format "%s %s %.3f" $edge $layer $along]
  if {[dict exists $used $key]} { utl::error FLW 102 "ports $name and [dict get $used $key] land on one place" }
  dict set used $key $name
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# rows beside and between the blocks, then taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $block_halo -halo_width_y $block_halo

# Clock buffers. Each clock gets one buffer midway between the two block
# clock pins, just above the blocks, which drives both pins. The two
# branches are mirror images, so the latency to the blocks matches, and a
# single stage keeps it short.
set row_height 0.27
set block_top [expr {$block_origin_y + $block_height}]
set clock_nets {}
foreach clock $clock_ports {
  set port_net [[$block findBTerm $clock] getNet]
  set sinks [$port_net getITerms]
  if {[llength $sinks] != 2} { utl::error FLW 103 "$clock reaches [llength $sinks] pins, not the two blocks" }
  set root_x 0.0
  foreach iterm $sinks {
    lassign [block_pin_side $iterm] edge layer position
    set root_x [expr {$root_x + $position / 2}]
  }

  set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_buffer] ${clock}_root]
  set root_net [odb::dbNet_create $block ${clock}_trunk]
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$root findITerm A] connect $port_net
  [$root findITerm Y] connect $root_net
  place_cell_near $root $root_x [expr {$block_top + 2 * $row_height}]
  lappend clock_nets $port_net $root_net
}

# A buffer at every other port. The clock nets and the feeder link between
# the blocks are left alone by every later repair.
foreach net [concat $clock_nets [link_nets [$block findInst u_ispr0] [$block findInst u_ispr1]]] {
  $net setDoNotTouch 1
}
buffer_ports -inputs -buffer_cell $input_buffer
buffer_ports -outputs -buffer_cell $output_buffer

# Scan link buffers. Each chain runs from a scan_out pin of u_ispr0 over the
# north edge to the scan_in pin of u_ispr1, about 140 um. The block's port
# buffer gave that wire a 330 ps edge at SS in release 1.0, over the 320 ps
# limit at any cell input, and the block's views assume the edge of a port
# buffer at scan_in. So a buffer beside the scan_out pin drives the link,
# repeaters at most scan_repeat um apart carry it, and a buffer beside the
# scan_in pin drives the pin. A BUFx4f alone over the 140 um still gave
# 326 ps at the far buffer's input.
set scan_repeat 50.0
set west_block [$block findInst u_ispr0]
set east_block [$block findInst u_ispr1]
set master [[ord::get_db] findMaster $input_buffer]
set buffer_y [expr {$block_top + 4 * $row_height}]
foreach iterm [$east_block getITerms] {
  if {![regexp {^scan_in\[(\d+)\]$} [[$iterm getMTerm] getName] -> index]} continue
  set link [$iterm getNet]
  set sources [lmap other [$link getITerms] {
    expr {[$other getInst] ne $east_block && [$other isOutputSignal] ? $other : [continue]}
  }]
  if {[llength $sources] != 1 || [[lindex $sources 0] getInst] ne $west_block} {
    utl::error FLW 104 "[$link getName] into u_ispr1 scan_in\[$index\] is not driven by u_ispr0 alone"
  }
  set ends {}
  foreach pin [list [lindex $sources 0] $iterm] {
    lassign [block_pin_side $pin] edge layer position
    if {$edge ne "north"} { utl::error FLW 105 "[[$pin getMTerm] getName] of [[$pin getInst] getName] is on the $edge edge, not the north" }
    lappend ends $position
  }
  lassign $ends west_x east_x
  set segments [expr {max(1, int(ceil(abs($east_x - $west_x) / $scan_repeat)))}]
  $iterm disconnect
  set net $link
  for {set step 0} {$step <= $segments} {incr step} {
    set buffer [odb::dbInst_create $block $master scan_link${index}_$step]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block scan_link${index}_net$step]
    [$buffer findITerm Y] connect $net
    place_cell_near $buffer [expr {$west_x + ($east_x - $west_x) * $step / double($segments)}] $buffer_y
  }
  $iterm connect $net
}
global_connect

# utilization of the rows
set cell_area 0.0
set row_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {[$cell isBlock]} continue
  set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
puts [format "rows %.1f um2, cells %.1f um2, utilization of the rows %.2f%%" $row_area $cell_area [expr {100 * $cell_area / $row_area}]]

write_db $stage_dir/floorplan.odb
