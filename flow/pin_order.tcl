# Reader of the pin-order file, shared by the floorplan stage and its check

# Returns a list of {edge layer pitch start pins}, with buses expanded MSB first.
proc read_pin_order {path} {
  set sections {}
  set channel [open $path]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {#.*} $line ""]]
    if {$line eq ""} continue
    if {[lindex $line 0] in {west east north south}} {
      if {[info exists section]} { lappend sections $section }
      lassign $line edge layer pitch mode offset
      set start [expr {$mode eq "top" ? $offset : "center"}]
      set section [list $edge $layer $pitch $start {}]
      continue
    }
    set pins [lindex $section 4]
    if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $line -> bus high low]} {
      for {set bit $high} {$bit >= $low} {incr bit -1} { lappend pins "$bus\[$bit\]" }
    } else {
      lappend pins $line
    }
    lset section 4 $pins
  }
  close $channel
  lappend sections $section
  return $sections
}
