# Scan shift mode of ispr (ps, fF)

# clocks, both at 200 MHz and in phase
create_clock -name clk -period 5000 [get_ports clk]
create_clock -name aclk -period 5000 [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode routes both reset pins around the synchronizers. The scan enable
# stays free so that capture paths and shift paths are both timed.
set_case_analysis 1 [get_ports test_mode]

source constraints/ispr_common.sdc
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_aclk [at_mean_arrival aclk]
set budget [expr {2000 + $port_margin}]

# ports of the clk domain
set clk_inputs [get_ports {fin_valid fin_data[*] fout_ready res_ready inst_id[*] rst_n}]
set clk_outputs [get_ports {fin_ready fout_valid fout_data[*] res_valid res_data[*]}]
set_input_delay {*}$at_clk -max $budget $clk_inputs
set_input_delay {*}$at_clk -min 0 $clk_inputs
set_output_delay {*}$at_clk -max $budget $clk_outputs
set_output_delay {*}$at_clk -min 0 $clk_outputs

# ports of the aclk domain
set aclk_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready aresetn}]
set aclk_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$at_aclk -max $budget $aclk_inputs
set_input_delay {*}$at_aclk -min 0 $aclk_inputs
set_output_delay {*}$at_aclk -max $budget $aclk_outputs
set_output_delay {*}$at_aclk -min 0 $aclk_outputs

# Scan pins serve chains of both domains, so they carry both clocks.
set scan_inputs [get_ports {scan_in[*] scan_en}]
set_input_delay {*}$at_clk -max $budget $scan_inputs
set_input_delay {*}$at_clk -min 0 $scan_inputs
set_input_delay {*}$at_aclk -max $budget -add_delay $scan_inputs
set_input_delay {*}$at_aclk -min 0 -add_delay $scan_inputs
set_output_delay {*}$at_clk -max $budget [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$at_aclk -max $budget -add_delay [get_ports {scan_out[*]}]
set_output_delay {*}$at_aclk -min 0 -add_delay [get_ports {scan_out[*]}]
