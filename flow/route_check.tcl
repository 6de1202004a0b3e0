# The router's own checker on the session's routed block
#
# The held-wire routing of the ECO (flow/eco_hold.tcl) ends with no
# violation of the router's count, yet sign-off's routing check found 229
# corner-to-corner spacing markers on the final block, each between a net
# that the ECO routed and a neighbour that it held (runs/eco.rst). The
# checker itself sees them, held neighbour or not, so the ECO runs it after
# its last routing and reports them (routing the named nets again moved
# them elsewhere rather than removing them, runs/eco.rst).
#
# One check of the whole die took 49 GB and was stopped by the kernel, so
# the die is checked in columns. The checker works in tiles of seven gcells
# and reports false markers at their edges: on the final ECO database of
# commit 5b9875f, with the routing grid's tiles of 3.99 um, 1,243 markers
# against sign-off's 229, every extra one within 0.1 um of a tile edge. On
# a grid of 21 um tiles it reported 207 false markers away from any edge,
# which a box around each, checked on the routing grid, did not show again.
# The checks therefore keep to small tiles: a first pass on the routing
# grid (tiles of 3.99 um), whose markers away from a tile edge count, and a
# second on a grid of 4.2 um tiles, which confirms a marker that lay near
# an edge of the first if it finds it away from its own edges. A marker
# near an edge of both is checked once more in a box around it, on a grid
# chosen for it that has no tile edge near it (fixed grids of 3.71, 3.5,
# 3.85 and 4.34 um left markers near an edge of all of them, at 84 um, a
# multiple of both 4.2 and 3.5 um, and near y = 4 um). The routing grid is
# put back after the checks. A marker counts as near an edge within 0.3 um
# of it: on a grid of 4.2 um tiles, false end-of-line markers stood 0.18 um
# from an edge. On the same database this check gave sign-off's 229
# markers and no other (35 min and 21 GB on 8 threads beside a routing; 71
# of the 1,023 markers near an edge of the routing grid were confirmed).

set route_check_steps {570 600}
set route_check_edge 0.3

proc check_grid {step} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set grid [$block getGCellGrid]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {[$die dx] / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {[$die dy] / $step}] $step
  return [expr {7 * $step}]
}

# the checker's markers in a box (dbu), as {type layer nets x0 y0 x1 y1}
# with the box in um
proc check_box {box tag} {
  global report_dir
  set block [ord::get_db_block]
  set file $report_dir/${tag}_box.rpt
  file delete $file
  drt::check_drc -box $box -output_file $file -marker_name ${tag}_box
  set category [$block findMarkerCategory ${tag}_box]
  if {$category ne "NULL"} { odb::dbMarkerCategory_destroy $category }
  if {![file exists $file]} { utl::error FLW 172 "the checker wrote no report for the box $box" }
  set channel [open $file]
  set text [read $channel]
  close $channel
  file delete $file
  set entries [llength [regexp -all -inline -line {^violation type: .*$} $text]]
  set markers {}
  foreach {all type sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type: ([^\n]+)\n\s*srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set nets {}
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] { lappend nets $name }
    lappend markers [list [string trim $type] $layer $nets $x0 $y0 $x1 $y1]
  }
  if {[llength $markers] != $entries} {
    utl::error FLW 173 "$entries markers in the box $box, of which only [llength $markers] could be read"
  }
  return $markers
}

# whether a marker's centre lies within the edge distance of a tile edge
proc near_tile_edge {marker tile} {
  global route_check_edge
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  lassign $marker - - - x0 y0 x1 y1
  foreach {centre origin} [list [expr {($x0 + $x1) / 2.0 * $dbu}] [$die xMin] [expr {($y0 + $y1) / 2.0 * $dbu}] [$die yMin]] {
    set offset [expr {fmod($centre - $origin, $tile)}]
    if {min($offset, $tile - $offset) < $route_check_edge * $dbu} { return 1 }
  }
  return 0
}

