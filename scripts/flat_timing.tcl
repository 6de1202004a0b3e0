# Flat timing of ispr_pair in sta: FLAT_MODE is func or shift, FLAT_CORNER ss or ff

set mode $::env(FLAT_MODE)
set corner [string toupper $::env(FLAT_CORNER)]
set out_dir $::env(FLAT_DIR)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set name ${mode}_[string tolower $corner]
set sdc [dict get {func constraints/ispr_pair.sdc shift constraints/ispr_pair_shift.sdc} $mode]
set inputs [list $::env(FLAT_BLOCK_NETLIST) $::env(FLAT_BLOCK_SPEF) $::env(FLAT_PAIR_NETLIST) $::env(FLAT_PAIR_SPEF) $sdc scripts/sta_checks.tcl]
foreach file $inputs {
  if {![file exists $file]} {
    puts "FLAT FAIL $name: no $file"
    exit 1
  }
}
source scripts/sta_checks.tcl

# libraries of the corner
# The SRAM macros have only their typical view, which serves every corner.
foreach vt {LVT RVT SLVT} {
  foreach group {AO_VT_C_nldm_211120.lib.gz INVBUF_VT_C_nldm_220122.lib.gz OA_VT_C_nldm_211120.lib.gz SEQ_VT_C_nldm_220123.lib SIMPLE_VT_C_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[string map [list VT $vt C $corner] $group]
  }
}
set sram_cells {fakeregfile_64x64 fakeram7_128x64 fakeregfile_128x64}
foreach macro $sram_cells {
  read_liberty $lib_dir/$macro.lib
}

# both levels, the block once for both instances
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_PAIR_NETLIST)
link_design ispr_pair

# The SDC counts its port budgets from the mean clock arrival, so the
# parasitics go in first. Its set_load calls come after them, which sta
# times wrongly until the parasitics are read again.
proc read_parasitics {} {
  read_spef $::env(FLAT_PAIR_SPEF)
  foreach instance {u_ispr0 u_ispr1} {
    read_spef -path $instance $::env(FLAT_BLOCK_SPEF)
  }
}
read_parasitics
set ::clock_tree_built 1
read_sdc $sdc
read_parasitics
set_propagated_clock [all_clocks]

# The block's constraints derate its typical-only SRAMs by 10% each way, and
# so must the flat run.
# FLAT_NO_DERATE=1 takes every derate away, the SDC's and these, so that the
# run can be set beside the timing through the block's models, which carry
# none (a probe for the comparison's record; no make target sets it).
set no_derate [expr {[info exists ::env(FLAT_NO_DERATE)] && $::env(FLAT_NO_DERATE)}]
if {$no_derate} {
  unset_timing_derate
} else {
  foreach macro $sram_cells {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  }
}

# Every net with a load must carry parasitics. The SRAMs' read data bits
# that the logic never uses drive nets without loads, which the SPEF leaves
# out, so those drivers are only counted.
lassign [unannotated_drivers] loaded unloaded unparsed
if {[llength $unparsed]} {
  puts "FLAT FAIL $name: unparsed annotation report: [lindex $unparsed 0]"
  exit 1
}

# slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# worst slack through every block pin, for the comparison with the views
set channel [open $out_dir/$name.pins w]
puts $channel [join [boundary_slacks {u_ispr0 u_ispr1} {clk aclk VDD VSS}] \n]
close $channel

# clock arrival at each block's clock pins
# Each block pin is hierarchical here, so the arrival is read at its leaf
# loads inside the block (the block's first clock buffer), as the pin tables
# do. A pin without a reading gets "-", which the bound check refuses.
set channel [open $out_dir/$name.clocks w]
puts $channel "# $mode $corner, rise arrival (ps) at the first leaf load inside each block"
foreach instance {u_ispr0 u_ispr1} {
  set line "instance $instance"
  foreach clock {clk aclk} {
    set early($clock) -
    set late($clock) -
    set connected [[get_pins $instance/$clock] connected_pin_iterator]
    while {[$connected has_next]} {
      set load [$connected next]
      if {![$load is_load] || [$load is_hierarchical] || ![string match $instance/* [get_full_name $load]]} continue
      set min [get_property $load arrival_min_rise]
      set max [get_property $load arrival_max_rise]
      if {![string is double -strict $min] || ![string is double -strict $max] || abs($max) > 1e20} continue
      if {$early($clock) eq "-" || $min < $early($clock)} { set early($clock) [format %.1f $min] }
      if {$late($clock) eq "-" || $max > $late($clock)} { set late($clock) [format %.1f $max] }
    }
    $connected finish
    append line " ${clock}_early $early($clock) ${clock}_late $late($clock)"
  }
  set differences {- -}
  if {"-" ni [list $early(clk) $late(clk) $early(aclk) $late(aclk)]} {
    set differences [list [format %.1f [expr {$late(aclk) - $early(clk)}]] [format %.1f [expr {$late(clk) - $early(aclk)}]]]
  }
  puts $channel "$line aclk_late_clk_early [lindex $differences 0] clk_late_aclk_early [lindex $differences 1]"
}
close $channel

sta::redirect_file_begin $out_dir/$name.rpt
puts "flat timing, $mode mode, $corner corner[expr {$no_derate ? ", no derate" : ""}]"
puts [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $total $hold]
puts [format "loaded nets without parasitics %d, unloaded drivers left out %d" [llength $loaded] [llength $unloaded]]
puts [join [lrange $loaded 0 20] \n]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
puts "\nfeeder link from u_ispr0 to u_ispr1"
report_checks -through [get_pins {u_ispr1/fin_* u_ispr1/scan_in*}] -path_delay min_max -digits 1
sta::redirect_file_end

set summary [format "%-8s %s: setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps, loaded nets without parasitics %d" \
  $mode $corner $setup $total $hold [llength $loaded]]
set channel [open $out_dir/$name.summary w]
puts $channel $summary
close $channel
puts $summary

if {$setup < 0 || $hold < 0 || [llength $loaded] > 0} {
  puts "FLAT FAIL $name"
  exit 1
}
puts "FLAT PASS $name"
