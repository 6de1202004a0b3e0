# Functional mode of ispr_pair (ps, fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name aclk -period 2000 -waveform {0 1000} [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is idle in functional mode, and the interface holds both pins low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ispr_pair_common.sdc
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_aclk [at_mean_arrival aclk]

# feeder bus, into u_ispr0 on the west and out of u_ispr1 on the east
set feeder_inputs [get_ports {fin_valid fin_data[*] fout_ready}]
set feeder_outputs [get_ports {fin_ready fout_valid fout_data[*]}]
set_input_delay {*}$at_clk -max 500 $feeder_inputs
set_input_delay {*}$at_clk -min 0 $feeder_inputs
set_output_delay {*}$at_clk -max 500 $feeder_outputs
set_output_delay {*}$at_clk -min 0 $feeder_outputs

# result buses, one per instance
set result_inputs [get_ports {res0_ready res1_ready}]
set result_outputs [get_ports {res0_valid res0_data[*] res1_valid res1_data[*]}]
set_input_delay {*}$at_clk -max 500 $result_inputs
set_input_delay {*}$at_clk -min 0 $result_inputs
set_output_delay {*}$at_clk -max 550 $result_outputs
set_output_delay {*}$at_clk -min 0 $result_outputs

# The scan pins are idle in functional mode. They still get clk budgets so
# that the stitched chains are timed in this mode as well.
set_input_delay {*}$at_clk -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at_clk -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite slaves, one per instance
set axi_inputs [get_ports {
  s_axi0_awaddr[*] s_axi0_awvalid s_axi0_wdata[*] s_axi0_wstrb[*] s_axi0_wvalid s_axi0_bready s_axi0_araddr[*] s_axi0_arvalid s_axi0_rready
  s_axi1_awaddr[*] s_axi1_awvalid s_axi1_wdata[*] s_axi1_wstrb[*] s_axi1_wvalid s_axi1_bready s_axi1_araddr[*] s_axi1_arvalid s_axi1_rready
}]
set axi_outputs [get_ports {
  s_axi0_awready s_axi0_wready s_axi0_bresp[*] s_axi0_bvalid s_axi0_arready s_axi0_rdata[*] s_axi0_rresp[*] s_axi0_rvalid
  s_axi1_awready s_axi1_wready s_axi1_bresp[*] s_axi1_bvalid s_axi1_arready s_axi1_rdata[*] s_axi1_rresp[*] s_axi1_rvalid
}]
set_input_delay {*}$at_aclk -max 900 $axi_inputs
set_input_delay {*}$at_aclk -min 0 $axi_inputs
set_output_delay {*}$at_aclk -max 900 $axi_outputs
set_output_delay {*}$at_aclk -min 0 $axi_outputs

# resets
# Both resets assert asynchronously and go straight to the reset pins of both
# blocks. The zero input delay only names each pin's domain. We bound every
# path from the pin to one period of its own clock, as each block does from
# its own pin, and drop the hold check, which has no meaning for an
# asynchronous edge.
set_input_delay {*}$at_clk 0 [get_ports rst_n]
set_input_delay {*}$at_aclk 0 [get_ports aresetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports {rst_n aresetn}]
