# Where the detailed router's violation markers sit on the block: by layer,
# by type, near a macro, on a rail, on a scan enable tree net, on a clock net,
# by 15 um column and 20 um row of the die, and each marker where there are
# ten or fewer. Reads the marker files that the route stage
# writes after each iteration and the macro outlines of a database.
#
#   MARKERS_DB=build/flow/ispr/base/floorplan.odb \
#   MARKERS_RPT="build/flow/ispr/base/reports/route_drc.rpt-1 ..." \
#   openroad -exit -no_init scripts/route_markers.tcl
#
# It fails on a missing file, on a line of a marker file that it cannot
# read, and on a marker file that holds no marker.

foreach var {MARKERS_DB MARKERS_RPT} {
  if {![info exists ::env($var)]} { utl::error FLW 150 "$var is not set" }
}
if {![file exists $::env(MARKERS_DB)]} { utl::error FLW 151 "no database $::env(MARKERS_DB)" }
read_db $::env(MARKERS_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set near 3.0
set column 15.0
set row 20.0
set list_up_to 10

set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [$inst getName] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
if {![llength $macros]} { utl::error FLW 152 "$::env(MARKERS_DB) holds no macro" }

proc near_macro {x0 y0 x1 y1} {
  foreach macro $::macros {
    lassign $macro name mx0 my0 mx1 my1
    if {$x1 >= $mx0 - $::near && $x0 <= $mx1 + $::near && $y1 >= $my0 - $::near && $y0 <= $my1 + $::near} {
      return $name
    }
  }
  return ""
}

proc count {dict_name key} {
  upvar $dict_name counts
  dict incr counts $key
}

proc show {title counts} {
  set line "  $title:"
  foreach {key value} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    append line " $key $value,"
  }
  puts [string trimright $line ,]
}

foreach rpt $::env(MARKERS_RPT) {
  if {![file exists $rpt]} { utl::error FLW 153 "no marker file $rpt" }
  set channel [open $rpt]
  set lines [split [read $channel] \n]
  close $channel
  set total 0
  set layers {}
  set types {}
  set columns {}
  set rows {}
  set listed {}
  set macro_near {}
  set rail 0
  set enable 0
  set clock 0
  set near_any 0
  set type ""
  set srcs {}
  set number 0
  foreach line $lines {
    incr number
    set line [string trim $line]
    if {$line eq ""} continue
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      set srcs {}
      continue
    }
    if {[regexp {^srcs:(.*)$} $line -> srcs]} continue
    if {[regexp {^congestion information:} $line]} continue
    if {[regexp {^bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)$} $line -> x0 y0 x1 y1 layer]} {
      if {$type eq ""} { utl::error FLW 154 "$rpt line $number: a box without a violation type" }
      incr total
      count layers $layer
      count types $type
      set bin [expr {int($x0 / $column) * int($column)}]
      count columns $bin-[expr {$bin + int($column)}]
      set bin [expr {int($y0 / $row) * int($row)}]
      count rows $bin-[expr {$bin + int($row)}]
      lappend listed "$type on $layer at ($x0, $y0):[string trim $srcs]"
      set macro [near_macro $x0 $y0 $x1 $y1]
      if {$macro ne ""} {
        incr near_any
        count macro_near $macro
      }
      if {[regexp {net:(VDD|VSS)\M} $srcs]} { incr rail }
      if {[regexp {net:enable_tree_} $srcs]} { incr enable }
      if {[regexp {net:clknet_} $srcs]} { incr clock }
      set type ""
      continue
    }
    utl::error FLW 155 "$rpt line $number is not read: $line"
  }
  if {!$total} { utl::error FLW 156 "$rpt holds no marker" }
  puts "$rpt: $total markers"
  show "layers" $layers
  show "types" $types
  puts "  within $near um of a macro: $near_any; on a rail: $rail; on a scan enable tree net: $enable; on a clock net: $clock"
  if {[llength $macro_near]} { show "beside" $macro_near }
  show "x columns (um)" $columns
  show "y rows (um)" $rows
  if {$total <= $list_up_to} {
    foreach marker $listed { puts "    $marker" }
  }
}
