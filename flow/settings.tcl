# Settings of the ispr flow by stage, sourced by every stage and by the floorplan check

# paths
set variant [expr {[info exists ::env(FLOW_VARIANT)] ? $::env(FLOW_VARIANT) : "base"}]
set flow_home [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
set platform_dir $flow_home/platforms/asap7
set synth_odb build/flow/results/asap7/ispr/$variant/1_synth.odb
set stage_dir build/flow/ispr/$variant
set report_dir $stage_dir/reports
file mkdir $report_dir

# threads, pinned so that runs repeat exactly
set threads 4
set_thread_count $threads

# floorplan
set utilization 0.56
set aspect_ratio 1.5
# The outline is fixed. Its width of 143.424 um is a whole number of sites
# (2,656 of 0.054 um) and of the track pitches of every vertical signal
# layer (M1 and M3 0.036, M5 0.048, M7 0.064 um), and its height a whole
# number of rows (798 of 0.27 um), so that every copy of the block in a row
# of them lands on the same site and track grid.
set die_size {width 143.424 height 215.46}
set site asap7sc7p5t
set core_margin_x 1.08
set core_margin_y 1.62
set pin_file flow/ispr.pins
set feeder_gap 4.32
set macro_grid 2.16
set macro_halo 2.16
set max_stack_height 85.0
# The source SRAMs stand one grid step apart. Abutted, the read data pins
# of u_src0 met those of u_src1 at the seam, and the router left an M4
# spacing violation there. The east column keeps its stack under 85 um.
set macro_gaps {west 2.16 east 0.0 west_low 0.0}
set macro_columns {
  west {u_src0 u_src1 u_dly_src}
  east {u_ref0 u_ref1 u_ref2}
  west_low {u_dly_pred}
}
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_m5 {width 0.12 spacing 0.072 pitch 2.7 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
set strap_m7 {width 0.416 spacing 0.128 pitch 10.8 offset 0.0}
set strap_m8 {width 1.6 spacing 0.4 pitch 10.8 offset 2.0}
set macro_strap_pitch 2.09
set macro_strap_m5 {width 0.504 spacing 0.096}
set macro_strap_m6 {width 0.288 spacing 0.096 pitch 1.08 offset 0.3}
set macro_strap_m7 {width 0.544 spacing 0.128}
set via_cut_pitch {M6 0.078 M7 0.078}

# scan
set scan_twins {DFFHQN SDFH DFFLQN SDFL}
set scan_chains 8
set scan_band 2.16
set scan_port_buffer BUFx2_ASAP7_75t_L

# placement
set place_density 0.64
set enable_tree {BUFx6f_ASAP7_75t_L 10.0 BUFx12f_ASAP7_75t_L 40.0 BUFx12f_ASAP7_75t_L 160.0}
set min_routing_layer M2
set max_routing_layer M7
set top_supply_layer M8
set routing_adjustment 0.25
# The first route put 74% of its wire and 90% of its first-pass violations
# on M2 and M3, and under 2% of the wire on M6 and M7, so global routing
# leaves more of M2 and M3 free and lifts longer nets up.
set routing_layer_adjustments {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.15 M7 0.15}
# The first route spent its iterations after the seventh on one marker and
# the rebuild's on six; the route stage ends after ten, and the ECO stage
# routes the nets of the markers left (runs/route.rst, What was learnt).
set route_iterations 10
set route_threads 12

# finish
# The filler placer fills each gap with cells of its neighbours' implant,
# so every threshold voltage in the design needs its own fillers; decap
# cells go only in LVT, which leaks least of the two flavours that the
# logic uses.
set filler_cells {DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}

# timing, at the slow corner with every threshold voltage that synthesis may use
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_VT_SS_nldm_211120.lib.gz INVBUF_VT_SS_nldm_220122.lib.gz OA_VT_SS_nldm_211120.lib.gz SEQ_VT_SS_nldm_220123.lib SIMPLE_VT_SS_nldm_211120.lib.gz} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list VT $vt] $group]
  }
}
foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeregfile_128x64} {
  lappend slow_libs $platform_dir/lib/NLDM/$macro.lib
}
set fast_libs [string map {_SS_ _FF_} $slow_libs]
set modes {func shift}

# clock tree
set clock_wire_layer M5
set clock_root_buffer BUFx12f_ASAP7_75t_SL
set clock_buffers {BUFx4f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_cluster_size 20
set clock_cluster_diameter 40
set clock_macro_buffer BUFx8_ASAP7_75t_SL
set clock_delay_buffer BUFx12f_ASAP7_75t_SL
set clock_delay_step 14.5
set clock_enable_and AND2x2_ASAP7_75t_SL
set clock_gate_large ICGx4_ASAP7_75t_SL
set clock_gate_small ICGx2_ASAP7_75t_SL
set clock_gate_threshold 100

# timing repair after the tree and after global routing, at SS and FF
# together (ps); the global-route margins cover the step to extracted
# timing (specification, Margins)
set setup_margin 5
set hold_margin 10
set grt_setup_margin 20
set slew_margin 10
set removal_margin 10
set removal_delay_cell HB4xp67_ASAP7_75t_L
set hold_buffer BUFx2_ASAP7_75t_L
