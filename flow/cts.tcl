# Clock trees of ispr, then setup and hold repair at SS and FF

source flow/settings.tcl
source flow/timing.tcl
source flow/repair.tcl
source flow/checks.tcl
source flow/clock_tree.tcl
source flow/scan_stitch.tcl
read_db $stage_dir/placed.odb
read_timing_corners func
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock M4-$max_routing_layer
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

# The platform's clock wire estimate (51 ohm/um) is M2's. The tree is
# routed on M4 and above, and M5 has 19.
set_wire_rc -clock -layer $clock_wire_layer

# The SRAM clock pins stay on the tree. The tree builder clocks them ahead
# of the flops, and the leaf balancing below delays them beside the macro.
# Hung on the nearest free-running register leaf instead, the west SRAMs
# drew their clock over 90 um of wire and set the latest arrival (440 ps).
flatten_clock_gates $clock_enable_and
# A gate's registers are also split when they spread over more than
# clock_gate_max_extent um, unless fewer than two leaf clusters remain.
# On the 143.424 um outline's placement, with count alone, the tree
# stage's latest group (mean before balancing) was 370.6 ps, under a gate
# whose 387 registers ran 207 um up the west edge. With 40, 60 and 90 um
# it was 336.9, 349.9 and 316.5 ps; at 40 and 60 the latest leaves hung
# below a gate (_168328_) whose own clock pin came 89 ps after its leaf
# buffer at the far end of that buffer's cluster, which the split does not
# decide. 90 um is kept: its latest group lies under a gate's copy at the
# north-west corner, 49 ps after its leaf buffer (runs/outline.rst).
set clock_gate_max_sinks 500
set clock_gate_max_extent 90
set clock_gate_min_split [expr {2 * $clock_cluster_size}]
split_clock_gates $clock_gate_max_sinks $clock_gate_max_extent $clock_gate_min_split
size_clock_gates $clock_gate_large $clock_gate_small $clock_gate_threshold
detailed_placement

# With insertion delay on, the tree builder padded free branches against
# the gated ones with chains of up to 60 buffers (clk from 230 to 970 ps).
# No non-default rule on the tree's nets: with the builder's double
# spacing, the functional global route took the root nets of the
# transpose banks' gated clocks round the congested band east of the
# source SRAMs (201 to 305 um of guides for spans of about 55 um, and the
# latest sinks of the clock check behind them); a global route of the same
# placement without the rule gave those nets 69 to 75 um (runs/eco.rst,
# The clock round).
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter -sink_clustering_buffer $clock_root_buffer \
  -repair_clock_nets -dont_use_dummy_load \
  -no_insertion_delay -apply_ndr none

# The tree builder skips a clock whose port net already has a buffer, so
# the port buffers come after the tree.
foreach port {clk aclk} {
  buffer_clock_port $port $clock_root_buffer
}
reread_constraints func
estimate_parasitics -placement
report_clock_latencies {clk aclk} $report_dir/cts_latency_tree.txt
write_db $stage_dir/cts_tree.odb

# Leaf balancing. clk and aclk are synchronous and exchange data, so the
# leaves of both trees are brought up to the one latest leaf. The first
# pass stays short of it, since a buffer cannot be taken out again.
foreach rounding {floor round} {
  balance_leaves {clk aclk} {clk aclk} $clock_delay_buffer $clock_delay_step $rounding
  detailed_placement
  estimate_parasitics -placement
}
report_clock_latencies {clk aclk} $report_dir/cts_latency.txt
reorder_scan_chains $scan_chains $report_dir/scan_chains_cts.txt
estimate_parasitics -placement

# Repair in the functional mode as sign-off times it. With test_mode free,
# the bypass paths of test mode missed by 175 ps, held the setup repair on
# res_valid, and barred the hold buffers that would cost setup. The scan
# hops get their hold repair in shift mode, in the next step.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
repair_hold_leftovers $hold_margin $hold_delay_cell 4
detailed_placement
global_connect

check_placement -verbose
check_supplies
estimate_parasitics -placement
check_constraints func
report_corners func cts

write_db $stage_dir/cts_func.odb
