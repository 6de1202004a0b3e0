# Timing of ispr_pair through the block's Liberty views in sta: ABUTMENT_MODE is func or shift, ABUTMENT_CORNER ss or ff

set mode $::env(ABUTMENT_MODE)
set corner [string tolower $::env(ABUTMENT_CORNER)]
set name ${mode}_$corner

proc fail {message} {
  global name
  puts "ABUTMENT FAIL $name: $message"
  exit 1
}

if {$mode ni {func shift}} { fail "ABUTMENT_MODE is $mode, not func or shift" }
if {$corner ni {ss ff}} { fail "ABUTMENT_CORNER is $corner, not ss or ff" }

# inputs
set out_dir $::env(ABUTMENT_DIR)
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set lib_dir $flow_home/platforms/asap7/lib/NLDM
set sdc [dict get {func constraints/ispr_pair.sdc shift constraints/ispr_pair_shift.sdc} $mode]
set late_view $::env(ABUTMENT_VIEWS)/ispr_$corner.lib
set early_view $::env(ABUTMENT_VIEWS)/ispr_${corner}_early.lib
set netlist $::env(ABUTMENT_PAIR_NETLIST)
set spef $::env(ABUTMENT_PAIR_SPEF)
foreach file [list $netlist $spef $late_view $early_view $sdc scripts/sta_checks.tcl] {
  if {![file exists $file]} { fail "no $file" }
}
file mkdir $out_dir
source scripts/sta_checks.tcl

# The views must hold both modes, each arc under the value of test_mode in
# its mode. A view of one mode alone would time the other mode with its arcs.
foreach view [list $late_view $early_view] {
  set channel [open $view]
  set text($view) [read $channel]
  close $channel
  foreach condition {{when : "!test_mode"} {when : "test_mode"}} {
    if {[string first $condition $text($view)] < 0} { fail "$view has no arc under $condition" }
  }
}

# insertion delay behind each block clock pin
# The view's min_clock_tree_path and max_clock_tree_path arcs give the range
# of the block's own tree from its clock pin to its registers, rising edge.
set tree {}
set pin ""
set type ""
set table ""
foreach line [split $text($late_view) \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type ""
  } elseif {[regexp {^\s*timing_type : (\w+);} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\(scalar\)} $line -> table]} {
  } elseif {[regexp {^(min|max)_clock_tree_path$} $type -> side] && $table eq "cell_rise"} {
    if {![regexp {^\s*values\("([-+.0-9eE]+)"\);$} $line -> value]} continue
    dict set tree $pin $side $value
  }
}
# The budgets count from the mean register latency, early and late with the
# block's derates, that the view states in its comment, as flat timing
# counts them from the register nearest the mean.
foreach clock {clk aclk} {
  foreach side {min max} {
    if {![dict exists $tree $clock $side]} { fail "$late_view has no ${side}_clock_tree_path arc on $clock" }
  }
}
if {![regexp -line {^\s*comment\s*: "mean register clock latency behind the pin, early and late: ([^"]*)";$} $text($late_view) -> stated]} {
  fail "$late_view states no mean register clock latency"
}
set insertion {}
foreach item [split $stated ,] {
  if {![regexp {^\s*(\w+) (-?[.0-9]+)/(-?[.0-9]+) ps$} $item -> clock early late]} { fail "$late_view: unparsed latency '$item'" }
  dict set insertion $clock [dict create min $early max $late]
}
foreach clock {clk aclk} {
  if {![dict exists $insertion $clock]} { fail "$late_view states no mean latency of $clock" }
}

# libraries of the corner and the block's views, the early one for hold
foreach group {AO_nldm_211120.lib.gz INVBUF_nldm_220122.lib.gz OA_nldm_211120.lib.gz SEQ_nldm_220123.lib SIMPLE_nldm_211120.lib.gz} {
  read_liberty $lib_dir/asap7sc7p5t_[string map [list _nldm _LVT_[string toupper $corner]_nldm] $group]
}
read_liberty $late_view
read_liberty -min $early_view

read_verilog $netlist
link_design ispr_pair

# port budgets from the blocks' registers
# In sta the helper of the pair's SDC takes each block's clock pin for a
# register, so its budgets count from the edge at that pin. The block's own
# budgets count from its registers, which see the edge later by the block's
# insertion delay, and so must the pair's: while the SDC is read, every
# input delay moves later by that delay and every output delay earlier.
# Timing takes the reference pin's late arrival for a -max delay and its
# early one for a -min delay, and the insertion delay is the view's late or
# early latency in the same way, which already carries the block's derates.
set derate {early 1.0 late 1.0}
# ABUTMENT_NO_DERATE=1 drops the SDC's derates, so that the run can be set
# beside flat timing without them (a probe for the comparison's record; no
# make target sets it).
set no_derate [expr {[info exists ::env(ABUTMENT_NO_DERATE)] && $::env(ABUTMENT_NO_DERATE)}]
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
  global derate no_derate
  if {$no_derate} return
  set side [lsearch -inline -regexp $args {^-(early|late)$}]
  if {"-cell_delay" in $args && $side ne "" && [string is double -strict [lindex $args end]]} {
    dict set derate [string range $side 1 end] [lindex $args end]
  }
  sdc_set_timing_derate {*}$args
}

