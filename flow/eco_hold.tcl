# Wires that an ECO's detailed routing must keep, held as special wiring
#
# The detailed router takes a signal net that comes with wires of its own
# into its first iterations (its incremental mode), and on this block that
# gave over a million violations in the first iteration however few nets
# were open (runs/eco.rst). Special wiring is only an obstacle to it. Each
# kept net's wire is therefore detached from its net, its shapes are copied
# onto the net as special wiring, and after the routing the copies are
# destroyed and the untouched wire is attached again.

# The shapes of a wire, as the database's shape iterator draws them: a
# segment reaches past each end point by its extension, or by half its
# width where the point has none; a patch lies relative to the point
# before it; a via stands at the current point.
proc wire_shapes {wire} {
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer NULL
  set half 0
  set points 0
  # The decoder can't hand a patch's offsets to Tcl, so they are read from
  # the wire's entries: a patch is one entry of opcode 14 (the first
  # offset) and three operands, in the decoder's order.
  set entry -1
  set entries [$wire length]
  while {1} {
    set op [$decoder next]
    if {$op == $odb::dbWireDecoder_END_DECODE} break
    switch -- $op \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT {
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set points 0
      } \
      $odb::dbWireDecoder_VWIRE {
        utl::error FLW 120 "wire of [[$wire getNet] getName] has a virtual segment"
      } \
      $odb::dbWireDecoder_RULE {
        set half [expr {[[$decoder getRule] getWidth] / 2}]
      } \
      $odb::dbWireDecoder_POINT - \
      $odb::dbWireDecoder_POINT_EXT {
        if {$op == $odb::dbWireDecoder_POINT_EXT} {
          lassign [$decoder getPoint_ext] x y ext
        } else {
          lassign [$decoder getPoint] x y
          set ext $half
        }
        if {$points && ($x != $px || $y != $py)} {
          if {$x == $px} {
            if {$y > $py} {
              lappend shapes [list box $layer [expr {$x - $half}] [expr {$py - $pext}] [expr {$x + $half}] [expr {$y + $ext}]]
            } else {
              lappend shapes [list box $layer [expr {$x - $half}] [expr {$y - $ext}] [expr {$x + $half}] [expr {$py + $pext}]]
            }
          } elseif {$y == $py} {
            if {$x > $px} {
              lappend shapes [list box $layer [expr {$px - $pext}] [expr {$y - $half}] [expr {$x + $ext}] [expr {$y + $half}]]
            } else {
              lappend shapes [list box $layer [expr {$x - $ext}] [expr {$y - $half}] [expr {$px + $pext}] [expr {$y + $half}]]
            }
          } else {
            utl::error FLW 121 "wire of [[$wire getNet] getName] has a diagonal segment"
          }
        }
        set px $x
        set py $y
        set pext $ext
        incr points
      } \
      $odb::dbWireDecoder_VIA - \
      $odb::dbWireDecoder_TECH_VIA {
        set via [expr {$op == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
        lappend shapes [list via $via $px $py]
        set layer [$decoder getLayer]
        set half [expr {[$layer getWidth] / 2}]
        set pext $half
      } \
      $odb::dbWireDecoder_RECT {
        while {[incr entry] < $entries && ([$wire getOpcode $entry] & 0x1f) != 14} {}
        if {$entry >= $entries} {
          utl::error FLW 123 "wire of [[$wire getNet] getName]: patch entry not found"
        }
        set dx0 [$wire getData $entry]
        set dy0 [$wire getData [incr entry]]
        set dx1 [$wire getData [incr entry]]
        set dy1 [$wire getData [incr entry]]
        lappend shapes [list box $layer [expr {$px + $dx0}] [expr {$py + $dy0}] [expr {$px + $dx1}] [expr {$py + $dy1}]]
      }
  }
  return $shapes
}

# The cells that the ECO added, moved or resized: every signal pin of such
# a cell lies on a net that lost its wires.
proc eco_cells {block} {
  set cells {}
  foreach inst [$block getInsts] {
    set pins 0
    set open 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      # a dangling pin (225 unused tie cells) has no wire to lose
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
      incr pins
      if {[$net getWire] eq "NULL"} { incr open }
    }
    if {$pins && $open == $pins} { lappend cells $inst }
  }
  return $cells
}

# The outlines of those cells, widened by margin (dbu), in bins of 2 um
set keepout_bin 2000
proc keepout_bins {cells margin} {
  global keepout_bin
  set bins [dict create]
  foreach inst $cells {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $margin}]
    set y0 [expr {[$box yMin] - $margin}]
    set x1 [expr {[$box xMax] + $margin}]
    set y1 [expr {[$box yMax] + $margin}]
    for {set i [expr {$x0 / $keepout_bin}]} {$i <= $x1 / $keepout_bin} {incr i} {
      for {set j [expr {$y0 / $keepout_bin}]} {$j <= $y1 / $keepout_bin} {incr j} {
        dict lappend bins $i,$j [list $x0 $y0 $x1 $y1]
      }
    }
  }
  return $bins
}

