# Timing through the block's views against flat timing, every block pin of the pair

set abutment_dir $::env(COMPARE_ABUTMENT_DIR)
set flat_dir $::env(COMPARE_FLAT_DIR)
set tolerance $::env(COMPARE_TOLERANCE)

# {pin {setup hold}} from a pin table of either run, "-" where untimed
proc read_pins {file} {
  set table {}
  set channel [open $file]
  set lines [split [string trimright [read $channel] \n] \n]
  close $channel
  foreach line $lines {
    if {![regexp {^(\S+) (-|-?\d+\.\d) (-|-?\d+\.\d)$} $line -> pin setup hold]} {
      puts "FAIL $file: unparsed line: $line"
      exit 1
    }
    dict set table $pin [list $setup $hold]
  }
  if {![dict size $table]} {
    puts "FAIL $file: no pin"
    exit 1
  }
  return $table
}

set differing 0
set compared 0
set largest 0.0
foreach run $::env(COMPARE_RUNS) {
  foreach dir [list $abutment_dir $flat_dir] {
    if {![file exists $dir/$run.pins]} {
      puts "FAIL $run: no $dir/$run.pins"
      exit 1
    }
  }
  set views [read_pins $abutment_dir/$run.pins]
  set flat [read_pins $flat_dir/$run.pins]
  if {[lsort [dict keys $views]] ne [lsort [dict keys $flat]]} {
    puts "FAIL $run: the two runs list different block pins"
    exit 1
  }

  # Pins group by instance and port name, bits of a bus together.
  set groups {}
  set faults {}
  foreach {check column} {setup 0 hold 1} {
    dict for {pin slacks} $views {
      set through_views [lindex $slacks $column]
      set through_flat [lindex [dict get $flat $pin] $column]
      if {$through_views eq "-" && $through_flat eq "-"} continue
      set group [list $check [regsub {\[\d+\]$} $pin {}]]
      incr compared
      if {$through_views eq "-" || $through_flat eq "-"} {
        lappend faults [format "  %-5s %-28s %9s %9s %9s" $check $pin $through_views $through_flat "one side"]
        dict lappend groups $group one_side
        incr differing
        continue
      }
      set difference [expr {$through_flat - $through_views}]
      dict lappend groups $group $difference
      set largest [expr {abs($difference) > abs($largest) ? $difference : $largest}]
      if {abs($difference) > $tolerance} {
        lappend faults [format "  %-5s %-28s %9s %9s %9.1f" $check $pin $through_views $through_flat $difference]
        incr differing
      }
    }
  }

  puts "$run (ps): check, block pins, count, flat minus views from and to, over $tolerance ps"
  foreach group [lsort -index 1 [dict keys $groups]] {
    set values [dict get $groups $group]
    set numbers [lsearch -all -inline -not -exact $values one_side]
    set over [llength [lsearch -all -exact $values one_side]]
    foreach value $numbers {
      if {abs($value) > $tolerance} { incr over }
    }
    set range [expr {[llength $numbers] ? [format "%7.1f %7.1f" [tcl::mathfunc::min {*}$numbers] [tcl::mathfunc::max {*}$numbers]] : "      -       -"}]
    puts [format "  %-5s %-24s %4d %s %4d" {*}$group [llength $values] $range $over]
  }
  if {[llength $faults]} {
    puts "$run pins over $tolerance ps (ps): check, pin, through the views, flat, flat minus views"
    puts [join $faults \n]
  }
  puts ""
}
puts [format "%d of %d pin checks differ by more than %s ps or are timed on one side only; largest difference %.1f ps" \
  $differing $compared $tolerance $largest]
if {$differing} {
  puts "FAIL the views and flat timing differ"
  exit 1
}
puts "PASS the views and flat timing agree within $tolerance ps on every block pin"
