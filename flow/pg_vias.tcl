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

# SRAM feed arrays cut short at their ends
#
# The grid feeds each M4 supply pin of an SRAM from the M5 straps through
# VIA45 arrays of one row of eight cuts, whose M4 enclosure ends where the
# pin ends. The SRAMs' abstracts put signal pins on the same M4 track 24 nm
# beyond that end, and the kit has no layout of the SRAMs, so the GDS holds
# the array's M4 and the signal wire that reaches the pin, and nothing of
# the pins themselves: the pair's deck run found a block wire 36 nm from
# such an array's end, against 40 nm (M4.S.2, runs/pair_rebuild.rst). The
# router keeps the technology LEF's end-of-line spacing to the 96 nm tall
# pin, which is 24 nm. Each array is replaced by one of seven cuts centred
# where it stood, whose M4 ends 29 nm further in at each end: 53 nm from
# the signal pin's end and 65 nm from the 36 nm wire's end. A trimmed
# array only takes metal away, so no routed wire needs to move.
proc trim_feed_arrays {name new_name} {
  set block [ord::get_db_block]
  set via [$block findVia $name]
  if {$via eq "NULL"} { utl::error FLW 196 "no via $name in the block" }
  set params [$via getViaParams]
  set columns [$params getNumCutCols]
  set trimmed [odb::dbVia_create $block $new_name]
  $params setNumCutCols [expr {$columns - 1}]
  $trimmed setViaParams $params
  set count 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] || [$box getBlockVia] ne $via} continue
        lassign [$box getViaXY] x y
        set type [$box getWireShapeType]
        odb::dbSBox_destroy $box
        odb::dbSBox_create $swire $trimmed $x $y $type
        incr count
      }
    }
  }
  if {!$count} { utl::error FLW 197 "no $name array to trim" }
  utl::info FLW 198 "$count $name arrays replaced by $new_name ($columns to [expr {$columns - 1}] cuts)"
  return $count
}
