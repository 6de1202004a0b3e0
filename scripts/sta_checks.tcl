# Checks shared by the pair's timing scripts in sta

# Pins that drive a net without parasitics, or with parasitics that miss
# some of its loads, as report_parasitic_annotation lists them, split by
# whether the net has loads. A driver whose net has no load (an SRAM read
# data bit that the logic never uses) needs no parasitics.
# Returns {loaded unloaded unparsed}, the last a list of report lines.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]

  set loaded {}
  set unloaded {}
  set unparsed {}
  set found 0
  foreach line [split $report \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count]} {
      incr found $count
      continue
    }
    # a load that a partly annotated driver's parasitics leave out
    if {[regexp {^  \S+$} $line]} continue
    if {![regexp {^ (\S+)$} $line -> name]} {
      lappend unparsed $line
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set port [get_ports -quiet $name]
      if {$port ne ""} { set pin [sta::get_port_pin $port] }
    }
    if {$pin eq ""} {
      lappend unparsed $line
      continue
    }
    if {[load_count $pin]} {
      lappend loaded $name
    } else {
      lappend unloaded $name
    }
  }
  if {$found != [llength $loaded] + [llength $unloaded]} {
    lappend unparsed "the report counts $found drivers and lists [expr {[llength $loaded] + [llength $unloaded]}]"
  }
  return [list $loaded $unloaded $unparsed]
}

# Loads that the timing graph connects to a driver pin
proc load_count {pin} {
  set count 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} { incr count }
    }
    $edges finish
  }
  return $count
}

# Worst setup and hold slack (ps) through each signal pin of the given block
# instances, one line "pin setup hold" each, with "-" where no path is timed.
# The slack is that of the worst path through the pin, as report_checks
# -through gives it. The same lines then come out of flat timing, where the
# block pin is hierarchical, and of timing through the block's view, where
# it is the view's own pin. The vertex slacks of the pins next to a
# hierarchical pin read up to 50 ps off the worst path through it in flat
# timing, so they are not used.
proc boundary_slacks {instances skip} {
  set lines {}
  foreach instance $instances {
    foreach pin [get_pins $instance/*] {
      set port [lindex [split [get_full_name $pin] /] end]
      set direction [get_property $pin direction]
      if {$port in $skip || $direction ni {input output}} continue
      set line [get_full_name $pin]
      foreach side {max min} {
        set worst ""
        foreach end [find_timing_paths -through $pin -path_delay $side -group_path_count 1 -endpoint_path_count 1] {
          set slack [sta::time_sta_ui [$end slack]]
          if {![string is double -strict $slack] || abs($slack) > 1e20} continue
          if {$worst eq "" || $slack < $worst} { set worst $slack }
        }
        append line " " [expr {$worst eq "" ? "-" : [format %.1f $worst]}]
      }
      lappend lines $line
    }
  }
  return $lines
}