proc move_port_delay {command direction arguments} {
  global insertion derate
  set options {}
  set values {}
  set sides {}
  set clock ""
  set reference 0
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set word [lindex $arguments $at]
    if {$word in {-clock -reference_pin}} {
      incr at
      if {$word eq "-clock"} { set clock [lindex $arguments $at] }
      if {$word eq "-reference_pin"} { set reference 1 }
      lappend options $word [lindex $arguments $at]
    } elseif {$word in {-min -max}} {
      lappend sides [string range $word 1 end]
    } elseif {[string match -* $word]} {
      lappend options $word
    } else {
      lappend values $word
    }
  }
  if {$clock eq "" || !$reference || [llength $values] != 2} {
    fail "$command $arguments: not a delay from a block clock pin"
  }
  if {![dict exists $insertion $clock]} {
    fail "$command $arguments: no insertion delay of clock $clock"
  }
  lassign $values delay objects
  if {![llength $sides]} { set sides {max min} }
  foreach side $sides {
    set shift [dict get $insertion $clock $side]
    set moved [expr {$direction eq "input" ? $delay + $shift : $delay - $shift}]
    sdc_$command {*}$options -$side $moved $objects
  }
}
foreach command {set_input_delay set_output_delay} {
  rename $command sdc_$command
  proc $command {args} "move_port_delay $command [lindex [split $command _] 1] \$args"
}

# The SDC times its budgets against the built tree, so the parasitics go in
# first. Its set_load calls come after them, which sta times wrongly until
# the parasitics are read again.
read_spef $spef
set ::clock_tree_built 1
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
foreach command {set_timing_derate set_input_delay set_output_delay} {
  rename $command {}
  rename sdc_$command $command
}
if {$status} { fail "$sdc: $message" }
if {[regexp -line {^Warning.*$} $log first]} { fail "$sdc reads with a warning: $first" }
read_spef $spef
set_propagated_clock [all_clocks]

# Every net with a load must carry parasitics.
lassign [unannotated_drivers] loaded unloaded unparsed
if {[llength $unparsed]} { fail "unparsed annotation report: [lindex $unparsed 0]" }

# slack
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]

# every block pin, and the worst ten of each check
set pins [boundary_slacks {u_ispr0 u_ispr1} {clk aclk VDD VSS}]
set channel [open $out_dir/$name.pins w]
puts $channel [join $pins \n]
close $channel
set worst {}
foreach {check column} {setup 1 hold 2} {
  set timed {}
  foreach line $pins {
    if {[lindex $line $column] ne "-"} { lappend timed $line }
  }
  dict set worst $check [lrange [lsort -real -index $column $timed] 0 9]
}

sta::redirect_file_begin $out_dir/$name.rpt
puts "timing through the block's views, $mode mode, [string toupper $corner] corner"
puts [format "setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup $total $hold]
puts [format "loaded nets without parasitics %d, unloaded drivers left out %d" [llength $loaded] [llength $unloaded]]
puts [join [lrange $loaded 0 20] \n]
puts "\nbudgets counted from the registers, mean register latency added to the block clock pin (ps)"
dict for {clock latency} $insertion {
  puts [format "  %-5s early %6.1f, late %6.1f (tree arcs min %.1f, max %.1f)" $clock \
    [dict get $latency min] [dict get $latency max] [dict get $tree $clock min] [dict get $tree $clock max]]
}
dict for {check lines} $worst {
  puts "\nworst $check slack through a block pin (ps)"
  foreach line $lines {
    lassign $line pin setup_slack hold_slack
    puts [format "  %-28s %8s" $pin [expr {$check eq "setup" ? $setup_slack : $hold_slack}]]
  }
}
puts ""
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -fields {slew cap} -digits 1
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1
puts "\nfeeder link from u_ispr0 to u_ispr1"
report_checks -through [get_pins {u_ispr1/fin_* u_ispr1/scan_in*}] -path_delay min_max -format full_clock -digits 1
sta::redirect_file_end

set summary [format "%-8s %s: setup WNS %7.1f ps, TNS %9.1f ps, hold WNS %6.1f ps, loaded nets without parasitics %d" \
  $mode [string toupper $corner] $setup $total $hold [llength $loaded]]
set channel [open $out_dir/$name.summary w]
puts $channel $summary
close $channel
puts $summary

if {[llength $loaded]} { fail "[llength $loaded] loaded nets without parasitics, the first driven by [lindex $loaded 0]" }
if {$setup < 0 || $hold < 0} { fail "negative slack" }
puts "ABUTMENT PASS $name"
