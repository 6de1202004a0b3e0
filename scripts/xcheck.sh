#!/bin/bash
# Four-state Icarus simulation of ispr from power-up: fails on any unknown control output after reset.
set -euo pipefail
out=${1:-build/xcheck}
mkdir -p "$out"
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -o "$out/xcheck.vvp" -I rtl -s ispr_xcheck_tb $files tb/models/*.sv tb/ispr_xcheck_tb.sv
vvp -n "$out/xcheck.vvp" | tee "$out/xcheck.log"
grep -q '^XCHECK PASS' "$out/xcheck.log"
