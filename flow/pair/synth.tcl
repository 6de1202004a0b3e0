# Yosys synthesis of ispr_pair, with every ispr instance kept as a black box

yosys -import

set top $::env(PAIR_TOP)
set netlist $::env(PAIR_NETLIST)

# read and elaborate
foreach lib $::env(PAIR_BLOCK_CELLS) {
  read_liberty -lib $lib
}
set slang_args [list -I $::env(PAIR_INCLUDE) --top $top]
foreach module $::env(PAIR_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(PAIR_RTL)
hierarchy -check -top $top
foreach module $::env(PAIR_BLACKBOXES) {
  select -assert-mod-count 1 =A:blackbox =$module %i
}

# generic synthesis
synth -top $top
opt_clean -purge

# map to ASAP7
set lib_args {}
foreach lib $::env(PAIR_LIBERTY) {
  read_liberty -lib $lib
  lappend lib_args -liberty $lib
}
abc {*}$lib_args

# Give every constant bit its own tie cell. A shared one would run a net from
# the west instance to the east one across the whole pair.
hilomap -hicell {*}$::env(PAIR_TIEHI) -locell {*}$::env(PAIR_TIELO)
opt_clean -purge

# checks, reports and netlist
check -assert -mapped
tee -o [file dirname $netlist]/synth_stat.txt stat {*}$lib_args
write_verilog -noattr -noexpr -nohex -nodec $netlist
