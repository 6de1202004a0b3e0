# Reset removal in shift mode, first step of the ECO on the routed ispr block
#
# In shift mode test_mode routes the reset pins around the synchronizers, and
# the synchronizers' own flops keep their removal check from the pin. Their
# clock leaf arrives later than the registers from which the port budgets
# count, and the resizer does not buffer a path from an input port, so a
# chain of delay cells goes between the pin's input buffer and the
# synchronizer flops until removal holds at both corners with the margin.
# The timer reads the extracted parasitics; the few new nets have none, and
# the final stage's extraction judges the result.

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
read_db $stage_dir/routed.odb
read_timing_corners shift extracted
write_spef $stage_dir/eco_reset.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stage_dir/eco_reset.spef
}

set removal_margin 10
set delay_cell HB4xp67_ASAP7_75t_L
set max_cells 12
set block [ord::get_db_block]

proc removal_slack {pins} {
  set worst 1e9
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -to $pins -scenes $corner -group_path_count 100] {
      set slack [get_property $path slack]
      if {$slack < $worst} { set worst $slack }
    }
  }
  if {$worst == 1e9} { utl::error FLW 93 "no removal check reaches [get_full_name $pins]" }
  return $worst
}

set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

set touched [dict create]
foreach {port sync} {rst_n u_rst_clk aresetn u_rst_aclk} {
  set pins [get_pins $sync.stage*/RESETN]
  if {[llength $pins] != 2} { utl::error FLW 94 "$sync has [llength $pins] reset pins, not 2" }
  set slack [removal_slack $pins]
  utl::info FLW 95 [format "%s to %s: removal slack %.1f ps before" $port $sync $slack]
  set added 0
  while {$slack < $removal_margin} {
    if {$added == $max_cells} {
      utl::error FLW 96 [format "%s: removal slack %.1f ps after %d delay cells" $sync $slack $added]
    }
    # the new cell stands beside the first synchronizer flop
    set flop [sta::sta_to_db_inst [get_cells -of_objects [lindex $pins 0]]]
    set location [$flop getLocation]
    set x [ord::dbu_to_microns [lindex $location 0]]
    set y [ord::dbu_to_microns [lindex $location 1]]
    set net [get_full_name [get_nets -of_objects [lindex $pins 0]]]
    dict set touched $net 1
    insert_buffer -buffer_cell $delay_cell -load_pins $pins -location [list $x $y] \
      -buffer_name reset_delay_${sync}_$added -net_name reset_delay_${sync}_$added
    # the new net's name gets a number appended, so it is read from the pin
    dict set touched [get_full_name [get_nets -of_objects [lindex $pins 0]]] 1
    incr added
    set slack [removal_slack $pins]
  }
  utl::info FLW 97 [format "%s to %s: removal slack %.1f ps after %d delay cells" $port $sync $slack $added]
}

# Only the new cells move when they are legalized.
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
}

# The nets that changed lose their wires; the ECO's routing gives them new ones.
dict for {name _} $touched {
  set net [sta::sta_to_db_net [get_nets $name]]
  if {$net eq "NULL"} { utl::error FLW 98 "no net $name after the insertion" }
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
utl::info FLW 99 "[dict size $touched] nets left for the ECO's routing"
write_db $stage_dir/eco_reset.odb
