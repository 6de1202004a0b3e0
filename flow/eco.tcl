# Timing ECO on the routed ispr block: slew, setup and hold repair on the
# extracted parasitics; the nets that changed lose their wires and get new
# global routes, which eco_route.tcl turns into wires

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl

read_db $stage_dir/eco_reset.odb
read_timing_corners func extracted
# Each corner's timer gets the extracted values only through a SPEF, as in
# the final stage, whose figures then equal sign-off's.
write_spef $stage_dir/eco_extracted.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/eco_extracted.spef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $routing_adjustment
report_corners func eco_before

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# Repair on the extracted parasitics. The scan enable is left free, as in
# the earlier repairs, so that shift paths get hold repair too. The flat top
# reads hold inside the block 4 to 6 ps worse than the block alone, so the
# block keeps 5 ps; setup keeps 2 ps against the difference between this
# extraction and sign-off's.
set eco_setup_margin 2
set eco_hold_margin 5
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Cells that kept their place and master are locked while the new and the
# resized ones are legalized, then everything is released again.
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} { $inst setPlacementStatus LOCKED }
  } else {
    incr changed
  }
}
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
    continue
  }
  if {[dict exists $before $name] && [dict get $before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
  }
}

# Nets that the detailed router left with a violation are routed again too.
set drc_nets 0
set channel [open $report_dir/route_drc.rpt]
foreach line [split [read $channel] \n] {
  foreach {all name} [regexp -all -inline {net:(\S+)} $line] {
    # the report escapes brackets as the database's names do
    set net [$block findNet $name]
    if {$net eq "NULL"} { utl::error FLW 92 "route_drc.rpt names net $name, which the database lacks" }
    if {![$net isSpecial]} {
      dict set touched $name $net
      incr drc_nets
    }
  }
}
close $channel

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 90 "$changed cells new, moved or resized; [dict size $touched] nets to route again ($drc_nets named by the router's violations)"
global_route -end_incremental -congestion_report_file $report_dir/congestion_eco.rpt

# The routing goes to a session of its own: with the extraction and both
# corners' parasitics still loaded, detailed routing ran out of 47 GB.
write_db $stage_dir/eco_placed.odb
