# Scan shift mode of ispr_pair (ps, fF)

# clocks, both at 200 MHz and in phase
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name aclk -period 5000 [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode routes both reset pins of each block around its synchronizers.
# The scan enable stays free so that capture and shift paths are both timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/ispr_pair_common.sdc
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_aclk [at_mean_arrival aclk]
set budget 2000

# ports of the clk domain
set clk_inputs [get_ports {fin_valid fin_data[*] fout_ready res0_ready res1_ready rst_n}]
set clk_outputs [get_ports {fin_ready fout_valid fout_data[*] res0_valid res0_data[*] res1_valid res1_data[*]}]
set_input_delay {*}$at_clk -max $budget $clk_inputs
set_input_delay {*}$at_clk -min 0 $clk_inputs
set_output_delay {*}$at_clk -max $budget $clk_outputs
set_output_delay {*}$at_clk -min 0 $clk_outputs

# ports of the aclk domain
set aclk_inputs [get_ports {
  s_axi0_awaddr[*] s_axi0_awvalid s_axi0_wdata[*] s_axi0_wstrb[*] s_axi0_wvalid s_axi0_bready s_axi0_araddr[*] s_axi0_arvalid s_axi0_rready
  s_axi1_awaddr[*] s_axi1_awvalid s_axi1_wdata[*] s_axi1_wstrb[*] s_axi1_wvalid s_axi1_bready s_axi1_araddr[*] s_axi1_arvalid s_axi1_rready
  aresetn
}]
set aclk_outputs [get_ports {
  s_axi0_awready s_axi0_wready s_axi0_bresp[*] s_axi0_bvalid s_axi0_arready s_axi0_rdata[*] s_axi0_rresp[*] s_axi0_rvalid
  s_axi1_awready s_axi1_wready s_axi1_bresp[*] s_axi1_bvalid s_axi1_arready s_axi1_rdata[*] s_axi1_rresp[*] s_axi1_rvalid
}]
set_input_delay {*}$at_aclk -max $budget $aclk_inputs
set_input_delay {*}$at_aclk -min 0 $aclk_inputs
set_output_delay {*}$at_aclk -max $budget $aclk_outputs
set_output_delay {*}$at_aclk -min 0 $aclk_outputs

# The scan chains run through both blocks and both domains, so the scan pins
# carry both clocks.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$at_clk -max $budget $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_input_delay {*}$at_aclk -max $budget -add_delay $scan_inputs
set_input_delay {*}$at_aclk -min 0 -add_delay $scan_inputs
set_output_delay {*}$at_clk -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$at_aclk -max $budget -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$at_aclk -min 0 -add_delay [get_ports {scan_out[*]}]
