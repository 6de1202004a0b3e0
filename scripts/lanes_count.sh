#!/bin/bash
# Synthesize ispr at the given lane count with the flow's own settings, from a copy of the RTL whose package sets LANES.
set -euo pipefail
lanes=$1
copy=build/lanes$lanes/rtl
rm -rf "$copy"
mkdir -p "$copy"
cp rtl/*.sv "$copy"/
sed -i -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $lanes;/" "$copy/ispr_pkg.sv"
grep -q "LANES = $lanes;" "$copy/ispr_pkg.sv"
files="$PWD/$copy/ispr_pkg.sv $(ls $PWD/$copy/*.sv | grep -v -e ispr_pkg.sv -e ispr_pair.sv | sort | tr '\n' ' ')"
make --no-print-directory synth FLOW_VARIANT=lanes$lanes VERILOG_FILES="$files"
grep -E "cells$|Chip area" build/flow/reports/asap7/ispr/lanes$lanes/synth_stat.txt
