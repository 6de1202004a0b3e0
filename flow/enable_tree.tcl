# Buffer tree for the scan enable, built on placed sinks

# Lists the buffers below a net, which must be none when the tree is built.
proc buffers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lappend found [$inst getName]
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} { lappend found {*}[buffers_below [$pin getNet]] }
    }
  }
  return $found
}

# Builds one level: the loads are bucketed into square tiles of the given
# size, and each tile gets a buffer of the given master at the centre of its
# loads. Returns the input pins of the new buffers.
proc tree_level {loads master tile level} {
  set block [ord::get_db_block]
  set buckets {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} { lassign [[$iterm getInst] getLocation] x y }
    set key [expr {int($x / $tile)}],[expr {int($y / $tile)}]
    dict lappend buckets $key [list $iterm $x $y]
  }
  set inputs {}
  set index 0
  dict for {key members} $buckets {
    set name enable_tree_${level}_$index
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member iterm x y
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $members]
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm Y] connect $net
    lappend inputs [$buffer findITerm A]
    incr index
  }
  return $inputs
}

# The port buffer's output net becomes the root of the tree.
proc build_enable_tree {port levels} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set port_net [[$block findBTerm $port] getNet]
  set root ""
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    foreach pin [$inst getITerms] {
      if {[$pin isOutputSignal]} { set root [$pin getNet] }
    }
  }
  if {$root eq ""} { utl::error FLW 50 "$port has no port buffer" }
  set old [buffers_below $root]
  if {[llength $old]} {
    utl::error FLW 52 "$port already drives [llength $old] buffers, the first [lrange $old 0 3]"
  }
  set loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  set sinks [llength $loads]
  set level 0
  foreach {master tile} $levels {
    set loads [tree_level $loads [$db findMaster $master] [expr {round($tile * $dbu)}] $level]
    incr level
  }
  foreach iterm $loads {
    $iterm connect $root
  }
  utl::info FLW 51 "$port drives $sinks pins through $level levels, [llength $loads] buffers at the top"
}
