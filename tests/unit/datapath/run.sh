#!/usr/bin/env bash
# Unit tests of the residual, quantizer, dequantizer and reconstruction at two and four lanes
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_datapath}
rtl=${RTL_DIR:-$root/rtl}
tests=$root/tests/unit/datapath
seed=${SEED:-1}
plusargs=${PLUSARGS:-}
passed=0
failed=0

mkdir -p "$build"

# C model as the reference, linked into every bench
model_library=$build/model/libispr_model.a
mkdir -p "$build/model"
for source in ispr_tables ispr_predict ispr_transform ispr_candidate; do
  gcc -O2 -std=c11 -c "$root/model/$source.c" -o "$build/model/$source.o" || exit 1
done
rm -f "$model_library"
ar rcs "$model_library" "$build/model"/*.o || exit 1

# LANES is a package constant, so the two-lane runs compile a patched copy of the package.
package_for() {
  local lanes=$1
  local copy=$build/lanes$lanes/ispr_pkg.sv
  mkdir -p "$build/lanes$lanes"
  sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$root/rtl/ispr_pkg.sv" > "$copy"
  grep -q "LANES = $lanes;" "$copy" || return 1
  echo "$copy"
}

run_bench() {
  local name=$1
  local lanes=$2
  local top=$3
  local flags=$4
  shift 4
  local out=$build/lanes$lanes/$name
  local package
  package=$(package_for "$lanes") || { echo "FAIL $name LANES=$lanes: package copy"; failed=$((failed + 1)); return; }
  mkdir -p "$out"
  if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --assert \
      --timescale 1ns/1ps --top-module "$top" $flags -Mdir "$out/obj" -o sim \
      "$package" "$rtl/ispr_clock_gate.sv" "$root/tb/models/ICGx1_ASAP7_75t_R.sv" \
      "$@" "$model_library" > "$out/build.log" 2>&1; then
    echo "FAIL $name LANES=$lanes: build, see $out/build.log"
    failed=$((failed + 1))
    return
  fi
  timeout 600 "$out/obj/sim" +seed="$seed" $plusargs > "$out/sim.log" 2>&1
  grep -E "pieces|ERROR|Assertion|%Error" "$out/sim.log" | head -20
  if grep -q "^TEST PASS" "$out/sim.log" && ! grep -q -E "TEST FAIL|%Error|Assertion failed" "$out/sim.log"; then
    echo "PASS $name LANES=$lanes"
    passed=$((passed + 1))
  else
    echo "FAIL $name LANES=$lanes, see $out/sim.log"
    failed=$((failed + 1))
  fi
}

for lanes in 4 2; do
  run_bench quant "$lanes" tb_scaling "-GINVERSE=0" "$rtl/ispr_quant.sv" "$rtl/ispr_dequant.sv" "$tests/tb_scaling.sv"
  run_bench dequant "$lanes" tb_scaling "-GINVERSE=1" "$rtl/ispr_quant.sv" "$rtl/ispr_dequant.sv" "$tests/tb_scaling.sv"
  run_bench resid "$lanes" tb_resid "" "$rtl/ispr_resid.sv" "$tests/tb_resid.sv"
  run_bench recon "$lanes" tb_recon "" "$rtl/ispr_recon.sv" "$tests/tb_recon.sv"
  run_bench chain "$lanes" tb_chain "" "$rtl"/ispr_dst_*.sv "$rtl/ispr_fdst.sv" "$rtl/ispr_idst.sv" \
    "$rtl/ispr_resid.sv" "$rtl/ispr_quant.sv" "$rtl/ispr_dequant.sv" "$rtl/ispr_recon.sv" "$tests/tb_chain.sv"
done

echo "datapath: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
