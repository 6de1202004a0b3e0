# SLVT share of the standard cells of a database, held to the specification's 28%
read_db $::env(VT_DB)
set limit [expr {[info exists ::env(VT_LIMIT_PCT)] ? $::env(VT_LIMIT_PCT) : 28.0}]

set cells 0
set physical 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  # logic cells only: fillers, decaps and taps (CORE_SPACER, CORE_WELLTAP)
  # switch nothing and are left out of the share
  set type [$master getType]
  if {$type ne "CORE" && ![string match "CORE_*" $type]} {
    continue
  }
  if {$type in {CORE_SPACER CORE_WELLTAP}} {
    incr physical
    continue
  }
  incr cells
  if {[string match "*_ASAP7_75t_SL" [$master getName]]} {
    incr slvt
  }
}

if {$cells == 0} {
  puts "FAIL vt/cells no standard cells in $::env(VT_DB)"
  exit 1
}
set share [expr {100.0 * $slvt / $cells}]
set line [format "vt/slvt %.1f%% of %d logic cells (%d SLVT; %d fillers, decaps and taps left out), limit %.1f%%" $share $cells $slvt $physical $limit]
if {$share > $limit} {
  puts "FAIL $line"
  exit 1
}
puts "pass $line"
