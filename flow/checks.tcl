# Legality checks that stop a stage

# Every macro is fixed, inside the core, on the placement grid (sites across,
# rows up) and clear of every other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set placed {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      utl::error FLW 10 "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      utl::error FLW 11 "macro $name lies outside the core"
    }
    if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
      utl::error FLW 12 "macro $name is off the placement grid"
    }
    foreach {other other_box} $placed {
      lassign $other_box x0 y0 x1 y1
      if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
        utl::error FLW 13 "macro $name overlaps $other"
      }
    }
    lappend placed $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  utl::info FLW 14 "[expr {[llength $placed] / 2}] macros are legal"
}

# Every supply pin of every instance is on its net, and each supply net is
# one connected grid that reaches every such pin. Before placement only the
# macros and taps can be judged (floorplanning).
proc check_supplies {args} {
  set block [ord::get_db_block]
  set open {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
      if {[$iterm getNet] eq "NULL"} { lappend open [$inst getName]/[[$iterm getMTerm] getName] }
    }
  }
  if {[llength $open]} {
    utl::error FLW 15 "[llength $open] supply pins on no net, the first [lrange $open 0 4]"
  }
  foreach net {VDD VSS} {
    if {![check_power_grid -net $net {*}$args]} {
      utl::error FLW 16 "$net has unconnected shapes or pins"
    }
  }
}
