# Grid vias whose cuts stand out of their straps
#
# Where a strap of the grid ends within a via's height of a crossing strap,
# the grid generator still places a via on the sliver that the two share,
# and its cuts stand out of the metal: on the rebuild, the VSS via from M7
# to M8 at x 1.08 um, y 187.99 um, whose M7 strap starts above the west
# SRAM column's halo 30 nm below the end of the M8 strap (sign-off drc,
# rule V7.AUX.1 'V7 must be inside M7 and M8'). Such a via is removed; the
# short M7 strap keeps its vias to the M8 straps that it crosses further up.
# The count and place of each removal are reported, and more than ten stop
# the stage, since that would point at the grid itself.

proc pg_rect_inside {inner outer} {
  lassign $inner x0 y0 x1 y1
  lassign $outer u0 v0 u1 v1
  return [expr {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}]
}

proc remove_outstanding_pg_vias {layers} {
  set block [ord::get_db_block]
  set removed 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    set metal [dict create]
    set vias {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lappend vias $box
        } else {
          dict lappend metal [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    if 1 {
      foreach box $vias {
        set via [$box getBlockVia]
        if {$via eq "NULL"} { set via [$box getTechVia] }
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        if {"$bottom-$top" ni $layers} continue
        if {![dict exists $metal $bottom] || ![dict exists $metal $top]} continue
        lassign [$box getViaXY] vx vy
        set outside 0
        foreach cut [$via getBoxes] {
          if {[[$cut getTechLayer] getType] ne "CUT"} continue
          set rect [list [expr {[$cut xMin] + $vx}] [expr {[$cut yMin] + $vy}] [expr {[$cut xMax] + $vx}] [expr {[$cut yMax] + $vy}]]
          foreach layer [list $bottom $top] {
            set inside 0
            foreach shape [dict get $metal $layer] {
              if {[pg_rect_inside $rect $shape]} { set inside 1; break }
            }
            if {!$inside} { set outside 1 }
          }
        }
        if {!$outside} continue
        utl::warn FLW 120 [format "%s via %s-%s at (%.3f, %.3f) um has cuts outside its straps: removed" \
          [$net getName] $bottom $top [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
  if {$removed > 10} {
    utl::error FLW 121 "$removed grid vias had cuts outside their straps; the grid itself needs mending"
  }
  utl::info FLW 122 "$removed grid vias with cuts outside their straps removed"
}
