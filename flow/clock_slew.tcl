# Clock pin slew at the typical corner, which sign-off holds to 60 ps on
# this kit (clocks check). The flow's own sessions time the slow and the
# fast corner only, so the clock ECO and its routing read the typical
# libraries in a session of their own.

# sign-off's limit on register clock pins at the typical corner (ps), and
# the clock ECO's target under it
set clock_slew_limit 60.0
set clock_slew_target 50.0

# The typical libraries, the functional SDC with the tree taken as built,
# and the extracted values of the database file through a SPEF, as
# sign-off reads them; the extraction runs apart (extract_apart in
# flow/eco_hold.tcl), so that this session's wires stay as routed.
proc read_typical_timing {database spef} {
  global slow_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  foreach lib [string map {_SS_ _TT_} $slow_libs] {
    if {![file exists $lib]} { utl::error FLW 130 "no typical library $lib" }
    read_liberty $lib
  }
  set ::clock_tree_built 1
  utl::teeStringBegin
  read_sdc constraints/ispr_func.sdc
  set log [utl::teeStringEnd]
  if {[regexp -line {^\[WARNING STA-.*$} $log first]} {
    utl::error FLW 131 "constraints/ispr_func.sdc at the typical corner: $first"
  }
  set_propagated_clock [all_clocks]
  source $platform_dir/setRC.tcl
  extract_apart $database $spef
  read_spef $spef
}

# The register clock pins whose slew exceeds limit (ps), worst first, as
# {slew pin net}
proc clock_pin_slews {limit} {
  set over {}
  set count 0
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew eq ""} { utl::error FLW 132 "no slew at [get_full_name $pin]" }
    incr count
    if {$slew > $limit} {
      lappend over [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
    }
  }
  if {!$count} { utl::error FLW 133 "no register clock pins found" }
  return [lsort -real -decreasing -index 0 $over]
}
