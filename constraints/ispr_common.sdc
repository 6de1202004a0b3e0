# Drivers, loads and on-chip variation of ispr, shared by both modes (ps, fF)

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {res_valid res_data[*] s_axi_awready s_axi_wready s_axi_bresp[*] s_axi_bvalid s_axi_arready s_axi_rdata[*] s_axi_rresp[*] s_axi_rvalid}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have only a typical view, so they take 10% each way.
foreach macro {fakeregfile_64x64 fakeram7_128x64 fakeregfile_128x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# Ports of the block meet the pair's port buffers rather than the outside
# world. A BUFx2_ASAP7_75t_L at SS with a 20 ps input slew takes 29 ps into the
# 3 fF of a block pin and 20 um of wire, and the wire adds about 1 ps, so every
# clocked port budget below is tightened by 30 ps.
set port_margin 30
