# Bad input for the grid repair stage: the VSS stacks at y = 137.70 um under
# the three straps that stop short of the rail at y = 138.24 um are taken out
read_db build/flow/ispr/base/eco_fixed.odb
set net [[ord::get_db_block] findNet VSS]
set removed 0
foreach swire [$net getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia]} continue
    lassign [$box getViaXY] x y
    if {$y == 137700 && $x in {12180 14880 17580}} { odb::dbSBox_destroy $box; incr removed }
  }
}
puts "removed $removed vias"
write_db $::env(GRID_BAD_OUT)
