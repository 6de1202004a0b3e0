# Settings of the ispr_pair flow by stage, sourced by every stage

# paths
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set pair_netlist $::env(PAIR_NETLIST)
set block_lef $::env(PAIR_BLOCK_LEF)
set block_libs $::env(PAIR_BLOCK_LIBS)
set stage_dir $::env(PAIR_STAGES)
set results_dir $::env(PAIR_RESULTS)
set report_dir $stage_dir/reports
file mkdir $report_dir $results_dir

set threads 4
set_thread_count $threads

# libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef

proc corner_libs {corner} {
  global platform_dir
  set libs {}
  foreach group {AO_nldm_211120.lib.gz INVBUF_nldm_220122.lib.gz OA_nldm_211120.lib.gz SEQ_nldm_220123.lib SIMPLE_nldm_211120.lib.gz} {
    set name [string map [list _nldm _LVT_${corner}_nldm] $group]
    lappend libs $platform_dir/lib/NLDM/asap7sc7p5t_$name
  }
  return $libs
}

# floorplan
# The blocks sit 8.64 um in from the die on both axes, a common multiple of
# the row height, the site and the M1 to M9 track pitches, so u_ispr0 keeps
# its own tracks. The abutted u_ispr1 lands one block width (143.424 um)
# further east, a whole number of sites and of M1, M3, M5 and M7 tracks.
set site asap7sc7p5t
set block_master ispr
set block_origin_x 8.64
set block_origin_y 8.64
set margin_east 8.64
set margin_north 8.64
set core_margin_x 1.08
set core_margin_y 1.62
set block_halo 1.35
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# port buffers and the clock tree
# An output buffer drives the board's 5 or 10 fF, so it is the larger one.
# A port buffer whose path is above the target goes up this list.
set input_buffer BUFx4f_ASAP7_75t_L
set output_buffer BUFx6f_ASAP7_75t_L
set port_buffer_sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_ports {clk aclk}

# power grid of the margins, as in the block
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.544 spacing 0.128 pitch 10.8 offset 1.0}
# M8 joins the margin straps to M9. Its pitch of 11.16 um puts one VDD and
# one VSS strap in each of the south and north margins, where the block's
# pitch of 10.8 um would leave the north margin with none.
set strap_m8 {width 1.6 spacing 0.4 pitch 11.16 offset 1.98}
set via_cut_pitch {M6 0.078 M7 0.078 M8 0.114}

# M9 over the whole die, across the blocks' M8 pins. 27 periods of 5.312 um
# span a block exactly, so both blocks see the same straps, and the offset
# centres each block's middle between a VSS and a VDD strap. The deck wants
# 1 um between straps this long.
set strap_m9 {width 1.656 spacing 1.0 pitch 5.312 offset 3.576}

# Bumps, 16 um pads in columns through each block's middle and every quarter
# block width from there. In a column the rails alternate every 21.6 um, and
# the next column swaps them. A pad feeds each strap of its rail that lies
# wholly under it, over the pad's whole length.
set bump_size 16.0
set bump_column_pitch 35.856
set bump_row_pitch 43.2
set supply_volts {VDD 0.7 VSS 0.0}
set signoff_config signoff/ispr_pair.toml

# placement
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set place_density 0.3

# port paths (ps): the margin that the block's own port budgets leave for the
# pair's buffer and wire, and the ports that carry no clocked budget
set port_path_target 30.0
set port_path_skip {clk aclk rst_n aresetn scan_en test_mode}

# clocks
# The platform's clock wire estimate is M2's, and the trunk runs on M4 and
# above. The two blocks may see a clock at most 5 ps apart, a small part of
# the 90 ps that the feeder link leaves for wire and skew.
set clock_wire_layer M5
set clock_match_limit 5.0

# routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set routing_adjustment 0.25
set route_iterations 64
set route_threads 4

# finish
set filler_cells {DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
