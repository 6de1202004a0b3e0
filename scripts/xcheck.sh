#!/bin/bash
# Four-state Icarus run of ispr from power-up; exits non-zero unless the bench prints its pass line.
set -euo pipefail

out=${1:-build/xcheck}
case "$out" in /*) ;; *) out=$PWD/$out ;; esac
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
mkdir -p "$out"

# design files and include folders
files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
incs=$(python3 -c 'import json; print(" ".join("-I" + d for d in json.load(open("design.json"))["inc"]))')

# A lane count given as the second argument runs on a copy of the package.
lanes=${2:-}
if [ -n "$lanes" ]; then
  sed -E "s/localparam int LANES = [0-9]+;/localparam int LANES = $lanes;/" rtl/ispr_pkg.sv > "$out/ispr_pkg.sv"
  grep -q "localparam int LANES = $lanes;" "$out/ispr_pkg.sv"
  files=${files/rtl\/ispr_pkg.sv/$out/ispr_pkg.sv}
fi

# Icarus has no concurrent assertions, so -gsupported-assertions drops them and
# keeps the immediate ones. The Verilator benches still run every assertion.
if ! iverilog -g2012 -gsupported-assertions -o "$out/xcheck.vvp" $incs -s ispr_xcheck_tb \
    $files tb/models/*.sv tb/ispr_xcheck_tb.sv > "$out/compile.log" 2>&1; then
  cat "$out/compile.log"
  echo "XCHECK FAIL: iverilog did not compile the design"
  exit 1
fi

# Icarus widens the sensitivity of an always_comb that reads a constant part
# select and says so with a "sorry". That costs only speed, so those lines are
# let through, and any other "sorry" stops the run because it may mean a
# construct is simulated differently from the RTL.
benign='sorry: constant selects in always_\* processes are not fully supported'
other=$(grep -i 'sorry' "$out/compile.log" | grep -v "$benign" || true)
if [ -n "$other" ]; then
  echo "$other"
  echo "XCHECK FAIL: iverilog gave up on a construct"
  exit 1
fi
echo "iverilog: $(grep -c "$benign" "$out/compile.log" || true) widened always_comb sensitivities, see $out/compile.log"

# simulate
status=0
timeout "${XCHECK_TIMEOUT:-600}" vvp -n "$out/xcheck.vvp" > "$out/xcheck.log" 2>&1 || status=$?
cat "$out/xcheck.log"
if [ "$status" -ne 0 ]; then
  echo "XCHECK FAIL: vvp exited with status $status"
  exit 1
fi
if grep -q -E '^(ERROR|FATAL):' "$out/xcheck.log"; then
  echo "XCHECK FAIL: an assertion in the RTL failed"
  exit 1
fi
if grep -q 'XCHECK FAIL' "$out/xcheck.log" || ! grep -q '^XCHECK PASS' "$out/xcheck.log"; then
  echo "XCHECK FAIL: no pass line"
  exit 1
fi
