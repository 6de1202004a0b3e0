# Quick Yosys synthesis of one transform unit on the ASAP7 SS libraries
set rtl $::env(RTL)
set lib $::env(LIB)
set vt $::env(VT)
set top $::env(TOP)
set out $::env(OUT)

set liberty {}
foreach kind {SIMPLE AO OA INVBUF} {
  lappend liberty -liberty $lib/${kind}_${vt}VT_SS.lib
}

# the RTL clock gate names the RVT ICG cell
yosys read_liberty -lib $lib/SEQ_RVT_SS.lib
if {$vt ne "R"} {
  yosys read_liberty -lib $lib/SEQ_${vt}VT_SS.lib
}
yosys read_slang $::env(PKG) $rtl/ispr_clock_gate.sv $rtl/ispr_dst_csa.sv $rtl/ispr_dst_adder.sv $rtl/ispr_dst_pass.sv \
  $rtl/ispr_dst_transpose.sv $rtl/ispr_dst_core.sv $rtl/$top.sv --top $top
yosys chformal -remove
yosys synth -flatten -top $top

# Enabled flops get a clock gate each group, as in the project flow, so the
# count does not carry a hold mux per flop that the flow would not build.
yosys clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
yosys stat

# the kit has no enable flops, so the few enables left become muxes
yosys dfflegalize -cell {$_DFF_P_} 01
yosys dfflibmap -liberty $lib/SEQ_${vt}VT_SS.lib

# ABC buffers and sizes the logic and prints the worst flop-to-flop delay
# (no wires, no clock-to-Q), which stands in for the depth
yosys abc -script [file dirname [info script]]/synth.abc {*}$liberty
yosys opt_clean
yosys stat {*}$liberty -liberty $lib/SEQ_${vt}VT_SS.lib
yosys write_verilog -noattr $out
