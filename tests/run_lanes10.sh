#!/usr/bin/env bash
# Latency run at LANES = 10: copies of the top level and the bench with the lane count raised
set -uo pipefail

cd "$(dirname "$0")/.."
build=${LANES10_BUILD:-build/lanes10}
mkdir -p "$build"

read -r -a rtl_files < <(python3 -c "import json; print(' '.join(f for f in json.load(open('design.json'))['files'] if not f.endswith('/bosham_bas.sv')))")
period=$(python3 -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")

sed 's/parameter int LANES = 8\b/parameter int LANES = 10/' rtl/bosham_bas.sv >"$build/bosham_bas.sv"
sed 's/localparam int LANES = 8;/localparam int LANES = 10;/' tb/bosham_bas_tb.sv >"$build/bosham_bas_tb.sv"
if ! grep -q 'parameter int LANES = 10' "$build/bosham_bas.sv" || ! grep -q 'localparam int LANES = 10;' "$build/bosham_bas_tb.sv"; then
  echo "could not set LANES to 10 in the copies"
  exit 1
fi

if ! verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module bosham_bas_tb --Mdir "$build/obj" -o sim \
    "${rtl_files[@]}" "$build/bosham_bas.sv" macros/*.sv tests/unit/models/icg_model.sv \
    model/bas_ref_model.sv "$build/bosham_bas_tb.sv" >"$build/build.log" 2>&1; then
  grep -E '%Error' "$build/build.log" | head -20
  echo "ten-lane build failed, see $build/build.log"
  exit 1
fi

log="$build/latency.log"
"$build/obj/sim" +test=latency +seed=2 +period_ns="$period" >"$log" 2>&1
status=$?
grep -E '^PPDU|^FIGURE|BENCH FAIL' "$log"
if [ $status -eq 0 ] && [ "$(grep -v '^- ' "$log" | tail -n 1)" = "BENCH PASS" ]; then
  echo "lanes10: PASS"
else
  echo "lanes10: FAIL, see $log"
  exit 1
fi