# Whether a shape on M1, V1, M2 or V2 overlaps a keep-out box: the pins of
# those cells are reached from M2 through V1, and a kept wire there would
# stand in the way of their access.
proc shapes_hit {shapes bins} {
  global keepout_bin via_boxes
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - via x y
      set name [$via getName]
      if {![dict exists $via_boxes $name]} {
        set box [$via getBBox]
        set bottom [[$via getBottomLayer] getName]
        dict set via_boxes $name [list [expr {$bottom in {M1 M2}}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign [dict get $via_boxes $name] low dx0 dy0 dx1 dy1
      if {!$low} continue
      set x0 [expr {$x + $dx0}]
      set y0 [expr {$y + $dy0}]
      set x1 [expr {$x + $dx1}]
      set y1 [expr {$y + $dy1}]
    } else {
      lassign $shape - layer x0 y0 x1 y1
      if {[$layer getName] ni {M1 M2}} continue
    }
    for {set i [expr {$x0 / $keepout_bin}]} {$i <= $x1 / $keepout_bin} {incr i} {
      for {set j [expr {$y0 / $keepout_bin}]} {$j <= $y1 / $keepout_bin} {incr j} {
        if {![dict exists $bins $i,$j]} continue
        foreach box [dict get $bins $i,$j] {
          lassign $box bx0 by0 bx1 by1
          if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 1 }
        }
      }
    }
  }
  return 0
}
set via_boxes [dict create]

# Detach the wire of each net, put its shapes on the net as special wiring
# and take its instance pins off it, so that the router sees the pins as
# obstacles only (with the pins on, it stopped at the end with DRT-0300,
# since it writes access points for every pin that has a net). A net whose
# wire crosses a keep-out box is not held, unless it is a clock net: routed
# again, the clock nets' long leaves came out slower at their far pins. Returns {held released}: held is
# the list of {net wire iterms} to give back to release_wires.
proc hold_wires {nets bins} {
  set held {}
  set released {}
  foreach net $nets {
    set wire [$net getWire]
    set shapes [wire_shapes $wire]
    if {[$net getSigType] ne "CLOCK" && [dict size $bins] && [shapes_hit $shapes $bins]} {
      lappend released $net
      continue
    }
    $wire detach
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      if {[lindex $shape 0] eq "via"} {
        lassign $shape - via x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        lassign $shape - layer x0 y0 x1 y1
        odb::dbSBox_create $swire $layer $x0 $y0 $x1 $y1 NONE
      }
    }
    set iterms [$net getITerms]
    foreach iterm $iterms {
      $iterm disconnect
    }
    $net setSpecial
    lappend held [list $net $wire $iterms]
  }
  return [list $held $released]
}

proc release_wires {held} {
  foreach entry $held {
    lassign $entry net wire iterms
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      utl::error FLW 122 "net [$net getName] was routed again while its wire was held"
    }
    $wire attach $net
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
}

# Extracted values of a database file, written by a session of its own
# (flow/spef_corner.tcl). extract_parasitics orders the wires of the
# session's database in place, and the ordered wires lose the router's
# patches (173,904 on routed.odb, none after the first ECO session) and most
# of its width rules; written back, the final GDS then broke V1.M2.EN.2 and
# M2/M3 corner spacing about 21,000 times (runs/eco.rst). The ECO sessions
# therefore never extract in their own database.
proc extract_apart {database spef} {
  global stage_dir
  set log $stage_dir/[file rootname [file tail $spef]]_extract.log
  set saved [array get ::env]
  set ::env(SPEF_CORNER) ss
  set ::env(SPEF_DB) $database
  set ::env(SPEF_OUT) $spef
  set status [catch {exec openroad -exit -no_init -threads 4 -log $log flow/spef_corner.tcl >@ stdout 2>@ stderr} message]
  array unset ::env SPEF_*
  if {$status} {
    utl::error FLW 124 "extraction of $database failed ($message), see $log"
  }
  if {![file exists $spef]} {
    utl::error FLW 125 "extraction of $database wrote no $spef"
  }
}
