# Hold repair of the final database by threshold-voltage swaps, one mode a
# session (FINAL_MODE), on the final SPEF
#
# The router's repair (flow/route_fix.tcl) reroutes nets near its markers,
# clock nets among them, so the final database's timing moves from the
# ECO's: on the rebuild, hold at FF in func mode went from +4.9 ps to
# -6.8 ps, on scan-in paths between the transpose banks whose capture clock
# arrives 70 ps after the launch (runs/eco.rst). Routing again would move
# other wires, so each cell that drives the data part of a path short of
# the margin is swapped to the next slower threshold voltage of the same
# footprint (SLVT to LVT, LVT to RVT), which keeps every pin and wire as it
# is; a swap that takes the worst setup slack of the mode under the lower
# of the margin and its value before is undone. RVT is the flow's dont_use
# for synthesis and repair, since ABC maps from the first threshold
# voltage named; as an ECO swap it only slows a cell down.

source flow/settings.tcl
source flow/timing.tcl
set mode $::env(FINAL_MODE)
set results build/flow/results/asap7/ispr/$variant
set hold_margin 2.5
set setup_margin 2.0
# Paths between clk and aclk get a wider margin. In a parent the two clocks
# reach the block through trees that share no path, so the parent's early
# and late derates on them add up on such a path and reconvergence
# pessimism gives nothing back: in the pair's flat timing the aclk to clk
# paths of u_axi read 8.3 ps worse than in the block alone (hold -2.1 ps at
# FF with the block at +2.7 ps), while paths inside one clock read the same
# (runs/eco.rst, Hold of the pair's flat timing).
set cross_hold_margin 12.0
read_db $results/6_final.odb
# placement estimates first, as the ECO sessions do; the SPEF then stands for every net
read_timing_corners $mode placement
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}

proc worst {delay} {
  return [sta::time_sta_ui [sta::worst_slack_cmd $delay]]
}

# each cell that drives the data part of a path, launch register included;
# the timer names a register's output pin as the startpoint, and the
# path's points begin there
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

# the same cell at the next slower threshold voltage, or nothing
proc slower_twin {name} {
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem vt]} { return "" }
  set to [dict get {SL L L R} $vt]
  if {[[ord::get_db] findMaster $stem$to] eq "NULL" || [get_lib_cells -quiet */$stem$to] eq ""} { return "" }
  return $stem$to
}

set before_setup [worst max]
set before_hold [worst min]
utl::info FLW 210 [format "final, %s mode before the hold swaps: setup %.1f ps, hold %.1f ps" $mode $before_setup $before_hold]
set setup_floor [expr {min($setup_margin, $before_setup)}]
# paths short of their margin: hold_margin inside one clock,
# cross_hold_margin between the two
proc short_paths {} {
  global hold_margin cross_hold_margin
  set short {}
  foreach path [find_timing_paths -path_delay min -slack_max [expr {max($hold_margin, $cross_hold_margin)}] \
    -group_path_count 100000 -endpoint_path_count 4 -sort_by_slack] {
    set margin $hold_margin
    if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
      set margin $cross_hold_margin
    }
    if {[get_property $path slack] < $margin} { lappend short $path }
  }
  return $short
}

proc worst_cross {} {
  set worst ""
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 4 -sort_by_slack \
    -slack_max 1000] {
    if {[get_name [get_property $path startpoint_clock]] ne [get_name [get_property $path endpoint_clock]]} {
      return [get_property $path slack]
    }
  }
  return ""
}

set before_cross [worst_cross]
utl::info FLW 240 [format "final, %s mode before the hold swaps: worst hold between clk and aclk %.1f ps (margin %.1f ps)" \
  $mode $before_cross $cross_hold_margin]
set swaps {}
for {set round 0} {$round < 12} {incr round} {
  set paths [short_paths]
  if {![llength $paths]} break
  set candidates {}
  foreach path $paths {
    foreach name [path_cells $path] {
      if {$name ni $candidates} { lappend candidates $name }
    }
  }
  set progress 0
  foreach name $candidates {
    set twin [slower_twin $name]
    if {$twin eq ""} continue
    set original [get_property [get_cells $name] ref_name]
    replace_cell $name $twin
    if {[worst max] < $setup_floor} {
      utl::info FLW 213 [format "%s to %s undone: setup %.1f ps" $name $twin [worst max]]
      replace_cell $name $original
      continue
    }
    lappend swaps "$name $original $twin"
    incr progress
  }
  if {!$progress} break
}
set after_setup [worst max]
set after_hold [worst min]
utl::info FLW 211 [format "final, %s mode after %d hold swaps: setup %.1f ps, hold %.1f ps" \
  $mode [llength $swaps] $after_setup $after_hold]
utl::info FLW 241 [format "final, %s mode after the hold swaps: worst hold between clk and aclk %.1f ps" $mode [worst_cross]]
set channel [open $report_dir/final_hold_$mode.txt w]
puts $channel [format "before: setup %.1f ps, hold %.1f ps\nafter: setup %.1f ps, hold %.1f ps" \
  $before_setup $before_hold $after_setup $after_hold]
foreach swap $swaps { puts $channel $swap }
close $channel
if {[llength $swaps]} {
  write_db $results/6_final.odb
  write_def $results/6_final.def
  write_verilog $results/6_final.v
  write_verilog -include_pwr_gnd $stage_dir/final_power.v
}
if {$after_hold < 0 || $after_setup < 0} {
  report_checks -path_delay min -digits 1 -fields {slew cap}
  report_checks -path_delay max -digits 1
  utl::error FLW 212 [format "final, %s mode: setup %.1f ps, hold %.1f ps after the hold swaps" $mode $after_setup $after_hold]
}
