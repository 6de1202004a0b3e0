# Fill, final database, netlist, parasitics and timing of ispr

source flow/settings.tcl
source flow/timing.tcl
source flow/checks.tcl
read_db $stage_dir/grid_fixed.odb

# grid vias whose cuts stand out of their straps (flow/pg_vias.tcl)
source flow/pg_vias.tcl
remove_outstanding_pg_vias {M6-M7 M7-M8}
trim_feed_arrays VIA45_1_8_58_58 VIA45_1_7_58_58

# Filler and decap cells in every gap left in the rows
filler_placement $filler_cells
global_connect
check_placement -verbose
check_supplies

set results build/flow/results/asap7/ispr/$variant
write_db $results/6_final.odb
write_def $results/6_final.def
write_verilog $results/6_final.v
write_verilog -include_pwr_gnd $stage_dir/final_power.v

# extracted timing at each corner
read_timing_corners func extracted
write_spef $results/6_final.spef

# The extracted values reach the timer of each corner only through its SPEF.
foreach corner {slow fast} {
  read_spef -corner $corner $results/6_final.spef
}
report_corners func final