# Returns the markers as {type layer nets x0 y0 x1 y1}, with nets the list
# of net names among the marker's sources and the box in um, and writes
# them to the reports. With only (a dict of net names), a marker counts
# only if it names one of those nets.
proc route_markers {tag {only {}}} {
  global report_dir route_check_steps
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[llength [$net getGuides]]} {
      utl::error FLW 170 "net [$net getName] still has guides, which the checker would take as routing"
    }
  }
  set grid [$block getGCellGrid]
  if {$grid eq "NULL"} { utl::error FLW 171 "the block has no gcell grid" }
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  lassign $route_check_steps first second

  # a column of four tiles at a time
  set tile [check_grid $first]
  set markers {}
  set doubtful {}
  for {set x [$die xMin]} {$x < [$die xMax]} {incr x [expr {4 * $tile}]} {
    set box [list $x [$die yMin] [expr {min($x + 4 * $tile, [$die xMax])}] [$die yMax]]
    foreach marker [check_box $box $tag] {
      if {[llength $only]} {
        set touches 0
        foreach name [lindex $marker 2] {
          if {[dict exists $only $name]} { set touches 1 }
        }
        if {!$touches} continue
      }
      if {[near_tile_edge $marker $tile]} { lappend doubtful $marker } else { lappend markers $marker }
    }
  }
  set doubtful [lsort -unique $doubtful]

  set confirmed 0
  if {[llength $doubtful]} {
    set tile [check_grid $second]
    set found {}
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x [expr {4 * $tile}]} {
      set box [list $x [$die yMin] [expr {min($x + 4 * $tile, [$die xMax])}] [$die yMax]]
      lappend found {*}[check_box $box $tag]
    }
    set twice {}
    foreach marker $doubtful {
      if {[near_tile_edge $marker $tile]} {
        lappend twice $marker
      } elseif {[lsearch -exact $found $marker] >= 0} {
        lappend markers $marker
        incr confirmed
      }
    }
    # a box around each, on a grid of its own whose tiles have the marker
    # far from their edges: of the gcell steps from 450 to 700 nm, the one
    # that leaves the marker's centre furthest from a tile edge in x and y
    set margin [expr {2 * $dbu}]
    foreach marker $twice {
      lassign $marker type layer - x0 y0 x1 y1
      set box [list [expr {round($x0 * $dbu) - $margin}] [expr {round($y0 * $dbu) - $margin}] \
        [expr {round($x1 * $dbu) + $margin}] [expr {round($y1 * $dbu) + $margin}]]
      set cx [expr {($x0 + $x1) / 2.0 * $dbu - [$die xMin]}]
      set cy [expr {($y0 + $y1) / 2.0 * $dbu - [$die yMin]}]
      set best 0
      set best_step 0
      for {set step 450} {$step <= 700} {incr step} {
        set tile [expr {7 * $step}]
        set distance 1e9
        foreach centre [list $cx $cy] {
          set offset [expr {fmod($centre, $tile)}]
          set distance [expr {min($distance, $offset, $tile - $offset)}]
        }
        if {$distance > $best} { set best $distance; set best_step $step }
      }
      set checked 0
      set tile [check_grid $best_step]
      if {![near_tile_edge $marker $tile]} {
        set checked 1
        if {[lsearch -exact [check_box $box $tag] $marker] >= 0} {
          lappend markers $marker
          incr confirmed
        }
      }
      if {!$checked} {
        # no grid can tell it from a false one, so it counts
        utl::warn FLW 183 "marker near a tile edge on every grid, counted: $marker"
        lappend markers $marker
      }
    }
  }
  $grid resetGrid
  $grid addGridPatternX [lindex $grid_x 0] [llength $grid_x] [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
  $grid addGridPatternY [lindex $grid_y 0] [llength $grid_y] [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
  if {[$grid getGridX] ne $grid_x || [$grid getGridY] ne $grid_y} {
    utl::error FLW 174 "the routing grid could not be put back after the checks"
  }
  set channel [open $report_dir/${tag}_markers.rpt w]
  foreach marker $markers {
    lassign $marker type layer nets x0 y0 x1 y1
    puts $channel "$type/$layer: [join $nets { and }] at $x0 $y0 $x1 $y1 um"
  }
  close $channel
  utl::info FLW 175 [format "%s: %d markers of the router's checker, %d of them near a tile edge of the first grid and found again away from one (of %d near an edge)" \
    $tag [llength $markers] $confirmed [llength $doubtful]]
  return $markers
}

# Every net's guides, set aside while the checker runs and given back
proc take_guides {} {
  set taken [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    if {[llength $guides]} {
      dict set taken $net $guides
      $net clearGuides
    }
  }
  return $taken
}

proc give_guides {taken} {
  dict for {net guides} $taken {
    foreach guide $guides {
      lassign $guide layer via_layer x0 y0 x1 y1 congested
      odb::dbGuide_create $net $layer $via_layer [odb::Rect box $x0 $y0 $x1 $y1] $congested
    }
  }
}
