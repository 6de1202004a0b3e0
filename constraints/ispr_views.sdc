# One mode and corner of ispr for the block views (views_mode, views_corner), without input drivers (ps, fF)

# write_timing_model counts the driving cell of the clock port into every arc
# (about 25 ps on ASAP7), and the parent times its own port buffers anyway. We
# therefore read the mode's SDC with set_driving_cell stubbed out, and put
# the command back even if the file fails.
rename set_driving_cell ispr_views_set_driving_cell
proc set_driving_cell {args} {}
try {
  source constraints/ispr_$::views_mode.sdc
} finally {
  rename set_driving_cell {}
  rename ispr_views_set_driving_cell set_driving_cell
}

# input edges
# Each input pin takes the slew that a parent delivers there, so that the
# arcs hold in the parent rather than from an ideal edge. The figures are
# those of the pair's flat timing of release 1.0 at the first load behind
# each pin: its clock trees, one input buffer driving both blocks' resets
# and test pins, and a port buffer beside each other pin. The feeder inputs
# are set again in the views script from the neighbour's outputs.
set ::views_input_slew {
  ss {clk 96 aclk 88 rst_n 113 aresetn 125 scan_en 139 test_mode 166 other 12}
  tt {clk 87 aclk 79 rst_n 86 aresetn 96 scan_en 106 test_mode 128 other 9}
  ff {clk 83 aclk 75 rst_n 73 aresetn 82 scan_en 91 test_mode 110 other 7}
}
apply {{slews} {
  foreach port [all_inputs] {
    set name [get_full_name $port]
    set slew [expr {[dict exists $slews $name] ? [dict get $slews $name] : [dict get $slews other]}]
    set_input_transition $slew $port
  }
}} [dict get $::views_input_slew $::views_corner]
