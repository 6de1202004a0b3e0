# Via stacks for rails that the grid leaves far from its straps
#
# The grid's cut-out round each SRAM starts at the placement halo, and the
# M5 straps of one net stop at that net's last rail short of it. The other
# net's rail one row further in then runs from the row's end to the first
# full-height strap with no via: 8.6 to 19 um on this block, against 2.7 um
# between the straps of one net everywhere else. We extend each strap that
# stops within one rail pitch of such a rail over it, and copy the strap's
# M2-to-M5 stack from its last rail (same via definitions, M3 pad included).

proc grid_um {v} { return [format %.3f [ord::dbu_to_microns $v]] }

proc grid_box_via {box} {
  set via [$box getBlockVia]
  if {$via eq "NULL"} { set via [$box getTechVia] }
  return $via
}

# rail stretches without a via to M3, as {net swire x0 y0 x1 y1}
proc grid_stubs {max_gap_um} {
  set block [ord::get_db_block]
  set max_gap [ord::microns_to_dbu $max_gap_um]
  set stubs {}
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    set rails {}
    set vias [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [grid_box_via $box]
          if {[[$via getBottomLayer] getName] ne "M2"} continue
          lassign [$box getViaXY] x y
          dict lappend vias $y $x
        } elseif {[[$box getTechLayer] getName] eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
          lappend rails [list $swire [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
    foreach rail $rails {
      lassign $rail swire x0 y0 x1 y1
      set y [expr {($y0 + $y1) / 2}]
      set xs {}
      if {[dict exists $vias $y]} {
        foreach x [dict get $vias $y] {
          if {$x >= $x0 && $x <= $x1} { lappend xs $x }
        }
      }
      set points [concat [list $x0] [lsort -integer $xs] [list $x1]]
      for {set i 0} {$i < [llength $points] - 1} {incr i} {
        set a [lindex $points $i]
        set b [lindex $points [expr {$i + 1}]]
        if {$b - $a > $max_gap} { lappend stubs [list $name $swire $a $y0 $b $y1] }
      }
    }
  }
  return $stubs
}

proc patch_grid_stubs {rail_pitch_um max_gap_um} {
  set block [ord::get_db_block]
  set pitch [ord::microns_to_dbu $rail_pitch_um]
  set patched 0
  set left {}
  foreach stub [grid_stubs $max_gap_um] {
    lassign $stub name rail_swire x0 y0 x1 y1
    set net [$block findNet $name]
    set rail_y [expr {($y0 + $y1) / 2}]
    # straps ending near the rail, and every via stack of the net
    set straps {}
    set stack [dict create]
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          dict lappend stack "$x $y" [list $swire $box]
          continue
        }
        if {[[$box getTechLayer] getName] ne "M5" || [$box getWireShapeType] ne "STRIPE"} continue
        if {[$box xMin] < $x0 || [$box xMax] > $x1} continue
        if {[$box yMax] < $rail_y && $rail_y - [$box yMax] <= $pitch} {
          lappend straps [list $swire $box below]
        } elseif {[$box yMin] > $rail_y && [$box yMin] - $rail_y <= $pitch} {
          lappend straps [list $swire $box above]
        }
      }
    }
    set count 0
    foreach entry $straps {
      lassign $entry swire strap side
      set x [expr {([$strap xMin] + [$strap xMax]) / 2}]
      # stack on the strap's last rail
      set ref_y [expr {$side eq "below" ? $rail_y - $pitch : $rail_y + $pitch}]
      if {![dict exists $stack "$x $ref_y"]} {
        utl::warn FLW 251 "$name strap at x [grid_um $x] um has no via stack at y [grid_um $ref_y] um to copy"
        continue
      }
      set vias {}
      foreach item [dict get $stack "$x $ref_y"] {
        lassign $item - box
        lappend vias [[grid_box_via $box] getName]
      }
      if {[llength [lsearch -all -glob $vias VIA23*]] != 1 || [llength [lsearch -all -glob $vias VIA45*]] != 1} {
        utl::warn FLW 252 "$name stack at ([grid_um $x], [grid_um $ref_y]) um is not one M2-to-M5 stack ($vias)"
        continue
      }
      set dy [expr {$rail_y - $ref_y}]
      set m5_top 0
      set m5_bottom 0
      foreach item [dict get $stack "$x $ref_y"] {
        lassign $item stack_swire box
        set via [grid_box_via $box]
        odb::dbSBox_create $swire $via $x [expr {$ref_y + $dy}] [$box getWireShapeType]
        if {[[$via getTopLayer] getName] eq "M5"} {
          set m5_bottom [expr {[$box yMin] + $dy}]
          set m5_top [expr {[$box yMax] + $dy}]
        }
      }
      # M3 pad between VIA23 and VIA34
      foreach swire_any [$net getSWires] {
        foreach box [$swire_any getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M3"} continue
          if {[$box xMin] > $x || [$box xMax] < $x || [$box yMin] > $ref_y || [$box yMax] < $ref_y} continue
          odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $dy}] \
            [$box xMax] [expr {[$box yMax] + $dy}] [$box getWireShapeType]
        }
      }
      # strap over the new enclosure
      if {$side eq "below"} {
        odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] [expr {[$strap yMax] - 1}] \
          [$strap xMax] $m5_top STRIPE
      } else {
        odb::dbSBox_create $swire [$strap getTechLayer] [$strap xMin] $m5_bottom \
          [$strap xMax] [expr {[$strap yMin] + 1}] STRIPE
      }
      utl::info FLW 253 "$name rail y [grid_um $rail_y] um: strap at x [grid_um $x] um extended from its end at [grid_um [expr {$side eq {below} ? [$strap yMax] : [$strap yMin]}]] um, via stack added"
      incr count
    }
    if {$count} {
      incr patched
    } else {
      lappend left $stub
    }
  }
  utl::info FLW 254 "$patched rail segments without a via were given via stacks"
  return $left
}

proc report_grid_stubs {stubs} {
  foreach stub $stubs {
    lassign $stub name - x0 y0 x1 y1
    utl::warn FLW 255 "$name M2 rail at y [grid_um [expr {($y0 + $y1) / 2}]] um runs from x [grid_um $x0] to [grid_um $x1] um without a via to the straps"
  }
}
