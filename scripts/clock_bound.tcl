# Allowed offset between the aclk and clk pin arrivals of ispr, from its own slack between the clocks

source flow/settings.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

set corner [string tolower [env_or CLOCK_BOUND_CORNER ss]]
set mode [env_or CLOCK_BOUND_MODE func]
set database [env_or CLOCK_BOUND_DB build/flow/results/asap7/ispr/$variant/6_final.odb]
set parasitics [env_or CLOCK_BOUND_SPEF build/flow/results/asap7/ispr/$variant/6_final.spef]
set out_dir [env_or CLOCK_BOUND_DIR build/views/clock_bound]
set run "$corner $mode"
if {$corner ni {ss ff}} { fail "CLOCK_BOUND_CORNER is $corner, not ss or ff" }
if {$mode ni $modes} { fail "CLOCK_BOUND_MODE is $mode, not one of $modes" }
if {![file exists $database]} { fail "$run: no database $database" }
if {![file exists $parasitics]} { fail "$run: no parasitics $parasitics" }
file mkdir $out_dir
set bound_file $out_dir/bound_${corner}_$mode.txt
file delete $bound_file

# one corner
set libs [string map [list _SS_ _[string toupper $corner]_] $slow_libs]
foreach lib $libs {
  if {![file exists $lib]} { fail "$run: no library $lib" }
}
source $platform_dir/liberty_suppressions.tcl
foreach lib $libs {
  read_liberty $lib
}
read_db $database

# The SDC is read with clock_tree_built left unset, so its port budgets
# count from an ideal clock. That is harmless because every port path is cut
# below.
set sdc [env_or CLOCK_BOUND_SDC constraints/ispr_$mode.sdc]
utl::teeStringBegin
read_sdc $sdc
set log [utl::teeStringEnd]
if {[regexp -line {^\[WARNING STA-.*$} $log first]} { fail "$run: $sdc: $first" }
set_propagated_clock [all_clocks]
read_spef $parasitics

# Port paths are cut. The block's Liberty views carry them as arcs against
# the clock pin of their own end, and the parent times those itself, while
# register-to-register paths between the clocks never show in a view.
set_false_path -from [all_inputs -no_clocks]
set_false_path -to [all_outputs]

# worst slack between the clocks
# The SDC's derates and uncertainties stay in. The async group (recovery and
# removal) counts with setup and hold.
proc worst_slack {from to delay} {
  global run
  set worst ""
  foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                  -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path slack]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
      set ends "[get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
  }
  set check [dict get {max setup min hold} $delay]
  if {$worst eq ""} { fail "$run: no $check path from $from to $to" }
  puts [format "%s %s to %s: %.1f ps, %s" $check $from $to $worst $ends]
  return $worst
}

set setup_clk_aclk [worst_slack clk aclk max]
set hold_clk_aclk [worst_slack clk aclk min]
set setup_aclk_clk [worst_slack aclk clk max]
set hold_aclk_clk [worst_slack aclk clk min]

# offset range
# Here delta is the aclk pin arrival less the clk one. Hold takes the
# launching clock early and the capturing clock late, setup the reverse, so
# the parent must hold late aclk - early clk at or under delta_max (hold
# clk to aclk, setup aclk to clk) and late clk - early aclk at or under
# -delta_min (setup clk to aclk, hold aclk to clk). The two trees share no
# cell, so no reconvergence credit comes back on either side.
set delta_max [expr {min($hold_clk_aclk, $setup_aclk_clk)}]
set delta_min [expr {-min($setup_clk_aclk, $hold_aclk_clk)}]

# Both ends are rounded inward to the 0.1 ps that the file carries.
set delta_max [expr {floor($delta_max * 10) / 10.0}]
set delta_min [expr {ceil($delta_min * 10) / 10.0}]

# The SDC's BUFx2 driver on each clock pin gives the first load inside the
# block an arrival of a few ps, which the slacks above already contain. The
# pair's flat timing reads its arrivals at these same loads, so a pair
# difference set against delta errs on the safe side by the block's own late
# minus early, logged here.
foreach clock {clk aclk} {
  set net [[[ord::get_db_block] findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts [format "%s first load %s: rise early %.1f ps, late %.1f ps" $clock [get_full_name $pin] \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
  }
}

set line [format "corner %s mode %s setup_clk_aclk %.1f hold_clk_aclk %.1f setup_aclk_clk %.1f hold_aclk_clk %.1f delta_min %.1f delta_max %.1f" \
  $corner $mode $setup_clk_aclk $hold_clk_aclk $setup_aclk_clk $hold_aclk_clk $delta_min $delta_max]
puts $line
if {$delta_min > $delta_max} {
  fail "$run: no offset meets every check between the clocks (delta from $delta_min to $delta_max ps)"
}

set channel [open $bound_file w]
puts $channel $line
close $channel
puts [format "PASS %s: aclk - clk at the pins from %.1f to %.1f ps" $run $delta_min $delta_max]
