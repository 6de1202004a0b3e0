# Drivers, loads and on-chip variation of ispr_pair, shared by both modes (ps, fF)

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports {res0_valid res0_data[*] res1_valid res1_data[*]}]
set_load 10 [get_ports {s_axi0_awready s_axi0_wready s_axi0_bresp[*] s_axi0_bvalid s_axi0_arready s_axi0_rdata[*] s_axi0_rresp[*] s_axi0_rvalid}]
set_load 10 [get_ports {s_axi1_awready s_axi1_wready s_axi1_bresp[*] s_axi1_bvalid s_axi1_arready s_axi1_rdata[*] s_axi1_rresp[*] s_axi1_rvalid}]

# on-chip variation
# The SRAM macros sit inside the two blocks, which derate them in their own
# constraints, so the pair has no instance derate of its own.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
