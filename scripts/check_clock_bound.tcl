# Clock arrivals of the pair's flat timing against the block's bound on the aclk to clk offset

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc read_lines {path} {
  if {![file isfile $path]} { fail "no file $path" }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return [split [string trimright $text \n] \n]
}

set bound_dir [env_or CLOCK_BOUND_DIR build/views/clock_bound]
set flat_dir [env_or CLOCK_BOUND_FLAT_DIR build/pair/flat]
set runs [env_or CLOCK_BOUND_RUNS "ss_func ss_shift ff_func ff_shift"]
set instances [env_or CLOCK_BOUND_INSTANCES "u_ispr0 u_ispr1"]
set number {-?\d+(?:\.\d+)?}
set faults {}

foreach run $runs {
  lassign [split $run _] corner mode

  # block bound
  set path $bound_dir/bound_$run.txt
  set lines [read_lines $path]
  set pattern "^corner $corner mode $mode setup_clk_aclk ($number) hold_clk_aclk ($number)"
  append pattern " setup_aclk_clk ($number) hold_aclk_clk ($number) delta_min ($number) delta_max ($number)\$"
  if {[llength $lines] != 1 || ![regexp $pattern [lindex $lines 0] -> \
        setup_clk_aclk hold_clk_aclk setup_aclk_clk hold_aclk_clk delta_min delta_max]} {
    fail "$path: unparsed line: [lindex $lines 0]"
  }
  if {abs($delta_max - min($hold_clk_aclk, $setup_aclk_clk)) > 0.15 || abs($delta_min + min($setup_clk_aclk, $hold_aclk_clk)) > 0.15} {
    fail "$path: delta from $delta_min to $delta_max ps does not follow from its slacks"
  }

  # pair arrivals, one line for each instance
  # The pair's runs are named mode first.
  set path $flat_dir/${mode}_$corner.clocks
  set pattern "^instance (\\S+) clk_early ($number) clk_late ($number) aclk_early ($number) aclk_late ($number)"
  append pattern " aclk_late_clk_early ($number) clk_late_aclk_early ($number)\$"
  set seen {}
  foreach line [read_lines $path] {
    if {[string match #* $line]} continue
    if {![regexp $pattern $line -> instance clk_early clk_late aclk_early aclk_late late_aclk late_clk]} {
      fail "$path: unparsed line: $line"
    }
    if {abs($late_aclk - ($aclk_late - $clk_early)) > 0.05 || abs($late_clk - ($clk_late - $aclk_early)) > 0.05} {
      fail "$path: the differences of $instance do not follow from its arrivals"
    }
    lappend seen $instance
    set outside [expr {$late_aclk > $delta_max || $late_clk > -$delta_min}]
    set report [format "%-2s %-5s %s: late aclk - early clk %6.1f ps, at most %6.1f; late clk - early aclk %6.1f ps, at most %6.1f%s" \
      $corner $mode $instance $late_aclk $delta_max $late_clk [expr {-$delta_min}] [expr {$outside ? ", OUTSIDE" : ""}]]
    puts $report
    if {$outside} { lappend faults $report }
  }
  foreach instance $instances {
    if {$instance ni $seen} { fail "$path: no line for $instance" }
  }
}

if {[llength $faults]} {
  puts "FAIL [llength $faults] of the pair's clock pin offsets lie outside the block's bound"
  exit 1
}
puts "PASS every clock pin offset of the pair lies inside the block's bound ([join $runs {, }])"
