# Functional mode of ispr (ps, fF)

# clocks
create_clock -name clk -period 1000 [get_ports clk]
create_clock -name aclk -period 2000 -waveform {0 1000} [get_ports aclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan is idle in functional mode: the interface holds both pins low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source constraints/ispr_common.sdc
source /opt/signoff/sdc.tcl
set at_clk [at_mean_arrival clk]
set at_aclk [at_mean_arrival aclk]

# feeder bus, west in and east out
set_input_delay {*}$at_clk -max [expr {500 + $port_margin}] [get_ports {fin_valid fin_data[*] fout_ready}]
set_input_delay {*}$at_clk -min 0 [get_ports {fin_valid fin_data[*] fout_ready}]
set_output_delay {*}$at_clk -max [expr {500 + $port_margin}] [get_ports {fin_ready fout_valid fout_data[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {fin_ready fout_valid fout_data[*]}]

# result bus
set_input_delay {*}$at_clk -max [expr {500 + $port_margin}] [get_ports res_ready]
set_input_delay {*}$at_clk -min 0 [get_ports res_ready]
set_output_delay {*}$at_clk -max [expr {550 + $port_margin}] [get_ports {res_valid res_data[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {res_valid res_data[*]}]

# The instance address is strapped, so timing it as a feeder input costs
# nothing and keeps every path into the address compare checked.
set_input_delay {*}$at_clk -max [expr {500 + $port_margin}] [get_ports {inst_id[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {inst_id[*]}]

# Scan pins carry nothing in functional mode but keep a clock, so the
# stitched chains are checked in this mode too.
set_input_delay {*}$at_clk -max [expr {500 + $port_margin}] [get_ports {scan_in[*]}]
set_input_delay {*}$at_clk -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$at_clk -max [expr {500 + $port_margin}] [get_ports {scan_out[*]}]
set_output_delay {*}$at_clk -min 0 [get_ports {scan_out[*]}]

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awaddr[*] s_axi_awvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_wvalid s_axi_bready s_axi_araddr[*] s_axi_arvalid s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]
set_input_delay {*}$at_aclk -max [expr {900 + $port_margin}] $axi_inputs
set_input_delay {*}$at_aclk -min 0 $axi_inputs
set_output_delay {*}$at_aclk -max [expr {900 + $port_margin}] $axi_outputs
set_output_delay {*}$at_aclk -min 0 $axi_outputs

# resets
# Both resets assert asynchronously at the pin and reach the synchronizers'
# clear pins and the handshake gating of the ports. The zero input delay only
# names each pin's domain. We bound every path from the pin to one period of
# its own clock instead of timing it against an edge (a path to a port also
# pays that port's output budget out of it), and drop the hold check, which
# has no meaning for an asynchronous edge.
set_input_delay {*}$at_clk 0 [get_ports rst_n]
set_input_delay {*}$at_aclk 0 [get_ports aresetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports aresetn]
set_false_path -hold -from [get_ports {rst_n aresetn}]
